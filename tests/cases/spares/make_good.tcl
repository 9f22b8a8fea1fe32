set case_dir [file dirname [info script]]
set flow_dir $case_dir/../../../flow
source $case_dir/block.cfg
source $flow_dir/checks.tcl
set reports [file normalize [expr {[info exists ::env(REPORTS)] ? $::env(REPORTS) : "/tmp"}]]
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef

read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
read_verilog $case_dir/block.v
link_design pcr_slice

lassign $core_space space_bottom space_top space_left space_right
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $space_left $space_bottom [expr {$die_width - $space_right}] [expr {$die_height - $space_top}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
lassign $keep_out x0 y0 x1 y1
odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]

# the few logic cells start at the centre, and the legalizer spreads them
foreach inst [$block getInsts] {
    $inst setLocation [expr {round($die_width / 2 * $dbu)}] [expr {round($die_height / 2 * $dbu)}]
    $inst setPlacementStatus PLACED
}
source $flow_dir/spares.tcl
source $flow_dir/scan_stitch.tcl
detailed_placement

set def_file $case_dir/good.def
write_def $def_file
set file [open $def_file]
set text [read $file]
close $file
set file [open $def_file w]
puts $file "# made by tests/cases/spares/make_good.tcl: flow/spares.tcl and flow/scan_stitch.tcl on a small floorplan"
puts -nonewline $file $text
close $file
