# message texts that the checks look for; a tool's hook may add its own wording
set constraint_miss_pattern {not found}
set grid_cut_pattern {Unconnected}

proc flow_error {message} {
    puts "FLOW-ERROR: $message"
    exit 1
}

proc run_hook {name} {
    if {[info commands hook_$name] eq ""} {
        return ""
    }
    hook_$name
    return $name
}

# a constraint that matches nothing is only a warning in the timer, so its messages are caught here
proc read_constraints {sdc} {
    with_output_to_variable output { read_sdc $sdc }
    puts $output
    set misses [regexp -all -line "^\\\[WARNING STA-\[0-9\]+\\\].*($::constraint_miss_pattern)" $output]
    if {$misses > 0} {
        flow_error "$misses constraints in $sdc match nothing"
    }
}

# an end that only a path delay bounds is timed, though some timers list it as unconstrained, so each listed end
# counts only if no timed path reaches it
proc check_constraints {report} {
    with_output_to_variable output { check_setup -verbose }
    set file [open $report w]
    puts $file $output
    close $file
    puts $output
    set faults 0
    set section ""
    foreach line [split $output "\n"] {
        if {[regexp {^Warning: There (is|are) [0-9]+ unconstrained endpoints?} $line]} {
            set section ends
        } elseif {[regexp {^Warning:} $line]} {
            set section other
            incr faults
        } elseif {$section eq "ends" && [regexp {^  (\S+)$} $line -> name]} {
            set objects [get_pins -quiet -hierarchical $name]
            if {[llength $objects] == 0} {
                set objects [get_ports -quiet $name]
            }
            set paths [find_timing_paths -path_delay max -to $objects]
            if {[llength $paths] == 0 || [get_property [lindex $paths 0] slack] > 1e29} {
                puts "unconstrained: $name"
                incr faults
            } else {
                puts "bounded by a path delay: $name"
            }
        }
    }
    if {$faults > 0} {
        flow_error "check_setup found $faults unconstrained or unclocked pins or other gaps, see $report"
    }
}

proc check_supplies {nets} {
    foreach net $nets {
        # shapes cut off from the grid are only warnings of the grid check, so they are counted here
        if {[catch {with_output_to_variable output { check_power_grid -net $net }} result]} {
            puts $output
            flow_error "supply net $net: $result"
        }
        puts $output
        set cut_off [regexp -all -line "^\\\[WARNING PSM-\[0-9\]+\\\] ($::grid_cut_pattern)" $output]
        if {$cut_off > 0} {
            flow_error "supply net $net: $cut_off shapes or parts are not joined to the grid"
        }
    }
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
                incr open
                if {$open <= 10} {
                    puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
    if {$open > 0} {
        flow_error "$open supply pins are not connected"
    }
}

proc check_legal_placement {report} {
    if {[catch {check_placement -verbose -report_file_name $report} result]} {
        flow_error "check_placement: $result"
    }
}

proc check_macros {orientations} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set grid [$tech getManufacturingGrid]
    set core [$block getCoreArea]
    set boxes {}
    set faults 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            puts "macro $name is not fixed ([$inst getPlacementStatus])"
            incr faults
        }
        if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
            puts "macro $name leaves the core"
            incr faults
        }
        if {$x0 % $grid != 0 || $y0 % $grid != 0} {
            puts "macro $name is off the manufacturing grid"
            incr faults
        }
        if {[$inst getOrient] ni $orientations} {
            puts "macro $name has orientation [$inst getOrient]"
            incr faults
        }
        foreach other $boxes {
            lassign $other other_name ox0 oy0 ox1 oy1
            if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
                puts "macro $name overlaps $other_name"
                incr faults
            }
        }
        lappend boxes [list $name $x0 $y0 $x1 $y1]
    }
    if {$faults > 0} {
        flow_error "$faults macro placement faults"
    }
    puts "macros: [llength $boxes] legal"
}

# a net that carries a port's name but not the port is joined to the port in any written netlist
proc check_port_net_names {} {
    set block [ord::get_db_block]
    set faults 0
    foreach bterm [$block getBTerms] {
        set other [$block findNet [$bterm getName]]
        if {$other ne "NULL" && $other ne [$bterm getNet]} {
            puts "port net name: [$bterm getName] names a net that the port is not on"
            incr faults
        }
    }
    if {$faults > 0} {
        flow_error "$faults nets carry the name of a port that they do not reach"
    }
}

# a level that gives shift constraints has hold repaired in that mode too, at both corners, because its clock domains
# share scan_clk there; the mode's scenes come before its constraints, whose port budgets take their clock's mean
# arrival in the scene of the commands
proc read_stage_constraints {} {
    set shift [expr {[info exists ::env(SHIFT_SDC)] && $::env(SHIFT_SDC) ne ""}]
    if {$shift} {
        set_mode func
    }
    read_constraints $::env(SDC)
    set_propagated_clock [all_clocks]
    if {!$shift} {
        return
    }
    set_mode shift
    define_scene shift_ss -mode shift -liberty $::env(LIBS)
    define_scene shift_ff -mode shift -liberty $::env(FAST_LIBS)
    read_constraints $::env(SHIFT_SDC)
    set_propagated_clock [all_clocks]
    set_mode func
}

# the functional constraints hold the scan enable at 0, so its tree carries no slew in any repair or report; the
# constant is lifted while the body runs, with the functional mode current
proc with_scan_enable_free {port body} {
    set pins [get_ports $port]
    unset_case_analysis $pins
    set status [catch {uplevel 1 $body} result]
    set_case_analysis 0 $pins
    if {$status} {
        error $result
    }
    return $result
}
