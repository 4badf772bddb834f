# pimc_lanes3 sign-off configuration

include = ["signoff/pimc_common.toml", "signoff/pimc_lanes3.limits.toml"]
design = "designs/pimc_lanes3.json"

[files]
synth = "build/flow/lanes3/synth/pimc_lanes3.v"
def = "build/flow/lanes3/layout/results/asap7/pimc_lanes3/base/6_final.def"
gds = "build/flow/lanes3/layout/results/asap7/pimc_lanes3/base/6_final.gds"

# Outline from the synthesis of the derivative's RTL freeze: 226.800 x 189.000 um, 1.2:1 at 46%
# starting utilization
[[goal]]
figure = "die_area_um2"
max = 42865.2
