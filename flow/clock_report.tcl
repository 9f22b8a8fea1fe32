# registers at the ends of the ports' paths, found through the combinational cells from each port's net
proc port_registers {skip_ports} {
    set block [ord::get_db_block]
    set found {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL"} {
            continue
        }
        set skip 0
        foreach pattern $skip_ports {
            if {[string match $pattern [$bterm getName]]} {
                set skip 1
            }
        }
        if {$skip} {
            continue
        }
        set net [$bterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set input [expr {[$bterm getIoType] eq "INPUT"}]
        set nets [list $net]
        set seen {}
        for {set depth 0} {$depth < 64 && [llength $nets] > 0} {incr depth} {
            set next {}
            foreach net $nets {
                foreach iterm [$net getITerms] {
                    if {$input != [$iterm isInputSignal]} {
                        continue
                    }
                    set inst [$iterm getInst]
                    set master [$inst getMaster]
                    if {[$master isSequential] && ![$master isBlock]} {
                        dict set found [$inst getName] 1
                    } elseif {![$master isBlock] && ![dict exists $seen [$inst getName]]} {
                        dict set seen [$inst getName] 1
                        foreach other [$inst getITerms] {
                            if {[[$other getMTerm] getSigType] eq "SIGNAL" && $input == [$other isOutputSignal] && [$other getNet] ne "NULL"} {
                                lappend next [$other getNet]
                            }
                        }
                    }
                }
            }
            set nets $next
        }
    }
    return [dict keys $found]
}

# midway between early and late arrival of the rising clock at a pin, in one corner
proc clock_arrival {pin corner clock} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

proc write_summary {file clock corners} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set cell_area 0.0
    set cell_count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            continue
        }
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
        incr cell_count
    }

    # clock pin slew and the port registers' distance from the mean arrival
    set worst_slew 0.0
    foreach pin [all_registers -clock_pins] {
        set worst_slew [expr {max($worst_slew, [get_property $pin slew_max_rise])}]
    }
    set lines [list cells $cell_count cell_area_um2 [format %.1f $cell_area] \
        wns_ps [format %.1f [worst_slack -max]] tns_ps [format %.1f [total_negative_slack -max]] \
        whs_ps [format %.1f [worst_slack -min]] ths_ps [format %.1f [total_negative_slack -min]] \
        clock_pin_slew_ps [format %.1f $worst_slew]]
    set skip [list clk scan_*]
    if {[info exists ::port_register_skip]} {
        set skip $::port_register_skip
    }
    set names [port_registers $skip]
    foreach corner $corners {
        set mean [mean_clock_arrival $clock $corner]
        set worst 0.0
        set worst_name ""
        foreach name $names {
            set arrival [clock_arrival [get_pins $name/CLK] $corner $clock]
            if {$arrival ne "" && abs($arrival - $mean) > $worst} {
                set worst [expr {abs($arrival - $mean)}]
                set worst_name $name
            }
        }
        lappend lines mean_arrival_${corner}_ps [format %.1f $mean] \
            port_register_offset_${corner}_ps [format "%.1f %s" $worst $worst_name]
    }
    lappend lines port_registers [llength $names]
    set summary [open $file w]
    foreach {name value} $lines {
        puts $summary "$name $value"
        puts "$name $value"
    }
    close $summary
}

# clock pins of the registers of one clock on paths to or from another clock
proc crossing_clock_pins {clock other} {
    set pins {}
    foreach {from to side} [list $clock $other startpoint $other $clock endpoint] {
        set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
            -group_path_count 100000 -endpoint_path_count 1]
        foreach path $paths {
            set cell [get_cells -of_objects [get_property $path $side]]
            set pin [get_pins -quiet [get_full_name $cell]/CLK]
            if {[llength $pin] == 1} {
                dict set pins [get_full_name $pin] 1
            }
        }
    }
    return [dict keys $pins]
}

proc mean_pin_arrival {names corner clock} {
    set sum 0.0
    set count 0
    foreach name $names {
        set arrival [clock_arrival [get_pins $name] $corner $clock]
        if {$arrival ne ""} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    if {$count == 0} {
        return 0.0
    }
    return [expr {$sum / $count}]
}

# spread of the rising clock over a set of pins: count, earliest, latest and mean
proc arrival_spread {names corner clock} {
    set values {}
    foreach name $names {
        set arrival [clock_arrival [get_pins $name] $corner $clock]
        if {$arrival ne ""} {
            lappend values $arrival
        }
    }
    if {[llength $values] == 0} {
        return {0 0 0 0}
    }
    set values [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list [llength $values] [lindex $values 0] [lindex $values end] $mean]
}

# latency inside a hardened block from its timing view, at the slew on its clock pin
proc block_clock_latency {lib_file pin_name slew} {
    set file [open $lib_file]
    set text [read $file]
    close $file
    set start [string first "pin(\"$pin_name\")" $text]
    set position [string first "max_clock_tree_path" $text $start]
    if {$start < 0 || $position < 0} {
        return ""
    }
    regexp -start $position {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values
    regexp [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]+)"\)} $template] $text -> index
    set index [split $index ,]
    set values [split $values ,]
    for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
    set x0 [lindex $index [expr {$i - 1}]]
    set x1 [lindex $index $i]
    set y0 [lindex $values [expr {$i - 1}]]
    set y1 [lindex $values $i]
    return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# insertion and skew of each clock, the hardened blocks' clock pins with their own latency, the forwarded clock
# ports and the crossings between synchronous clocks, at each corner
proc write_clock_report {file clocks corners} {
    set skip [list clk scan_*]
    if {[info exists ::port_register_skip]} {
        set skip $::port_register_skip
    }
    set ::summary_port_registers [port_registers $skip]
    set report [open $file w]
    set block [ord::get_db_block]
    foreach corner $corners {
        puts $report "corner $corner"
        set means {}
        foreach clock $clocks {
            set names {}
            foreach pin [all_registers -clock $clock -clock_pins] {
                if {[get_property $pin lib_pin_name] eq "CLK"} {
                    lappend names [get_full_name $pin]
                }
            }
            lassign [arrival_spread $names $corner $clock] count earliest latest mean
            dict set means $clock $mean
            puts $report [format "  clock %-8s registers %5d  insertion %6.1f to %6.1f ps  mean %6.1f ps  skew %5.1f ps" \
                $clock $count $earliest $latest $mean [expr {$latest - $earliest}]]
        }

        # hardened blocks, latency to the pin plus the view's own
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} {
                continue
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal]} {
                    continue
                }
                set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
                foreach clock $clocks {
                    set arrival [clock_arrival $pin $corner $clock]
                    if {$arrival eq ""} {
                        continue
                    }
                    set lib_file ""
                    set libs [expr {$corner eq "ss" ? $::env(LIBS) : $::env(FAST_LIBS)}]
                    foreach lib $libs {
                        if {[string match "*/[[$inst getMaster] getName]_$corner.lib" $lib]} {
                            set lib_file $lib
                        }
                    }
                    set inside ""
                    if {$lib_file ne ""} {
                        set inside [block_clock_latency $lib_file [[$iterm getMTerm] getName] [get_property $pin slew_max_rise]]
                    }
                    if {$inside eq ""} {
                        puts $report [format "  block %-10s %-6s pin %6.1f ps" [$inst getName] $clock $arrival]
                        continue
                    }
                    puts $report [format "  block %-10s %-6s pin %6.1f ps  inside %6.1f ps  registers %6.1f ps  against the top's mean %+6.1f ps" \
                        [$inst getName] $clock $arrival $inside [expr {$arrival + $inside}] [expr {$arrival + $inside - [dict get $means $clock]}]]
                }
            }
        }

        # forwarded clocks, timed as data at the port
        set ports {}
        if {[info exists ::forwarded_clock_ports]} {
            set ports [get_ports -quiet $::forwarded_clock_ports]
        }
        foreach port $ports {
            foreach clock $clocks {
                set arrival [clock_arrival $port $corner $clock]
                if {$arrival ne ""} {
                    puts $report [format "  port  %-12s %-6s %6.1f ps  against the mean %+6.1f ps" [get_full_name $port] $clock \
                        $arrival [expr {$arrival - [dict get $means $clock]}]]
                }
            }
        }

        # port registers against their clock's mean
        foreach clock $clocks {
            set worst 0.0
            set worst_name ""
            set count 0
            foreach name $::summary_port_registers {
                set arrival [clock_arrival [get_pins $name/CLK] $corner $clock]
                if {$arrival ne ""} {
                    incr count
                    if {abs($arrival - [dict get $means $clock]) > $worst} {
                        set worst [expr {abs($arrival - [dict get $means $clock])}]
                        set worst_name $name
                    }
                }
            }
            if {$count > 0} {
                puts $report [format "  port registers %-8s %4d  farthest from the mean %5.1f ps (%s)" $clock $count $worst $worst_name]
            }
        }

        # crossings between clocks of one source
        set crossings {}
        if {[info exists ::clock_crossings]} {
            set crossings $::clock_crossings
        }
        foreach pair $crossings {
            lassign $pair first second
            lassign [arrival_spread [crossing_clock_pins $first $second] $corner $first] count_first earliest_first latest_first mean_first
            lassign [arrival_spread [crossing_clock_pins $second $first] $corner $second] count_second earliest_second latest_second mean_second
            set worst [expr {max(abs($latest_first - $earliest_second), abs($latest_second - $earliest_first))}]
            puts $report [format "  crossing %s %d registers %6.1f to %6.1f ps, %s %d registers %6.1f to %6.1f ps, means %+5.1f ps apart, worst pair %5.1f ps" \
                $first $count_first $earliest_first $latest_first $second $count_second $earliest_second $latest_second \
                [expr {$mean_first - $mean_second}] $worst]
        }
    }
    close $report
    set file [open $file]
    puts [read $file]
    close $file
}

# stages of a delay line are buffers between the gate and its tree, added or taken out next to the gate
proc add_delay_stage {gate_name gate_output cell clock} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set location [[$block findInst $gate_name] getLocation]
    insert_buffer -net [get_nets -of_objects [get_pins $gate_name/$gate_output]] -buffer_cell $cell \
        -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]] \
        -buffer_name delay_$clock -net_name delay_$clock
}

proc remove_delay_stage {gate_name gate_output cell} {
    set block [ord::get_db_block]
    set net [[[$block findInst $gate_name] findITerm $gate_output] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    set stage [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || [[$stage getMaster] getName] ne $cell || ![string match delay_* [$stage getName]]} {
        return 0
    }
    set output [[$stage findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $stage} {
            $iterm connect $net
        }
    }
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $output
    return 1
}

# stages are added or taken out until the late clock's crossing registers are within half a stage of the reference
proc size_delay_line {late_clock reference_clock gate_name gate_output cell estimate} {
    estimate_parasitics $estimate
    set late_pins [crossing_clock_pins $late_clock $reference_clock]
    set reference_pins [crossing_clock_pins $reference_clock $late_clock]
    set gap [expr {[mean_pin_arrival $reference_pins ss $reference_clock] - [mean_pin_arrival $late_pins ss $late_clock]}]
    set step 0.0
    set change 0
    for {set round 0} {$round < 64} {incr round} {
        if {$gap > $step / 2} {
            add_delay_stage $gate_name $gate_output $cell $late_clock
            incr change
        } elseif {$gap < -$step / 2 && [remove_delay_stage $gate_name $gate_output $cell]} {
            incr change -1
        } else {
            break
        }
        estimate_parasitics $estimate
        set last $gap
        set gap [expr {[mean_pin_arrival $reference_pins ss $reference_clock] - [mean_pin_arrival $late_pins ss $late_clock]}]
        set step [expr {abs($last - $gap)}]
        if {$step == 0} {
            flow_error "a stage of the delay line on $late_clock changes no delay"
        }
    }
    puts "delay line: $late_clock behind $gate_name, [format %+d $change] stages of $cell, [format %.1f $gap] ps before $reference_clock at the crossings (ss, $estimate)"
}

# the cell nearest a pin, upstream through buffers, that is no delay stage: stages go in just behind it
proc branch_driver {iterm} {
    set net [$iterm getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {![string match delay_* [$inst getName]]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
}

# whether a net is reached from a port through buffers only
proc net_from_port {net port} {
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                return 1
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

# the input of the mux ahead of a clock gate that carries a port's clock
proc mux_input_from_port {gate_name port} {
    set block [ord::get_db_block]
    set gate [$block findInst $gate_name]
    if {$gate eq "NULL"} {
        flow_error "scan branch: no gate $gate_name"
    }
    set clock_input [$gate findITerm CLK]
    set mux [[[$clock_input getNet] getFirstOutput] getInst]
    foreach iterm [$mux getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [net_from_port [$iterm getNet] $port]} {
            return $iterm
        }
    }
    flow_error "scan branch: $port reaches no input of [$mux getName] ahead of $gate_name"
}

# hold and setup slack of an output port in one scene
proc port_slack {port scene path} {
    with_output_to_variable text { report_checks -scene $scene -path_delay $path -to [get_ports $port] -format end }
    if {![regexp "\\m$port \\(output\\)\\s+\[-0-9.\]+\\s+\[-0-9.\]+\\s+(\[-0-9.\]+)" $text -> slack]} {
        flow_error "scan branch: no $path check of $port in $scene"
    }
    return $slack
}

# in shift mode the scan clock reaches the core gate up the spine and the axi gate straight from the pin, so the
# forwarded clock behind the axi gate leads the scan clock's registers; stages go on the gate's scan branch, which
# only shift mode uses, until the port's hold and setup slack in that mode are even
proc size_scan_branch {port late_gate forwarded_port cell estimate} {
    estimate_parasitics $estimate
    set balance {{port} {
        expr {[port_slack $port shift_ss min] - [port_slack $port shift_ss max]}
    }}
    set difference [apply $balance $forwarded_port]
    set start [list [port_slack $forwarded_port shift_ss min] [port_slack $forwarded_port shift_ss max]]
    set step 0.0
    set change 0
    for {set round 0} {$round < 32} {incr round} {
        set driver [branch_driver [mux_input_from_port $late_gate $port]]
        if {$driver eq ""} {
            flow_error "scan branch: no driver ahead of $late_gate"
        }
        if {$difference < -$step / 2} {
            add_delay_stage [$driver getName] Y $cell ${port}_branch
            incr change
        } elseif {$difference > $step / 2 && [remove_delay_stage [$driver getName] Y $cell]} {
            incr change -1
        } else {
            break
        }
        estimate_parasitics $estimate
        set last $difference
        set difference [apply $balance $forwarded_port]
        set step [expr {abs($last - $difference)}]
        if {$step == 0} {
            flow_error "a stage on the scan branch of $late_gate changes no delay"
        }
    }
    set end [list [port_slack $forwarded_port shift_ss min] [port_slack $forwarded_port shift_ss max]]
    puts "scan branch: $late_gate behind [$driver getName], [format %+d $change] stages of $cell, $forwarded_port\
        hold and setup slack [format %.1f/%.1f {*}$start] -> [format %.1f/%.1f {*}$end] ps (shift_ss, $estimate)"
}
