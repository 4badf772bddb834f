# Drivers and loads

# Drive every input, clocks included, from the outside buffer
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# Load every output
set_load 5 [all_outputs]
