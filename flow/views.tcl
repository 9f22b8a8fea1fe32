source [file dirname [info script]]/load.tcl

set views $build_dir/views
file mkdir $views
read_db $build_dir/$::env(VIEW_SOURCE).odb
if {$::env(VIEW_SOURCE) eq "place"} {
    read_constraints $::env(SDC)
    source $::env(SET_RC)
    estimate_parasitics -placement
} else {
    set ::clock_tree_built 1
    read_constraints $::env(SDC)
    set_propagated_clock [all_clocks]
    source $::env(SET_RC)
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $views/$::env(LEVEL)_$::env(CORNER).spef
    read_spef $views/$::env(LEVEL)_$::env(CORNER).spef
}

if {$::env(VIEW) eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $views/$::env(LEVEL).lef
} else {
    write_timing_model -library_name $::env(LEVEL)_$::env(CORNER) $views/$::env(LEVEL)_$::env(CORNER).lib
}
