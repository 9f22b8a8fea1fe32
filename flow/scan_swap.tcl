set block [ord::get_db_block]
set db [ord::get_db]
set enable_net [$block findNet $scan_enable]
if {$enable_net eq "NULL"} {
    flow_error "no net $scan_enable"
}

# each DFF{H,L}QNx<n> has an SDF{H,L}x<n> of the same drive and threshold, with the same QN output
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^DFF[HL]QNx[0-9]+_ASAP7_75t_} [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
set swapped 0
set kept {}
foreach inst $flops {
    set master [[$inst getMaster] getName]
    regexp {^DFF([HL])QNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master -> edge drive vt
    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        flow_error "no scan twin for $master"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
}

# a flop with an asynchronous set or reset has no scan twin, so a mux in front of D takes the scan input: an AO22
# whose first pair is the enable and the scan input and whose second pair is the inverted enable and the data
set mux_master [$db findMaster AO22x1_ASAP7_75t_R]
set inverter_master [$db findMaster INVx1_ASAP7_75t_R]
set muxed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![$master isSequential] || [regexp {^(SDF|ICG)} [$master getName]]} {
        continue
    }
    set name [$inst getName]
    if {![regexp {^DFFASRHQNx[0-9]+_ASAP7_75t_} [$master getName]]} {
        flow_error "no scan path for $name ([$master getName])"
    }
    set data_pin [$inst findITerm D]
    set data_net [$data_pin getNet]
    if {$data_net eq "NULL"} {
        flow_error "no data net at $name"
    }
    $data_pin disconnect
    set inverter [odb::dbInst_create $block $inverter_master ${name}_scan_inverter]
    set enable_n [odb::dbNet_create $block ${name}_scan_enable_n]
    [$inverter findITerm A] connect $enable_net
    [$inverter findITerm Y] connect $enable_n
    set mux [odb::dbInst_create $block $mux_master ${name}_scan_mux]
    set mux_out [odb::dbNet_create $block ${name}_scan_d]
    [$mux findITerm A1] connect $enable_net
    [$mux findITerm B1] connect $enable_n
    [$mux findITerm B2] connect $data_net
    [$mux findITerm Y] connect $mux_out
    $data_pin connect $mux_out
    incr muxed
}
global_connect

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && [$master isSequential] && ![regexp {^(SDF|ICG|DFFASR)} [$master getName]]} {
        lappend kept "[$inst getName] ([$master getName])"
    }
}
puts "scan swap: $swapped flops swapped, $muxed flops given a scan mux, [llength $kept] sequential cells kept"
foreach line [lrange $kept 0 19] {
    puts "  kept $line"
}
if {[llength $kept] > 0} {
    flow_error "[llength $kept] sequential cells without a scan path"
}
