source [file dirname [info script]]/load.tcl
set flow_dir [file dirname [info script]]

read_db $build_dir/floorplan.odb
read_constraints $::env(SDC)
run_hook after_constraints
source $::env(SET_RC)

# first placement, then chains by place, then placement again with the chains
global_placement -timing_driven -density $place_density
source $flow_dir/spares.tcl
source $flow_dir/scan_stitch.tcl
global_placement -timing_driven -incremental -density $place_density
check_constraints $reports/place_check_setup.rpt

# a buffer beside each input pin, so that no port drives logic straight from outside
buffer_ports -inputs

# buffer_ports leaves some inputs bare (at the top, a reset pin whose net reaches set and reset pins), and timing
# repair can take a port's buffer away later, so a level that asks for it buffers every bare input here and keeps
# each input's buffers; the clock inputs and the scan enable, whose tree is repaired later, are named to be left alone
if {[info exists input_buffers_kept] && $input_buffers_kept} {
    set block [ord::get_db_block]
    set kept 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $input_buffers_skipped} {
            continue
        }
        set bare 0
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {![$master isBlock] && ![regexp {^(BUF|HB)} [$master getName]]} {
                set bare 1
            }
        }
        if {$bare} {
            set name [$bterm getName]
            regsub -all {[][]} $name _ base
            # the pin's net keeps the port's name, so that a written netlist needs no assignment between them
            if {[$net getName] eq $name} {
                $net rename ${base}_inside
            }
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $output_buffer] inbuf_$base]
            set port_net [odb::dbNet_create $block $name]
            $bterm disconnect
            $bterm connect $port_net
            [$buffer findITerm A] connect $port_net
            [$buffer findITerm Y] connect $net
            set box [$bterm getBBox]
            $buffer setLocation [$box xMin] [$box yMin]
            $buffer setPlacementStatus PLACED
            puts "input buffer: $name"
            set net $port_net
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                $inst setDoNotTouch 1
                incr kept
            }
        }
    }
    global_connect
    puts "input buffers kept: $kept"
}

# an output driven by a logic gate that also feeds logic inside gets a buffer of its own at the pin; a chain's next
# scan input doesn't count, and the forwarded clocks get their own branch of the tree
set block [ord::get_db_block]
if {![info exists forwarded_clock_ports]} {
    set forwarded_clock_ports {}
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$bterm getName] in $forwarded_clock_ports} {
        continue
    }
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] getMaster]
        } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
            incr loads
        }
    }
    if {$loads == 0 || $driver eq "" || [$driver isSequential] || [regexp {^(BUF|INV|HB)} [$driver getName]]} {
        continue
    }
    set name [$bterm getName]
    regsub -all {[][]} $name _ base
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $output_buffer] outbuf_$base]
    set port_net [odb::dbNet_create $block outnet_$base]
    $bterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    $bterm connect $port_net
    if {[$net getName] eq $name} {
        $net rename ${base}_inside
    }
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    puts "output buffer: $name, whose driver has $loads loads inside"
}
global_connect

# the test enable is held by case analysis in the functional mode, so its tree is built explicitly
estimate_parasitics -placement
if {[run_hook repair_design] eq ""} {
    repair_design
}
detailed_placement
check_legal_placement $reports/place_check_placement.rpt
check_macros $macro_orientations
check_supplies {VDD VSS}
run_hook after_place

# reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full -fields {slew cap fanout} -digits 3 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/place_hold.rpt
report_checks -path_delay max -to [all_registers -data_pins] -format end -group_path_count 40 -digits 1 > $reports/place_register_ends.rpt
report_checks -path_delay max -to [all_outputs] -format end -group_path_count 20 -digits 1 > $reports/place_output_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_limits.rpt

# forwarded clock ports carry the whole untreed clock net before clock tree synthesis, so registers are summed apart
set register_paths [find_timing_paths -path_delay max -to [all_registers -data_pins] -group_path_count 1 -sort_by_slack]
set register_slack [get_property [lindex $register_paths 0] slack]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set cell_count 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
        incr cell_count
    }
}
set summary [open $reports/place.rpt w]
foreach {name value} [list \
    cells $cell_count \
    cell_area_um2 [format %.1f $cell_area] \
    wns_ps [format %.1f [worst_slack -max]] \
    wns_registers_ps [format %.1f $register_slack] \
    tns_ps [format %.1f [total_negative_slack -max]] \
    whs_ps [format %.1f [worst_slack -min]] \
    ths_ps [format %.1f [total_negative_slack -min]] \
] {
    puts $summary "$name $value"
    puts "$name $value"
}
close $summary

write_db $build_dir/place.odb
write_def $build_dir/place.def
write_verilog $build_dir/place.v
