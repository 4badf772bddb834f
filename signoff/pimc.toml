# pimc sign-off configuration

include = ["signoff/pimc_common.toml", "signoff/pimc.limits.toml"]
design = "design.json"

[files]
synth = "build/flow/lanes2/synth/pimc.v"
def = "build/flow/lanes2/layout/results/asap7/pimc/base/6_final.def"
gds = "build/flow/lanes2/layout/results/asap7/pimc/base/6_final.gds"
