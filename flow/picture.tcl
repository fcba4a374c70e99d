set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros and signal wires. The supply grid and the M1 pins would cover the rest.
set options {}
foreach layer {M1 V1 M8 V7 M9 V8} {
    lappend options -display_option [list Layers/$layer false]
}
foreach supply {Power Ground} {
    lappend options -display_option [list Nets/$supply false]
}
save_image -resolution 0.35 {*}$options $::env(PICTURE)
