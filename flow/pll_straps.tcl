set pll_master pcr_pll
set pll_power VDD
set pll_ground VSS

# the ground strap stops 1 um short of each bridge, the spacing that the wide M8 straps keep to each other
set bridge_gap 1.0

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set power [$block findNet $pll_power]
set ground [$block findNet $pll_ground]
set power_wire [lindex [$power getSWires] 0]

proc stripes {net layer} {
    set boxes {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $layer} {
                lappend boxes $box
            }
        }
    }
    return $boxes
}

proc microns {value} {
    format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# a via of the routed grid that fills a crossing of the given size, so that its cut pitch is the grid's own
proc grid_via {lower width height} {
    foreach via [[ord::get_db_block] getVias] {
        set box [$via getBBox]
        if {[$via getBottomLayer] eq $lower && [$box getDX] == $width && [$box getDY] == $height} {
            return $via
        }
    }
    error "pll_straps: the grid has no via from [$lower getName] of [microns $width] x [microns $height] um"
}

set plls {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $pll_master} {
        lappend plls $inst
    }
}
if {$plls eq {}} {
    error "pll_straps: no instance of $pll_master"
}

foreach inst $plls {
    foreach geometry [[$inst findITerm $pll_power] getGeometries] {
        lassign $geometry layer pin
        if {$layer ne $m7} {
            continue
        }
        set pin_x0 [$pin xMin]
        set pin_x1 [$pin xMax]
        set pin_x [expr {($pin_x0 + $pin_x1) / 2}]
        set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]

        # ground strap over the middle of the pin
        set row {}
        foreach box [stripes $ground $m8] {
            if {[$box xMin] < $pin_x0 && [$box xMax] > $pin_x1 && [$box yMin] <= $pin_y && [$box yMax] >= $pin_y} {
                set row $box
            }
        }
        if {$row eq {}} {
            puts "pll_straps: [$inst getName] $pll_power pin at [microns $pin_x] um has no $pll_ground strap over its middle, left as it is"
            continue
        }
        set row_x0 [$row xMin]
        set row_y0 [$row yMin]
        set row_x1 [$row xMax]
        set row_y1 [$row yMax]
        set row_y [expr {($row_y0 + $row_y1) / 2}]

        # nearest power strap on M9
        set top {}
        foreach box [stripes $power $m9] {
            if {[$box yMin] <= $row_y0 && [$box yMax] >= $row_y1} {
                set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x)}]
                if {$top eq {} || $distance < [lindex $top 0]} {
                    set top [list $distance [$box xMin] [$box xMax]]
                }
            }
        }
        if {$top eq {}} {
            error "pll_straps: no $pll_power strap on M9 crosses the $pll_ground strap at [microns $row_y] um"
        }
        lassign $top distance top_x0 top_x1
        set bridge_x0 [expr {min($pin_x0, $top_x0)}]
        set bridge_x1 [expr {max($pin_x1, $top_x1)}]
        set gap [expr {round($bridge_gap * $dbu)}]
        set open_x0 [expr {$bridge_x0 - $gap}]
        set open_x1 [expr {$bridge_x1 + $gap}]

        # ground vias in the opening
        foreach wire [$ground getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] && [$box xMin] < $open_x1 && [$box xMax] > $open_x0
                        && [$box yMin] < $row_y1 && [$box yMax] > $row_y0} {
                    odb::dbSBox_destroy $box
                }
            }
        }

        # ground strap in two pieces
        set row_wire [$row getSWire]
        odb::dbSBox_destroy $row
        odb::dbSBox_create $row_wire $m8 $row_x0 $row_y0 $open_x0 $row_y1 STRIPE
        odb::dbSBox_create $row_wire $m8 $open_x1 $row_y0 $row_x1 $row_y1 STRIPE

        # bridge with its vias to the pin, to power straps on M7 under it and to M9
        set row_height [expr {$row_y1 - $row_y0}]
        odb::dbSBox_create $power_wire $m8 $bridge_x0 $row_y0 $bridge_x1 $row_y1 STRIPE
        odb::dbSBox_create $power_wire [grid_via $m7 [expr {$pin_x1 - $pin_x0}] $row_height] $pin_x $row_y STRIPE
        set straps 0
        foreach box [stripes $power $m7] {
            if {[$box xMin] >= $bridge_x0 && [$box xMax] <= $bridge_x1 && [$box yMin] <= $row_y0 && [$box yMax] >= $row_y1} {
                set via [grid_via $m7 [expr {[$box xMax] - [$box xMin]}] $row_height]
                odb::dbSBox_create $power_wire $via [expr {([$box xMin] + [$box xMax]) / 2}] $row_y STRIPE
                incr straps
            }
        }
        odb::dbSBox_create $power_wire [grid_via $m8 [expr {$top_x1 - $top_x0}] $row_height] [expr {($top_x0 + $top_x1) / 2}] $row_y STRIPE

        puts "pll_straps: [$inst getName] $pll_power pin at [microns $pin_x] um, M8 bridge [microns $bridge_x0] to [microns $bridge_x1] um\
            at [microns $row_y] um with $straps M7 straps, $pll_ground strap opened from [microns $open_x0] to [microns $open_x1] um"
    }
}
