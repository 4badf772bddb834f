# Clocks

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]

# Bus clock
# aclk is divided outside from the source of clk and rises on every second rising edge of clk, so the
# pair is related and every crossing is timed in one clk period.
create_clock -name aclk -period $aclk_period [get_ports aclk]

# Margins
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
