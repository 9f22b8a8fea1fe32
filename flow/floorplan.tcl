source [file dirname [info script]]/load.tcl
set flow_dir [file dirname [info script]]

read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
read_constraints $::env(SDC)
run_hook after_constraints

# outline
lassign $core_space space_bottom space_top space_left space_right
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $space_left $space_bottom [expr {$die_width - $space_right}] [expr {$die_height - $space_top}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
set row [lindex [$block getRows] 0]
set row_site [$row getSite]
set site_size [list [expr {[$row_site getWidth] / double($dbu)}] [expr {[$row_site getHeight] / double($dbu)}]]

# macros
set table [open $build_dir/macros.tsv w]
set macro_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        puts $table "[$inst getName] [$master getName] [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]"
        incr macro_count
    }
}
close $table
puts "macros: $macro_count"

set arguments [list --arrangement $macro_arrangement --core {*}$core_box --site {*}$site_size --y-grid $macro_y_grid]
if {$macro_arrangement eq "bands"} {
    foreach band $macro_bands {
        lappend arguments --band $band
    }
    lappend arguments --channel $macro_channel --gap $macro_band_gap --back-gap $macro_back_gap
} else {
    lappend arguments --block-master $macro_block_master --gap $macro_column_gap --keepout $macro_keepout
}
if {[info exists macro_pin_column]} {
    lassign $macro_pin_column layer_name pin_width
    set grid [$block findTrackGrid [$tech findLayer $layer_name]]
    lassign [$grid getGridX] first second
    lappend arguments --pin-column [expr {$first / double($dbu)}] [expr {($second - $first) / double($dbu)}] $pin_width
}
exec $::env(PYTHON) $flow_dir/macros.py $build_dir/macros.tsv {*}$arguments > $build_dir/macros.tcl
source $build_dir/macros.tcl
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}
check_macros $macro_orientations

# pins
set table [open $build_dir/ports.tsv w]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        puts $table [$bterm getName]
    }
}
close $table
set arguments [list --die 0 0 $die_width $die_height]
foreach layer_name [lsort -unique [regsub -all {[a-z]+=|,} $pin_layers " "]] {
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        lassign [$grid getGridY] first second
    } else {
        lassign [$grid getGridX] first second
    }
    lappend arguments --track $layer_name:[expr {$first / double($dbu)}]:[expr {($second - $first) / double($dbu)}]:[expr {[$layer getWidth] / double($dbu)}]
}
foreach side $pin_layers {
    lappend arguments --side-layers $side
}
foreach group $pin_groups {
    lappend arguments --group $group
}
exec $::env(PYTHON) $flow_dir/pins.py $build_dir/ports.tsv {*}$arguments > $build_dir/pins.tcl
source $build_dir/pins.tcl

# taps and power grid
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo

# row pieces beside the shorter macros of a band lie under its blockage, so their taps go
set removed 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        continue
    }
    set box [$blockage getBBox]
    foreach inst [$block getInsts] {
        if {![string match TAPCELL* [[$inst getMaster] getName]]} {
            continue
        }
        set cell [$inst getBBox]
        if {[$cell xMin] < [$box xMax] && [$box xMin] < [$cell xMax] && [$cell yMin] < [$box yMax] && [$box yMin] < [$cell yMax]} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
}
puts "taps under blockages removed: $removed"

# a row that runs on between the blockages of a band keeps a well of its own in each gap, so each gap that lost
# its taps gets one at its west end
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R]
set taps {}
foreach inst [$block getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} {
        set cell [$inst getBBox]
        dict lappend taps [$cell yMin] [list [$cell xMin] [$cell xMax]]
    }
}
set macro_insts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_insts $inst
    }
}
set halo [expr {round($macro_row_halo * $dbu)}]
set added 0
foreach row [$block getRows] {
    set row_box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set covered {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {![$blockage isSoft] && [$box yMin] < [$row_box yMax] && [$row_box yMin] < [$box yMax]} {
            lappend covered [list [$box xMin] [$box xMax]]
        }
    }
    foreach inst $macro_insts {
        set box [$inst getBBox]
        if {[$box yMin] - $halo < [$row_box yMax] && [$row_box yMin] < [$box yMax] + $halo} {
            lappend covered [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}]]
        }
    }
    set gaps {}
    set start [$row_box xMin]
    foreach span [lsort -integer -index 0 $covered] {
        lassign $span low high
        set low [expr {min($low, [$row_box xMax])}]
        if {$low > $start} {
            lappend gaps [list $start $low]
        }
        set start [expr {max($start, $high)}]
    }
    if {$start < [$row_box xMax]} {
        lappend gaps [list $start [$row_box xMax]]
    }
    foreach gap $gaps {
        lassign $gap low high
        set x [expr {[$row_box xMin] + (($low - [$row_box xMin] + $site_width - 1) / $site_width) * $site_width}]
        if {$x + [$tap_master getWidth] > $high} {
            continue
        }
        set tapped 0
        if {[dict exists $taps [$row_box yMin]]} {
            foreach span [dict get $taps [$row_box yMin]] {
                if {[lindex $span 0] >= $low && [lindex $span 1] <= $high} {
                    set tapped 1
                }
            }
        }
        if {!$tapped} {
            set tap [odb::dbInst_create $block $tap_master TAP_GAP_$added]
            $tap setOrient [$row getOrient]
            $tap setLocation $x [$row_box yMin]
            $tap setPlacementStatus FIRM
            incr added
        }
    }
}
puts "taps added in gaps between blockages: $added"
source $flow_dir/pdn.tcl

# M8 bridges from the PLL's supply pins to the nearest M9 straps
if {[info exists pll_bridges] && $pll_bridges} {
    source $flow_dir/pll_straps.tcl
}
check_supplies {VDD VSS}

# scan flops in place of plain ones; their scan inputs stay open until the chains are stitched
check_constraints $reports/floorplan_check_setup.rpt
source $flow_dir/scan_swap.tcl

# utilization over the core less the macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match TAPCELL* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {([lindex $core_box 2] - [lindex $core_box 0]) * ([lindex $core_box 3] - [lindex $core_box 1])}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
set summary [open $reports/floorplan.rpt w]
foreach {name value} [list core_area_um2 $core_area macro_area_um2 $macro_area cell_area_um2 $cell_area utilization_pct $utilization] {
    puts $summary [format "%s %.1f" $name $value]
    puts [format "%s %.1f" $name $value]
}
close $summary

write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
