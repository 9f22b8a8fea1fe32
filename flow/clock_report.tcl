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
                    if {[$master isSequential]} {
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
    set names [port_registers [list clk scan_*]]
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
