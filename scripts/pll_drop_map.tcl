# run in openroad -gui with QT_QPA_PLATFORM=offscreen: the drop map of a layer is filled only where a GUI exists
package require json

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net_name $::env(NET)
set net [$block findNet $net_name]
set out $::env(OUT)

# sheet resistance from the platform's per-micron figures at each layer's minimum width; M8 and M9 have none
# there and take M7's, as in sign-off
set sheet {}
set cut {}
set rc [open $::env(RC)]
foreach line [split [read $rc] \n] {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+)} $line -> name value]} {
        dict set sheet $name [expr {$value * 1000.0 * [[$tech findLayer $name] getWidth] / [$block getDbUnitsPerMicron]}]
    } elseif {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> name value]} {
        dict set cut $name [expr {$value * 1000.0}]
    }
}
close $rc
foreach name {M8 M9} {
    dict set sheet $name [dict get $sheet M7]
}
dict for {name ohms} [dict merge $sheet $cut] {
    [$tech findLayer $name] setResistance $ohms
}

foreach other [$block getNets] {
    switch [$other getSigType] {
        POWER { set_pdnsim_net_voltage -net [$other getName] -voltage $::env(VOLTS) }
        GROUND { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
    }
}

# instance power of the top's sign-off run, where a hardened slice counts with its own run's power and the
# PLL with its Liberty power plus the configuration's power.macro_mw, as sign-off's drop analysis takes them
set slice_watts [expr {[dict get [json::json2dict [exec cat $::env(SLICE_REPORT)]] figures power_mw] / 1000.0}]
set watts {}
set table [open $::env(POWER)]
gets $table
while {[gets $table line] >= 0} {
    lassign [split $line \t] name master internal switching leakage total
    if {$master eq $::env(SLICE_MASTER)} {
        set total $slice_watts
    } elseif {$master eq $::env(PLL_MASTER)} {
        set total [expr {$total + $::env(PLL_MACRO_MW) / 1000.0}]
    }
    dict set watts $name $total
}
close $table
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $watts $name]} {
        psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts $name]
    }
}

# the net is fed at the bump feed points alone, so its own pins become plain wires
set feeds {}
set bumps [open $::env(BUMPS)]
set section {}
foreach line [split [read $bumps] \n] {
    if {[regexp {^(\w+) = \[} $line -> section]} {
        continue
    }
    if {$section eq $net_name && [regexp {\["(\w+)", ([0-9.]+), ([0-9.]+)\]} $line -> layer x y]} {
        lappend feeds [list $layer $x $y]
    }
}
close $bumps
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $pin
    }
}
set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
foreach feed $feeds {
    lassign $feed layer x y
    set x [expr {round($x * 1000)}]
    set y [expr {round($y * 1000)}]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x - 1000}] [expr {$y - 1000}] [expr {$x + 1000}] [expr {$y + 1000}]
}
$pin setPlacementStatus FIRM

analyze_power_grid -net $net_name -voltage_file $out.voltage.csv

# drop per layer on a half-micron grid
foreach layer {M7 M8 M9} {
    gui::set_heatmap IRDrop Net $net_name
    gui::set_heatmap IRDrop Layer $layer
    gui::set_heatmap IRDrop GridX 0.5
    gui::set_heatmap IRDrop GridY 0.5
    gui::set_heatmap IRDrop rebuild
    gui::dump_heatmap IRDrop $out.$layer.csv
}

# supply shapes, the PLL's pins and the feed points inside the window
lassign $::env(WINDOW) x0 y0 x1 y1
set shapes [open $out.shapes.csv w]
puts $shapes "net,kind,layer,x0,y0,x1,y1"
proc inside {box x0 y0 x1 y1} {
    expr {[$box xMax] / 1000.0 > $x0 && [$box xMin] / 1000.0 < $x1 && [$box yMax] / 1000.0 > $y0 && [$box yMin] / 1000.0 < $y1}
}
proc shape_line {net kind layer box} {
    format "%s,%s,%s,%.3f,%.3f,%.3f,%.3f" $net $kind $layer [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
        [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]
}
foreach supply [list $net [$block findNet [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]]] {
    foreach swire [$supply getSWires] {
        foreach box [$swire getWires] {
            if {![inside $box $x0 $y0 $x1 $y1]} {
                continue
            }
            if {[$box isVia]} {
                set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
                set lower [[$via getBottomLayer] getName]
                if {$lower in {M7 M8}} {
                    puts $shapes [shape_line [$supply getName] via $lower $box]
                }
            } elseif {[[$box getTechLayer] getName] in {M7 M8 M9}} {
                puts $shapes [shape_line [$supply getName] strap [[$box getTechLayer] getName] $box]
            }
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(PLL_MASTER)} {
        continue
    }
    puts $shapes [shape_line pll outline - [$inst getBBox]]
    foreach supply {VDD VSS} {
        foreach geometry [[$inst findITerm $supply] getGeometries] {
            lassign $geometry layer rect
            puts $shapes [shape_line $supply pin [$layer getName] $rect]
        }
    }
}
foreach box [$pin getBoxes] {
    if {[inside $box $x0 $y0 $x1 $y1]} {
        puts $shapes [shape_line $net_name feed M9 $box]
    }
}
close $shapes
