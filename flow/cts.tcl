source [file dirname [info script]]/load.tcl
set flow_dir [file dirname [info script]]

read_db $build_dir/place.odb
read_constraints $::env(SDC)
run_hook after_constraints
source $::env(SET_RC)

# the tree runs on M5 and above, whose resistance is well under the platform's clock wire estimate
set_wire_rc -clock -layer $clock_wire_layer

# memories are taken off the clock while the tree is built, because the tree builder would give them a tree of
# their own that arrives far from the registers' one
set block [ord::get_db_block]
set memory_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin $macro_clock_pins {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend memory_clocks [list $iterm [[$iterm getNet] getName]]
            $iterm disconnect
        }
    }
}

# forwarded clock ports leave their clock net too, and get a branch of their own once the tree stands
set forwarded_clocks {}
if {[info exists forwarded_clock_ports]} {
    foreach name $forwarded_clock_ports {
        set bterm [$block findBTerm $name]
        lappend forwarded_clocks [list $bterm [[[[$bterm getNet] getFirstOutput] getInst] getName]]
        $bterm disconnect
    }
}

# tree
set_cts_config -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_sink_cluster_size -sink_clustering_max_diameter $clock_sink_cluster_diameter
if {[run_hook clock_tree] eq ""} {
    clock_tree_synthesis -sink_clustering_enable -balance_levels
}

# root net of a leaf through the tree's buffers, empty behind a clock gate or an odd count of inverters
proc leaf_root {net} {
    set inverted 0
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [expr {$inverted ? "" : [$net getName]}]
        }
        set master [[$driver getInst] getMaster]
        if {![regexp {^(BUF|INV|CKINV)} [$master getName]]} {
            return ""
        }
        if {[string match *INV* [$master getName]]} {
            set inverted [expr {!$inverted}]
        }
        set input ""
        foreach other [[$driver getInst] getITerms] {
            if {[$other isInputSignal]} {
                set input [$other getNet]
            }
        }
        if {$input eq "" || $input eq "NULL"} {
            return ""
        }
        set net $input
    }
    return ""
}

# each memory gets a clock buffer of its own beside its pins, fed from the net above the nearest ungated leaf buffer
# of its clock, so that it arrives with the registers. On a leaf net its 25 fF clock pins broke the slew limit.
set leaves {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {[dict exists $leaves [$net getName]]} {
        continue
    }
    set driver [$net getFirstOutput]
    set root [leaf_root $net]
    if {$driver ne "NULL" && $root ne ""} {
        dict set leaves [$net getName] [list $root [[$driver getInst] findITerm A] {*}[[$driver getInst] getLocation]]
    }
}
puts "ungated leaf nets: [dict size $leaves]"

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
if {[llength $memory_clocks] > 0} {
    set memory_buffer_master [[ord::get_db] findMaster $memory_clock_buffer]
}
set groups {}
foreach entry $memory_clocks {
    dict lappend groups [[[lindex $entry 0] getInst] getName] $entry
}
set count 0
dict for {name entries} $groups {
    lassign [lindex $entries 0] iterm root_name
    set inst [$iterm getInst]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    dict for {leaf entry} $leaves {
        lassign $entry root feed leaf_x leaf_y
        if {$root ne $root_name} {
            continue
        }
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $feed
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        flow_error "no ungated leaf of the clock tree near $name"
    }
    set buffer [odb::dbInst_create $block $memory_buffer_master clkbuf_memory_$count]
    set net [odb::dbNet_create $block clknet_memory_$count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$best getNet]
    [$buffer findITerm Y] connect $net
    foreach entry $entries {
        [lindex $entry 0] connect $net
    }
    $buffer setLocation [expr {$x - round($memory_buffer_offset * $dbu)}] $y
    $buffer setPlacementStatus PLACED
    puts "memory clock: $name fed from [[$best getNet] getName], [format %.1f [expr {$best_distance / double($dbu)}]] um from its leaf buffer"
    incr count
}

# first cell above a leaf net that is neither buffer nor inverter, empty behind an odd count of inverters
proc leaf_source {net} {
    set inverted 0
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set master [[$driver getInst] getMaster]
        if {![regexp {^(BUF|INV|CKINV)} [$master getName]]} {
            return [expr {$inverted ? "" : [[$driver getInst] getName]}]
        }
        if {[string match *INV* [$master getName]]} {
            set inverted [expr {!$inverted}]
        }
        set input ""
        foreach other [[$driver getInst] getITerms] {
            if {[$other isInputSignal]} {
                set input [$other getNet]
            }
        }
        if {$input eq "" || $input eq "NULL"} {
            return ""
        }
        set net $input
    }
    return ""
}

# each forwarded clock port gets a buffer beside the nearest leaf buffer below its own gate, fed from the same net,
# so that the port switches with the registers that the port budgets count from
set gate_leaves {}
if {[llength $forwarded_clocks] > 0} {
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm CLK] getNet]
        set driver [$net getFirstOutput]
        if {[dict exists $gate_leaves [$net getName]] || $driver eq "NULL"} {
            continue
        }
        set source [leaf_source $net]
        if {$source ne ""} {
            dict set gate_leaves [$net getName] [list $source [[$driver getInst] findITerm A] {*}[[$driver getInst] getLocation]]
        }
    }
}
foreach entry $forwarded_clocks {
    lassign $entry bterm root_name
    set name [$bterm getName]
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    dict for {leaf entry} $gate_leaves {
        lassign $entry root feed leaf_x leaf_y
        if {$root ne $root_name} {
            continue
        }
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $feed
            set best_distance $distance
            set best_x $leaf_x
            set best_y $leaf_y
        }
    }
    if {$best eq ""} {
        flow_error "no leaf buffer of the clock tree below the gate of the port $name"
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $forwarded_clock_buffer] clkbuf_port_$name]
    set net [odb::dbNet_create $block clknet_port_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$best getNet]
    [$buffer findITerm Y] connect $net
    $bterm connect $net

    # the gate's net keeps the port's name otherwise, and a written netlist then joins it to the port
    set gate_net [$block findNet $name]
    if {$gate_net ne "NULL" && $gate_net ne $net} {
        $gate_net rename ${name}_root
    }
    $buffer setLocation $best_x $best_y
    $buffer setPlacementStatus PLACED
    puts "forwarded clock: $name fed from [[$best getNet] getName], leaf buffer [format %.1f [expr {$best_distance / double($dbu)}]] um from the pin"
}

# a delay line behind the gate of a clock whose tree is shallower, so that its registers are clocked with those of the
# reference clock at the crossings between them, which the timer treats as synchronous
if {[info exists clock_delay_lines]} {
    source $flow_dir/clock_report.tcl
    foreach line $clock_delay_lines {
        size_delay_line {*}$line -placement
    }
}

# clock buffers switch the largest currents, so none is left at a rail's dead end far from the strap that feeds it
if {[info exists rail_feed_layer]} {
    source $flow_dir/rail_feeds.tcl
}

detailed_placement
global_connect

# port budgets count from the tree's mean arrival, so the constraints are read again on the built tree
set ::clock_tree_built 1
read_stage_constraints
estimate_parasitics -placement

# repair
if {[run_hook repair_design] eq ""} {
    repair_design
}

# scan clock branches, sized once both modes are read and the slew repair has buffered the long ones
if {[info exists scan_clock_branches]} {
    source $flow_dir/clock_report.tcl
    foreach branch $scan_clock_branches {
        size_scan_branch {*}$branch -placement
    }
}
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_legal_placement $reports/cts_check_placement.rpt
check_supplies {VDD VSS}

# reports
estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/cts_skew.rpt
foreach corner {ss ff} {
    report_checks -corner $corner -path_delay max -group_path_count 10 -format full -fields {slew cap fanout} -digits 1 > $reports/cts_setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 10 -format full -fields {slew} -digits 1 > $reports/cts_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_limits.rpt
source $flow_dir/clock_report.tcl
write_summary $reports/cts.rpt clk_core {ss ff}
if {[info exists clock_report_clocks]} {
    write_clock_report $reports/cts_clocks.rpt $clock_report_clocks {ss ff}
}

write_db $build_dir/cts.odb
write_def $build_dir/cts.def
