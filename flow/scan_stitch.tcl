set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# clock domain of a flop: the first root instance met on the way back from its clock pin through buffers,
# inverters and clock gates
proc clock_root {inst roots} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set source [$driver getInst]
        # flat names keep the escape in front of each hierarchy separator
        set name [string map {\\ ""} [$source getName]]
        foreach {domain pattern} $roots {
            if {[string match $pattern $name]} {
                return $domain
            }
        }
        set master [[$source getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$source findITerm CLK]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set iterm [$source findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

# domains and their chains; a domain with no chain of its own goes ahead of the chain before it, with a lockup latch
# between, so that the chain still ends on its own domain, whose clock follows the mean arrival of the port budgets
if {![info exists scan_domains]} {
    set scan_domains [list [list all * $scan_chains]]
}
set roots {}
foreach domain $scan_domains {
    lassign $domain name pattern
    lappend roots $name $pattern
}

# scan flops by place: a serpentine over columns of the core, rising edges ahead of falling ones
set column_width [expr {int(10.0 * $dbu)}]
foreach domain $scan_domains {
    set members([lindex $domain 0]) {}
}
# the scan input of a chain element: a scan flop's own, or that of the mux in front of a flop without a scan twin
proc scan_input {block inst} {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        return [$inst findITerm SI]
    }
    if {[string match DFFASR* $master]} {
        set mux [$block findInst "[$inst getName]_scan_mux"]
        if {$mux ne "NULL"} {
            return [$mux findITerm A2]
        }
    }
    return NULL
}

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set input [scan_input $block $inst]
    if {$input eq "NULL" || [$input getNet] ne "NULL"} {
        continue
    }
    if {[llength $scan_domains] == 1} {
        set domain [lindex $scan_domains 0 0]
    } else {
        set domain [clock_root $inst $roots]
        if {$domain eq ""} {
            flow_error "no clock domain found for [$inst getName]"
        }
    }
    lassign [$inst getLocation] x y
    set column [expr {$x / $column_width}]
    set along [expr {$column % 2 == 0 ? $y : -$y}]
    set edge [expr {[string match SDFL* $master] ? 1 : 0}]
    lappend members($domain) [list $edge $column $along [$inst getName] $inst]
}

# chains as lists of segments, each segment the flops of one domain
set chains {}
foreach domain $scan_domains {
    lassign $domain name pattern count
    set entries [lsort -integer -index 2 $members($name)]
    set entries [lsort -integer -index 1 $entries]
    set entries [lsort -integer -index 0 $entries]
    if {[llength $entries] == 0} {
        continue
    }
    if {$count == 0} {
        if {[llength $chains] == 0} {
            flow_error "domain $name has no chain to join"
        }
        set last [linsert [lindex $chains end] 0 [list $name $entries]]
        lset chains end $last
        continue
    }
    set per_chain [expr {([llength $entries] + $count - 1) / $count}]
    for {set chain 0} {$chain < $count} {incr chain} {
        set part [lrange $entries [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
        lappend chains [list [list $name $part]]
    }
}
if {[llength $chains] != $scan_chains} {
    flow_error "[llength $chains] chains built, $scan_chains wanted"
}

# a chain or a domain's part of it that ended on a synchronizer's first stage would carry its metastable value to the
# scan output or to a lockup latch, so the nearest flop before it that is no such stage moves to the end
proc scan_excluded {entry patterns} {
    set name [string map {\\ ""} [lindex $entry 3]]
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}
if {[info exists scan_last_excluded]} {
    for {set chain 0} {$chain < [llength $chains]} {incr chain} {
        set segments [lindex $chains $chain]
        for {set index 0} {$index < [llength $segments]} {incr index} {
            lassign [lindex $segments $index] domain entries
            if {![scan_excluded [lindex $entries end] $scan_last_excluded]} {
                continue
            }
            for {set other [expr {[llength $entries] - 2}]} {$other >= 0} {incr other -1} {
                if {![scan_excluded [lindex $entries $other] $scan_last_excluded]} {
                    break
                }
            }
            if {$other < 0} {
                flow_error "scan chain $chain: every flop of its $domain part is a synchronizer's first stage"
            }
            set moved [lindex $entries $other]
            set entries [linsert [lreplace $entries $other $other] end $moved]
            lset segments $index [list $domain $entries]
            puts "scan chain $chain: [lindex $moved 3] moved to the end of its $domain part"
        }
        lset chains $chain $segments
    }
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        flow_error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc flop_output {block inst} {
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        [$inst findITerm QN] connect $net
    }
    return $net
}

# scan outputs are tied low in the RTL: the tie cells go and a buffer after the last flop drives the port
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set first_bit 0
if {[info exists scan_first_bit]} {
    set first_bit $scan_first_bit
}
set report [open $reports/scan_chains.rpt w]
set latches 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set bit [expr {$first_bit + $chain}]
    set previous [port_net $block "$scan_in_port\[$bit\]"]
    set previous_inst ""
    set length 0
    foreach segment [lindex $chains $chain] {
        lassign $segment domain entries
        if {$previous_inst ne ""} {
            # the latch holds the last bit of the earlier domain for half a shift cycle against the skew between trees
            set latch [odb::dbInst_create $block $latch_master "scan_lockup_$bit\_$latches"]
            [$latch findITerm D] connect $previous
            [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
            set previous [odb::dbNet_create $block "scan_lockup_$bit\_$latches\_q"]
            [$latch findITerm Q] connect $previous
            $latch setLocation {*}[$previous_inst getLocation]
            $latch setPlacementStatus PLACED
            incr latches
        }
        foreach entry $entries {
            set inst [lindex $entry 4]
            [scan_input $block $inst] connect $previous
            set previous [flop_output $block $inst]
            set previous_inst $inst
            puts $report "$chain $domain [$inst getName]"
            incr length
        }
    }

    set out_net [port_net $block "$scan_out_port\[$bit\]"]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            $iterm disconnect
            if {[string match TIE* [[$driver getMaster] getName]]} {
                set used 0
                foreach other [$driver getITerms] {
                    if {[$other getNet] ne "NULL" && [[$other getMTerm] getSigType] eq "SIGNAL"} {
                        set used 1
                    }
                }
                if {!$used} {
                    odb::dbInst_destroy $driver
                }
            }
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$bit"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation {*}[$previous_inst getLocation]
    $buffer setPlacementStatus PLACED
    puts "scan chain $chain: $length flops, $scan_in_port\[$bit\] to $scan_out_port\[$bit\]"
}
close $report
puts "scan: $latches lockup latches"
global_connect
