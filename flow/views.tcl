source [file dirname [info script]]/load.tcl

read_db $build_dir/place.odb
read_constraints $::env(SDC)
source $::env(SET_RC)
estimate_parasitics -placement

set views $build_dir/views
file mkdir $views
if {$::env(VIEW) eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $views/$::env(LEVEL).lef
} else {
    write_timing_model -library_name $::env(LEVEL)_$::env(CORNER) $views/$::env(LEVEL)_$::env(CORNER).lib
}
