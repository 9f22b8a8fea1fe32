source [file dirname [info script]]/load.tcl
set flow_dir [file dirname [info script]]

read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_stage_constraints
run_hook after_constraints
source $::env(SET_RC)
set_wire_rc -clock -layer $clock_wire_layer
source $flow_dir/clock_report.tcl

# global route, which stops on any overflow left
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
global_route -congestion_report_file $reports/grt_congestion.rpt -congestion_iterations 60
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -format full -fields {slew cap fanout} -digits 1 > $reports/grt_setup_before_repair.rpt

# repair on the global routes
global_route -start_incremental

# delay lines were sized on placement estimates and are sized again on the global routes
if {[info exists clock_delay_lines]} {
    foreach line $clock_delay_lines {
        size_delay_line {*}$line -global_routing
    }
}
if {[run_hook repair_design] eq ""} {
    repair_design
}
if {[info exists scan_clock_branches]} {
    foreach branch $scan_clock_branches {
        size_scan_branch {*}$branch -global_routing
    }
}
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin

# timing repair sizes down cells that have slack, the scan enable's buffers among them, so slews are repaired again
if {[run_hook repair_design] eq ""} {
    repair_design
}
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_repaired.rpt
check_legal_placement $reports/grt_check_placement.rpt

# reports
estimate_parasitics -global_routing
foreach corner {ss ff} {
    report_checks -corner $corner -path_delay max -group_path_count 10 -format full -fields {slew cap fanout} -digits 1 > $reports/grt_setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 10 -format full -fields {slew} -digits 1 > $reports/grt_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_limits.rpt
source $flow_dir/clock_report.tcl
write_summary $reports/grt.rpt clk_core {ss ff}
if {[info exists clock_report_clocks]} {
    write_clock_report $reports/grt_clocks.rpt $clock_report_clocks {ss ff}
}

write_db $build_dir/grt.odb
