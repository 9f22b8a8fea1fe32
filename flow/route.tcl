source [file dirname [info script]]/load.tcl

read_db $build_dir/grt.odb
set ::clock_tree_built 1
read_stage_constraints
run_hook after_constraints
source $::env(SET_RC)
set extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules

proc check_router_markers {report} {
    if {![file exists $report]} {
        flow_error "the router wrote no report $report"
    }
    set file [open $report]
    set markers [regexp -all -line {^\s*violation type} [read $file]]
    close $file
    puts "router violations: $markers"
    if {$markers > 0} {
        flow_error "$markers router violations left, see $report"
    }
}

# detailed route
set_routing_layers -signal $signal_layers -clock $clock_layers
file delete -force $reports/route_drc.rpt
detailed_route -output_drc $reports/route_drc.rpt -top_routing_layer $route_top_layer -verbose 1
check_router_markers $reports/route_drc.rpt

# hold again on extracted wires, since extraction reads hold up to 10 ps worse than the global route estimate
if {[run_hook routed_repair] eq ""} {
    extract_parasitics -ext_model_file $extraction_rules
    global_route -start_incremental
    repair_timing -hold -setup_margin 0 -hold_margin $routed_hold_margin
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $reports/route_drc.rpt -top_routing_layer $route_top_layer -verbose 1
}
check_router_markers $reports/route_drc.rpt

# the scan enable's tree, which the repairs above could not see and may have sized down for area, is repaired for
# slew on extracted wires
extract_parasitics -ext_model_file $extraction_rules
with_scan_enable_free $scan_enable {
    report_check_types -max_slew -violators > $reports/route_scan_enable_before.rpt
    global_route -start_incremental
    repair_design -slew_margin $slew_margin
    detailed_placement
    global_route -end_incremental
}
detailed_route -output_drc $reports/route_drc.rpt -top_routing_layer $route_top_layer -verbose 1
check_router_markers $reports/route_drc.rpt

# fillers close every row for the wells and rails
filler_placement $filler_cells
global_connect
check_legal_placement $reports/route_check_placement.rpt
check_supplies {VDD VSS}

write_db $build_dir/route.odb
