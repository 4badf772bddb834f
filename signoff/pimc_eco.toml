# pimc metal-only change

include = ["signoff/pimc_common.toml", "signoff/pimc.limits.toml"]
design = "design.json"

# The change's layout variant (make metal-eco ECO=NAME writes eco_NAME)
[vars]
variant = "eco_rehearsal"

[files]
synth = "build/flow/lanes2/synth/pimc.v"
def = "build/flow/lanes2/layout/results/asap7/pimc/$variant/6_final.def"
gds = "build/flow/lanes2/layout/results/asap7/pimc/$variant/6_final.gds"

# The released database, of which only the wires above the cells may change
[frozen]
start = "build/flow/lanes2/layout/results/asap7/pimc/base/6_final.def"
keep = ["base_layers", "pins", "outline"]
reason = "a metal-only change keeps every cell, tap and filler of the base layers in its place, with the pins and the outline"

# Targets of a metal-only change: no cell added, removed, moved or resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
