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
global_connect

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && [$master isSequential] && ![regexp {^(SDF|ICG)} [$master getName]]} {
        lappend kept "[$inst getName] ([$master getName])"
    }
}
puts "scan swap: $swapped flops swapped, [llength $kept] sequential cells kept"
foreach line [lrange $kept 0 19] {
    puts "  kept $line"
}
