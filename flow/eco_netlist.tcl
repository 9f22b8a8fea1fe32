set filler_pattern {^FILLER}

# function of a kit cell without drive and threshold, as the netlist comparison names it
proc cell_function {master} {
    if {[regexp {^([A-Z0-9]+?)x(p?[0-9]+f?)_ASAP7_75t_[A-Z]+$} $master -> function]} {
        return $function
    }
    return $master
}

# flat names carry an escape in front of each hierarchy separator and bracket, as the netlist reader writes them
proc db_name {name} {
    string map {/ \\/ [ \\[ ] \\]} $name
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [db_name $name]]
    }
    return $inst
}

proc eco_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

proc signal_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return [expr {$loads + [llength [$net getBTerms]]}]
}

# pins of every net, to find the nets that an edit or a repair touched
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set list {}
        foreach iterm [$net getITerms] {
            lappend list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        foreach bterm [$net getBTerms] {
            lappend list [$bterm getName]
        }
        dict set pins [$net getName] [lsort $list]
    }
    return $pins
}

proc cell_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}

# a layout net for a net of the new netlist: a register, macro or port as it stands, an old gate that gives the same
# net, or a copy of the new netlist's gate
proc eco_layout_net {id} {
    global eco_built eco_net_entries eco_gate_entries eco_added
    if {[dict exists $eco_built $id]} {
        return [dict get $eco_built $id]
    }
    set entry [dict get $eco_net_entries $id]
    switch [lindex $entry 0] {
        port {
            set bterm [[ord::get_db_block] findBTerm [lindex $entry 1]]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                flow_error "eco: no net on the port [lindex $entry 1]"
            }
            set net [$bterm getNet]
            set loads [$net getITerms]
            # an input goes through its port buffer, which sign-off asks for
            if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getInst] getMaster] getName]]} {
                set net [[[lindex $loads 0] getInst] findITerm Y] getNet]
            }
        }
        pin {
            lassign $entry - name pin
            set inst [find_inst $name]
            if {$inst eq "NULL"} {
                flow_error "eco: no cell $name in the layout"
            }
            set iterm [$inst findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [eco_net "eco_net_[string trim $id _]"]
                $iterm connect $net
            }
        }
        gate {
            lassign $entry - gate pin equivalents
            set net ""
            foreach equivalent $equivalents {
                lassign $equivalent old_name old_pin old_function
                set inst [find_inst $old_name]
                if {$inst eq "NULL" || [cell_function [[$inst getMaster] getName]] ne $old_function} {
                    continue
                }
                set candidate [[$inst findITerm $old_pin] getNet]
                if {$candidate ne "NULL"} {
                    set net $candidate
                    dict incr ::eco_counts reused
                    break
                }
            }
            if {$net eq ""} {
                lassign [dict get $eco_gate_entries $gate] master inputs outputs
                set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] "eco_[string trim $gate _]"]
                dict set eco_added [$inst getName] 1
                foreach output $outputs {
                    lassign $output output_pin output_id
                    set output_net [eco_net "eco_net_[string trim $output_id _]"]
                    [$inst findITerm $output_pin] connect $output_net
                    dict set eco_built $output_id $output_net
                }
                foreach input $inputs {
                    lassign $input input_pin input_id
                    [$inst findITerm $input_pin] connect [eco_layout_net $input_id]
                }
                return [dict get $eco_built $id]
            }
        }
        default {
            flow_error "eco: net $id of the new netlist has no driver"
        }
    }
    dict set eco_built $id $net
    return $net
}

# cells whose outputs drive nothing go, and then those that only fed them
proc sweep_dead_cells {candidates} {
    set block [ord::get_db_block]
    set removed {}
    while {[llength $candidates] > 0} {
        set next {}
        foreach name [lsort -unique $candidates] {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                continue
            }
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isSequential]} {
                continue
            }
            set outputs 0
            set used 0
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || ![$iterm isOutputSignal]} {
                    continue
                }
                incr outputs
                if {[$iterm getNet] ne "NULL" && [signal_loads [$iterm getNet]] > 0} {
                    set used 1
                }
            }
            if {$outputs == 0 || $used} {
                continue
            }
            set nets {}
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
                    lappend nets [$iterm getNet]
                }
            }
            lappend removed "$name [$master getName]"
            odb::dbInst_destroy $inst
            foreach net $nets {
                if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                    odb::dbNet_destroy $net
                    continue
                }
                set driver [$net getFirstOutput]
                if {$driver ne "NULL"} {
                    lappend next [[$driver getInst] getName]
                }
            }
        }
        set candidates $next
    }
    return $removed
}

# whether a load carries a scan chain on: a scan input, a lockup latch, a scan output, or a buffer or inverter
# before one
proc carries_scan {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {([string match SDF* $master] && $pin eq "SI") || [string match DLL* $master]} {
        return 1
    }
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
        return 0
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            return 1
        }
    }
    foreach load [$net getITerms] {
        if {[$load isInputSignal] && [carries_scan $load]} {
            return 1
        }
    }
    return 0
}

# first cell above a clock pin that is no buffer or inverter, or the port, with the count of inverters on the way
proc clock_source {net} {
    set inverted 0
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [list port:[$bterm getName] $inverted]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
            return [list [$inst getName] $inverted]
        }
        if {[string match *INV* $master]} {
            set inverted [expr {!$inverted}]
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

# mean place of the cells that share a cell's signal nets, leaving out wide nets such as the scan enable's
proc neighbour_centre {inst placed {widest 32}} {
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $widest} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || ![dict exists $placed [$other_inst getName]]} {
                continue
            }
            set box [$other getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr count
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr count
        }
    }
    if {$count == 0} {
        return ""
    }
    return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

# only new and resized cells move: the release's cells are locked while the legalizer runs
proc lock_release_cells {start_places} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $start_places $name] || [$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        lassign [dict get $start_places $name] master
        if {[[$inst getMaster] getName] eq $master} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

proc legalize_new_cells {start_places} {
    set locked [lock_release_cells $start_places]
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# nets whose pins changed, or that reach a new, resized or moved cell; with a report, the cells are counted in it
proc touched_nets {start_places start_pins {report ""}} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set end_places [cell_places]
    set touched {}
    set counts {added 0 removed 0 resized 0 moved 0}
    foreach {name value} $end_places {
        set changed 0
        if {![dict exists $start_places $name]} {
            dict incr counts added
            set changed 1
        } else {
            lassign [dict get $start_places $name] master status x y orient
            lassign $value end_master end_status end_x end_y end_orient
            if {$master ne $end_master} {
                dict incr counts resized
                if {$report ne ""} {
                    puts $report "resized $name $master to $end_master"
                }
                set changed 1
            }
            if {$x != $end_x || $y != $end_y || $orient ne $end_orient} {
                dict incr counts moved
                if {$report ne ""} {
                    puts $report [format "moved %s %s by %.2f um" $name $end_master \
                        [expr {(abs($end_x - $x) + abs($end_y - $y)) / double($dbu)}]]
                }
                set changed 1
            }
        }
        if {$changed} {
            foreach iterm [[$block findInst $name] getITerms] {
                if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                    dict set touched [[$iterm getNet] getName] 1
                }
            }
        }
    }
    foreach {name value} $start_places {
        if {![dict exists $end_places $name] && ![regexp $::filler_pattern [lindex $value 0]]} {
            dict incr counts removed
        }
    }
    foreach {name pins} [net_pins] {
        if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne $pins} {
            dict set touched $name 1
        }
    }
    if {$report ne ""} {
        puts $report "cells added [dict get $counts added], removed [dict get $counts removed],\
            resized [dict get $counts resized], moved [dict get $counts moved]"
    }
    return $touched
}

# the chains as they now run, from each scan input port through scan inputs, buffers and lockup latches
proc write_scan_report {file chains in_port first_bit} {
    set block [ord::get_db_block]
    set report [open $file w]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set bit [expr {$first_bit + $chain}]
        set net [[$block findBTerm "$in_port\[$bit\]"] getNet]
        set length 0
        for {set step 0} {$net ne "NULL" && $step < 100000} {incr step} {
            set next "NULL"
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal] || ![carries_scan $iterm]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDF* $master]} {
                    puts $report "$chain all [$inst getName]"
                    incr length
                    set next [[$inst findITerm QN] getNet]
                } elseif {[string match DLL* $master]} {
                    set next [[$inst findITerm Q] getNet]
                } else {
                    set next [[$inst findITerm Y] getNet]
                }
                break
            }
            set net $next
        }
        puts "scan chain $chain: $length flops"
    }
    close $report
}

proc destroy_touched_wires {start_places start_pins} {
    set block [ord::get_db_block]
    foreach name [dict keys [touched_nets $start_places $start_pins]] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

# the release's cells are held in place and as they are, and so are the nets that the ECO left alone; returns the
# cells locked here
proc hold_release_cells {start_places touched} {
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $start_places $name] || [lindex [dict get $start_places $name] 0] ne [[$inst getMaster] getName]} {
            continue
        }
        $inst setDoNotTouch 1
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    foreach net [$block getNets] {
        if {![dict exists $touched [$net getName]]} {
            $net setDoNotTouch 1
        }
    }
    return $locked
}
