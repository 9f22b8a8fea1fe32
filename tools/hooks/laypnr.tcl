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
    repair_design -case_ports
}

# wordings of this tool for an empty exception list and for grid parts cut off from the rest
set constraint_miss_pattern {not found|does nothing}
set grid_cut_pattern {Unconnected|Cut off}
