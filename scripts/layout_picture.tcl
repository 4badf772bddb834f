# Layout picture of a stage

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
foreach macro {fakeregfile_64x64 fakeram7_64x256 fakeram7_64x21} { read_lef $platform/lef/$macro.lef }
read_def $::env(STAGE_DEF)

# Show cells, macros and pins, without the straps on M8 and M9
save_image -resolution 0.1 -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
    -display_option {Layers/V8 false} -display_option {Layers/V9 false} $::env(PICTURE)
puts "picture: $::env(PICTURE)"
