source [file dirname [info script]]/load.tcl
set flow_dir [file dirname [info script]]
source $flow_dir/eco_netlist.tcl

read_db $build_dir/eco_3_grt.odb
set ::clock_tree_built 1
read_stage_constraints
run_hook after_constraints
source $::env(SET_RC)
set extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
source $build_dir/eco_fillers.tcl
set block [ord::get_db_block]

proc router_markers {report} {
    if {![file exists $report]} {
        flow_error "the router wrote no report $report"
    }
    set file [open $report]
    set text [read $file]
    close $file
    return $text
}

# where markers stay, the nets at them lose their wires, the release's nets among them, and are routed again
proc route_clean {report rounds} {
    set block [ord::get_db_block]
    for {set round 1} {$round <= $rounds} {incr round} {
        set text [router_markers $report]
        set markers [regexp -all -line {^\s*violation type} $text]
        puts "router violations: $markers"
        if {$markers == 0} {
            return
        }
        set names {}
        foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
            dict set names $name 1
        }
        puts "route round $round: [dict size $names] nets at the markers routed again"
        global_route -start_incremental
        foreach name [dict keys $names] {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
        file delete -force $report
        detailed_route -output_drc $report -top_routing_layer $::route_top_layer -verbose 1
    }
    set markers [regexp -all -line {^\s*violation type} [router_markers $report]]
    if {$markers > 0} {
        flow_error "$markers router violations left, see $report"
    }
}

# detailed route of the nets whose wires the edit took out; the others keep their wires
set_routing_layers -signal $signal_layers -clock $clock_layers
set drc_report $reports/eco_route_drc.rpt
if {$eco_changed} {
    file delete -force $drc_report
    detailed_route -output_drc $drc_report -top_routing_layer $route_top_layer -verbose 1
    route_clean $drc_report 4

    # hold again on extracted wires, with the release's held cells locked in place
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    if {[run_hook eco_routed_repair] eq ""} {
        extract_parasitics -ext_model_file $extraction_rules
        global_route -start_incremental
        repair_timing -hold -setup_margin 0 -hold_margin $routed_hold_margin
        detailed_placement
        global_route -end_incremental
        detailed_route -output_drc $drc_report -top_routing_layer $route_top_layer -verbose 1
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    route_clean $drc_report 4

    # the kit's technology file has no antenna rules, so a violation here means rules that this flow does not repair
    if {[check_antennas -report_file $reports/eco_antenna.rpt] > 0} {
        flow_error "antenna violations, see $reports/eco_antenna.rpt"
    }

    # the release's fillers go back where the rows are still free, and new ones close the gaps
    set rows {}
    set restored 0
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set occupied {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
            for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site_width} {
                dict set occupied "$x $y" 1
            }
        }
    }
    set db [ord::get_db]
    foreach filler $eco_fillers {
        lassign $filler name master x y orient
        set master [$db findMaster $master]
        set free 1
        for {set site_x $x} {$site_x < $x + [$master getWidth]} {incr site_x $site_width} {
            if {[dict exists $occupied "$site_x $y"]} {
                set free 0
                break
            }
        }
        if {!$free} {
            continue
        }
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr restored
    }
    puts "fillers: $restored of [llength $eco_fillers] back in their places"
    filler_placement -prefix ECO_FILLER_ $filler_cells
}
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
global_connect
check_legal_placement $reports/eco_route_check_placement.rpt
check_supplies {VDD VSS}
set first_bit [expr {[info exists scan_first_bit] ? $scan_first_bit : 0}]
write_scan_report $reports/scan_chains.rpt $scan_chains $scan_in_port $first_bit
write_db $build_dir/eco_4_route.odb

# final database, DEF and netlist, then timing on extracted wires in both modes
check_port_net_names
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
foreach corner {ss ff} {
    report_checks -corner $corner -path_delay max -group_path_count 20 -format full -fields {slew cap fanout} -digits 1 > $reports/final_setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 20 -format full -fields {slew} -digits 1 > $reports/final_hold_$corner.rpt
}
report_clock_skew -digits 1 > $reports/final_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.rpt
source $flow_dir/clock_report.tcl
write_summary $reports/final.rpt clk_core {ss ff}
set_mode shift
foreach scene {shift_ss shift_ff} {
    report_checks -scene $scene -path_delay min -group_path_count 20 -format full -fields {slew} -digits 1 > $reports/final_hold_$scene.rpt
    report_checks -scene $scene -path_delay max -group_path_count 5 -format full -digits 1 > $reports/final_setup_$scene.rpt
}
set_mode func
