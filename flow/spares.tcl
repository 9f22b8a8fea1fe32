set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# grid over the core, in regions of at most the pitch
lassign $core_space space_bottom space_top space_left space_right
set die [$block getDieArea]
set core_x0 [expr {[$die xMin] + round($space_left * $dbu)}]
set core_y0 [expr {[$die yMin] + round($space_bottom * $dbu)}]
set core_x1 [expr {[$die xMax] - round($space_right * $dbu)}]
set core_y1 [expr {[$die yMax] - round($space_top * $dbu)}]
set pitch [expr {round($spare_pitch * $dbu)}]
set columns [expr {($core_x1 - $core_x0 + $pitch - 1) / $pitch}]
set grid_rows [expr {($core_y1 - $core_y0 + $pitch - 1) / $pitch}]

# macros and placement blockages, the keep-outs included
set blocked {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# cells that stay where they are, taps mostly
set held {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        set box [$inst getBBox]
        dict lappend held [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

proc cut_spans {spans low high} {
    set kept {}
    foreach span $spans {
        lassign $span a b
        if {$high <= $a || $low >= $b} {
            lappend kept $span
            continue
        }
        if {$low > $a} {
            lappend kept [list $a $low]
        }
        if {$high < $b} {
            lappend kept [list $high $b]
        }
    }
    return $kept
}

# free spans of each row
set row_spans {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set spans [list [list [$box xMin] [$box xMax]]]
    foreach area $blocked {
        lassign $area bx0 by0 bx1 by1
        if {$by0 < [$box yMax] && [$box yMin] < $by1} {
            set spans [cut_spans $spans $bx0 $bx1]
        }
    }
    lappend row_spans [list [$box yMin] [$box yMax] [$box xMin] [[$row getSite] getWidth] [$row getOrient] $spans]
}

# a region holds a group when enough of it is free rows; a row belongs to the region that holds its centre
set groups {}
for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
    set y0 [expr {$core_y0 + $grid_row * ($core_y1 - $core_y0) / $grid_rows}]
    set y1 [expr {$core_y0 + ($grid_row + 1) * ($core_y1 - $core_y0) / $grid_rows}]
    for {set column 0} {$column < $columns} {incr column} {
        set x0 [expr {$core_x0 + $column * ($core_x1 - $core_x0) / $columns}]
        set x1 [expr {$core_x0 + ($column + 1) * ($core_x1 - $core_x0) / $columns}]
        set free 0
        set rows {}
        foreach entry $row_spans {
            lassign $entry ry0 ry1
            set centre [expr {($ry0 + $ry1) / 2}]
            if {$centre < $y0 || $centre >= $y1} {
                continue
            }
            set clipped {}
            foreach span [lindex $entry 5] {
                lassign $span a b
                set a [expr {max($a, $x0)}]
                set b [expr {min($b, $x1)}]
                if {$b > $a} {
                    incr free [expr {($b - $a) * ($ry1 - $ry0)}]
                    lappend clipped [list $a $b]
                }
            }
            if {[llength $clipped] > 0} {
                lappend rows [lreplace $entry 5 5 $clipped]
            }
        }
        if {$free >= $spare_min_share * ($x1 - $x0) * ($y1 - $y0)} {
            lappend groups [list $grid_row $column $x0 $y0 $x1 $y1 $rows]
        }
    }
}

# nearest free site span to a point, as {cost x row}
proc nearest_spot {rows held width x y} {
    set best {}
    foreach entry $rows {
        lassign $entry ry0 ry1 origin site orient spans
        set taken {}
        if {[dict exists $held $ry0]} {
            set taken [dict get $held $ry0]
        }
        foreach span $taken {
            set spans [cut_spans $spans {*}$span]
        }
        foreach span $spans {
            lassign $span a b
            set first [expr {$origin - (($origin - $a) / $site) * $site}]
            set last [expr {$origin + (($b - $width - $origin) / $site) * $site}]
            if {$first > $last} {
                continue
            }
            set wanted [expr {$origin + round(($x - $width / 2.0 - $origin) / double($site)) * $site}]
            set spot [expr {min(max($wanted, $first), $last)}]
            set cost [expr {abs($spot + $width / 2 - $x) + abs(($ry0 + $ry1) / 2 - $y)}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $spot $entry]
            }
        }
    }
    return $best
}

# nets that every group shares
set enable_net [$block findNet $scan_enable]
if {$enable_net eq "NULL"} {
    flow_error "spares: no net $scan_enable"
}
set clock_bterm [$block findBTerm $spare_clock]
if {$clock_bterm ne "NULL"} {
    set clock_net [$clock_bterm getNet]
} else {
    set clock_inst [$block findInst [string map {/ \\/} [file dirname $spare_clock]]]
    if {$clock_inst eq "NULL"} {
        flow_error "spares: no port or instance for $spare_clock"
    }
    set clock_net [[$clock_inst findITerm [file tail $spare_clock]] getNet]
}
if {$clock_net eq "NULL"} {
    flow_error "spares: $spare_clock drives no net"
}

# groups, each packed round the free point nearest the region's centre, biggest cells first; gates and ties are
# dont_touch, and the flop is left free for the tree builder and takes the clock and scan enable of the chains
foreach entry $spare_cells {
    if {[$db findMaster [lindex $entry 1]] eq "NULL"} {
        flow_error "spares: no cell [lindex $entry 1]"
    }
}
set report [open $reports/spares.rpt w]
set cell_count 0
set cell_area 0
foreach group $groups {
    lassign $group grid_row column x0 y0 x1 y1 rows
    set prefix spare_r${grid_row}_c${column}

    set group_cells {}
    set tie_nets {}
    foreach {kind master_name} $spare_ties {
        set tie [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_${kind}0]
        set net [odb::dbNet_create $block ${prefix}_$kind]
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm connect $net
            }
        }
        $tie setDoNotTouch 1
        dict set tie_nets $kind $net
        lappend group_cells $tie
    }

    foreach entry $spare_cells {
        lassign $entry kind master_name count tie
        set master [$db findMaster $master_name]
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $master ${prefix}_$kind$index]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                switch [[$iterm getMTerm] getName] {
                    CLK { $iterm connect $clock_net }
                    SE { $iterm connect $enable_net }
                    SI {}
                    default { $iterm connect [dict get $tie_nets $tie] }
                }
            }
            if {![$master isSequential]} {
                $inst setDoNotTouch 1
            }
            lappend group_cells $inst
        }
    }
    dict for {kind net} $tie_nets {
        $net setDoNotTouch 1
    }

    set anchor [nearest_spot $rows {} 0 [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    set anchor_x [lindex $anchor 1]
    set anchor_y [expr {([lindex $anchor 2 0] + [lindex $anchor 2 1]) / 2}]
    set sized [lsort -integer -decreasing -index 0 [lmap inst $group_cells {list [[$inst getMaster] getWidth] $inst}]]
    foreach item $sized {
        lassign $item width inst
        set spot [nearest_spot $rows $held $width $anchor_x $anchor_y]
        if {$spot eq ""} {
            flow_error "spares: no room for [$inst getName] in its region"
        }
        lassign $spot cost x entry
        $inst setOrient [lindex $entry 4]
        $inst setLocation $x [lindex $entry 0]
        # fixed, so that the second global placement and the legalizer move the logic round the group
        $inst setPlacementStatus FIRM
        dict lappend held [lindex $entry 0] [list $x [expr {$x + $width}]]
        set box [$inst getBBox]
        puts $report [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
        incr cell_count
        incr cell_area [expr {[$box dx] * [$box dy]}]
    }
}
close $report
global_connect
puts [format "spares: %d groups on a %d by %d grid, %d cells, %.1f um2" [llength $groups] $grid_rows $columns \
    $cell_count [expr {$cell_area / double($dbu) / $dbu}]]
