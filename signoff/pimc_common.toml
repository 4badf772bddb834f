# Sign-off settings of both levels
# Each level's configuration includes this file beside its own locked limits.

patience = 3

# Clocks from one source
related_clocks = [["clk", "aclk"]]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/pimc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pimc_shift.sdc"]

# Macros with the project's own models
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_64x21"
model = ["models/fakeram7_64x21.v"]


# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn"]
modes = ["func"]
reason = "each reset passes its own synchronizer on assertion and release, three flops for rst_n and two for aresetn, the raw reset reaches no flop but the first stage, and aresetn also gates the two response valids at the outputs"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "scan mode bypasses the reset synchronizers so that the tester drives reset directly"

# Scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from clk to aclk"

# Bus inputs that no register reads
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "every access is a whole 32-bit word, so the two low address bits are not decoded, and no writable register or window field is wider than 21 bits"

# Scan inserted by the layout
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by placement"

# Release 1.1 targets, tighter than the locked limits
# The standard cells' power is judged apart from the macros, whose power comes from placeholder
# views. The block's own static drop, the worse of the two rails, must leave the chip's grid 1%
# of the supply. The locked file already sets the drop limit, so the tighter bar is a goal.
[[goal]]
figure = "ir_drop_pct"
max = 1.5

[[goal]]
figure = "standard_cell_power_mw"
value = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max = 20.0
