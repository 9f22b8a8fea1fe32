source [file dirname [info script]]/load.tcl
set flow_dir [file dirname [info script]]

read_db $::env(BASE_DIR)/final.odb
set ::clock_tree_built 1
read_stage_constraints
run_hook after_constraints
source $::env(SET_RC)
set extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set block [ord::get_db_block]

proc eco_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        flow_error "net $name is already in the layout"
    }
    odb::dbNet_create $::block $name
}

proc eco_connect {inst_name pin net_name} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        flow_error "no instance $inst_name"
    }
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} {
        flow_error "no net $net_name"
    }
    # spares and their tie nets are dont_touch, which holds for the rest of the flow but not for this edit
    set iterm [$inst findITerm $pin]
    set inst_held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set old_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_held
    }
    set net_held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_held
    $inst setDoNotTouch $inst_held
}

proc eco_rename {inst_name register} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        flow_error "no instance $inst_name"
    }
    if {[$::block findInst $register] ne "NULL"} {
        flow_error "instance $register is already in the layout"
    }
    $inst rename $register
    dict set ::eco_renames $inst_name $register
}

proc router_markers {report} {
    if {![file exists $report]} {
        flow_error "the router wrote no report $report"
    }
    set file [open $report]
    set text [read $file]
    close $file
    return $text
}

# where markers stay, the nets at them lose their wires and are routed again
proc route_clean {report rounds} {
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
            set net [$::block findNet $name]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                lappend ::eco_rerouted $name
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

# the patch: spare cells take the new logic, and only the nets whose pins changed lose their wires
set cells_before [llength [$block getInsts]]
set eco_renames {}
global_route -start_incremental
source $::env(ECO_EDITS)
set eco_rerouted {}
foreach name $eco_touched_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        flow_error "no net $name"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend eco_rerouted $name
}

# a net that the patch left with its driver alone goes, and the driver's output stays open like a spare's
set eco_removed_nets {}
foreach name $eco_touched_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 1} {
        continue
    }
    $net setDoNotTouch 0
    set iterm [lindex [$net getITerms] 0]
    set inst [$iterm getInst]
    set inst_held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $inst setDoNotTouch $inst_held
    odb::dbNet_destroy $net
    lappend eco_removed_nets $name
}
puts "nets left without loads and removed: [llength $eco_removed_nets] ($eco_removed_nets)"
global_route -end_incremental

# metal of the patch's own, such as supply straps
if {[info exists ::env(ECO_METAL)] && $::env(ECO_METAL) ne ""} {
    foreach script $::env(ECO_METAL) {
        source $script
    }
}

set_routing_layers -signal $signal_layers -clock $clock_layers
set drc_report $reports/eco_route_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -top_routing_layer $route_top_layer -verbose 1
route_clean $drc_report 4
if {[llength [$block getInsts]] != $cells_before} {
    flow_error "the ECO changed the cell count from $cells_before to [llength [$block getInsts]]"
}
set file [open $reports/eco_rerouted.rpt w]
foreach name [lsort -unique $eco_rerouted] {
    if {$name ni $eco_removed_nets} {
        puts $file $name
    }
}
close $file
puts "nets routed again: [llength [lsort -unique $eco_rerouted]]"

global_connect
check_supplies {VDD VSS}
write_db $build_dir/eco_route.odb

# the chains keep their order, and a renamed spare flop takes its new name in the chain report
set file [open $::env(BASE_DIR)/reports/scan_chains.rpt]
set chains [read $file]
close $file
set file [open $reports/scan_chains.rpt w]
foreach line [split [string trimright $chains "\n"] "\n"] {
    set name [lindex [split $line " "] end]
    if {[dict exists $eco_renames $name]} {
        set line "[join [lrange [split $line " "] 0 end-1] " "] [dict get $eco_renames $name]"
    }
    puts $file $line
}
close $file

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
if {[info exists clock_report_clocks]} {
    write_clock_report $reports/final_clocks.rpt $clock_report_clocks {ss ff}
}
