set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set feed_layer [[ord::get_db_tech] findLayer $rail_feed_layer]
set reach [expr {round($rail_feed_reach * $dbu)}]
set farthest [expr {round($rail_feed_move * $dbu)}]

# strap centres of each supply on the feed layer, with the heights that they span
set straps {}
foreach name {VDD VSS} {
    set lines {}
    foreach wire [[$block findNet $name] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $feed_layer} {
                lappend lines [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
            }
        }
    }
    dict set straps $name $lines
}

# a rail is fed where a strap crosses its row; a clock buffer or inverter beyond the outermost feed of its row is
# moved to within reach of that feed. A row whose nearest feed lies farther than a move may go is fed by the grid
# otherwise (the top's channels between the slices), and its cells stay.
set moved 0
set kept 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(BUF|INV|CKINV)} [$master getName]]} {
        continue
    }
    set clock 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            set clock 1
        }
    }
    if {!$clock} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [$box yMin]
    set row_box ""
    foreach row [$block getRows] {
        set candidate [$row getBBox]
        if {[$candidate yMin] == $y && [$candidate xMin] <= $x && [$candidate xMax] >= $x} {
            set row_box $candidate
        }
    }
    if {$row_box eq ""} {
        continue
    }
    set target $x
    foreach name {VDD VSS} {
        set left ""
        set right ""
        foreach strap [dict get $straps $name] {
            lassign $strap strap_x low high
            if {$strap_x < [$row_box xMin] || $strap_x > [$row_box xMax] || $low > $y || $high < [$row_box yMax]} {
                continue
            }
            if {$strap_x <= $target && ($left eq "" || $strap_x > $left)} {
                set left $strap_x
            }
            if {$strap_x >= $target && ($right eq "" || $strap_x < $right)} {
                set right $strap_x
            }
        }
        if {$left eq "" && $right ne "" && $right - $target > $reach} {
            set target [expr {$right - $reach}]
        } elseif {$right eq "" && $left ne "" && $target - $left > $reach} {
            set target [expr {$left + $reach}]
        }
    }
    if {abs($target - $x) > $farthest} {
        incr kept
    } elseif {$target != $x} {
        $inst setLocation [expr {[$box xMin] + $target - $x}] $y
        puts "rail feeds: [$inst getName] moved [format %.2f [expr {($target - $x) / double($dbu)}]] um toward the feed of its row"
        incr moved
    }
}
puts "rail feeds: $moved clock cells moved, $kept left where the nearest feed is farther than [format %.2f [expr {$farthest / double($dbu)}]] um"
