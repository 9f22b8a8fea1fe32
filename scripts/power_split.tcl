# inputs come from the environment, since openroad passes no arguments to a script
foreach name {POWER_LEFS POWER_DEF POWER_LIBS POWER_RUN POWER_OUT} {
    if {![info exists ::env($name)]} {
        puts "Error: $name is not set"
        exit 1
    }
}
set run $::env(POWER_RUN)
set out $::env(POWER_OUT)
file mkdir $out

# libraries, typical corner, with the macro views that sign-off's power step read
set macro_libs [lsort [glob -nocomplain $run/power/macro*.lib]]
foreach lib [concat $::env(POWER_LIBS) $macro_libs] {
    read_liberty $lib
}

# layout
foreach lef $::env(POWER_LEFS) {
    read_lef $lef
}
read_def $::env(POWER_DEF)

# sign-off's own extraction and port loads
read_spef $run/parasitics/TT.spef
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc

# activity of the workload run on the final netlist, which keeps its table in the namespace ::so
namespace eval ::so {}
source $run/activity/activity.tcl

proc plain {object} {
    string map {\\ {}} [get_full_name $object]
}

proc write_power {file_name instances} {
    set table [open $file_name w]
    puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    foreach inst $instances {
        puts $table [join [list [plain $inst] [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
    }
    close $table
}

set instances [sta::network_leaf_instances]
write_power $out/instances.tsv $instances

# pins, nets and activity, for the clock trace and the register tables
set pins [open $out/pins.tsv w]
puts $pins "instance\tcell\tpin\tdirection\tnet\tdensity\tduty\torigin"
set flops {}
set macros {}
foreach inst $instances {
    set cell [get_property $inst ref_name]
    if {[regexp {^(SDF|DFF|DLL)} $cell]} {
        lappend flops $inst
    } elseif {![string match *_ASAP7_75t_* $cell]} {
        lappend macros $inst
    }
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd]} {
            continue
        }
        set net [$pin net]
        set net_name [expr {$net eq "NULL" ? "" : [plain $net]}]
        lassign [get_property $pin activity] density duty origin
        puts $pins [join [list [plain $inst] $cell [get_property $pin lib_pin_name] [get_property $pin direction] $net_name $density $duty $origin] \t]
    }
}
close $pins

set block [ord::get_db_block]
set ports [open $out/ports.tsv w]
puts $ports "port\tdirection\tnet\tdensity\tduty"
foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$direction in {power ground}} {
        continue
    }
    set bterm [$block findBTerm [get_full_name $port]]
    set net_name [expr {$bterm eq "NULL" || [$bterm getNet] eq "NULL" ? "" : [string map {\\ {}} [[$bterm getNet] getName]]}]
    set key [string map {\\ {}} [get_full_name $port]]
    lassign {{} {}} density duty
    if {[info exists ::so::activity($key)]} {
        lassign $::so::activity($key) density duty
    }
    puts $ports [join [list [plain $port] $direction $net_name $density $duty] \t]
}
close $ports

set registers [open $out/registers.txt w]
foreach inst [all_registers -cells] {
    puts $registers [plain $inst]
}
close $registers

# second pass: every pin of flops and macros but the clock pins held still at its own duty, so that only the clock
# pins' internal power is left in them
# duties are all read before the first change: a read after a change propagates the whole design's activity again
set held {}
foreach inst [concat $flops $macros] {
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [string match -nocase *clk* [get_property $pin lib_pin_name]]} {
            continue
        }
        lappend held $pin [lindex [get_property $pin activity] 1]
    }
}
foreach {pin duty} $held {
    sta::set_power_pin_activity $pin 0 $duty
}
write_power $out/instances_still.tsv [concat $flops $macros]
puts "FLOPS [llength $flops]"
puts "POWER SPLIT DONE"
