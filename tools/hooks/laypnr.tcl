proc hook_after_constraints {} {
    if {[info exists ::env(STAGE_DEADLINE)]} {
        set_deadline $::env(STAGE_DEADLINE)
    }
}

proc hook_after_place {} {
    if {![check_routability -report_file $::build_dir/reports/place_congestion.rpt]} {
        puts "routability: congestion left, see $::build_dir/reports/place_congestion.rpt"
    }
}

proc hook_repair_design {} {
    repair_design -case_ports -slew_margin $::slew_margin
}

# wordings of this tool for an empty exception list and for grid parts cut off from the rest
set constraint_miss_pattern {not found|does nothing}
set grid_cut_pattern {Unconnected|Cut off}

# the tree builder here bounds the clock pins' slew and the skew only when told
proc hook_clock_tree {} {
    clock_tree_synthesis -max_slew $::clock_max_slew -max_skew $::clock_max_skew
}

# hold repair on extracted wires, with the router's own rounds and undo of a round that loses
proc hook_routed_repair {} {
    repair_routed_timing -skip_layers -hold_margin $::routed_hold_margin \
        -extract_args [list -ext_model_file $::extraction_rules] \
        -design_args [list -case_ports -slew_margin $::slew_margin] \
        -route_args [list -output_drc $::reports/route_drc.rpt -top_routing_layer $::route_top_layer]
}

