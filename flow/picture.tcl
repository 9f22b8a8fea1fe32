read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF)

# cells, macros and the upper straps only, so the bands and the logic strip stand out
set options {}
foreach layer {M1 M2 M3 M4 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
}
save_image -width 640 {*}$options $::env(IMAGE)
