source [file dirname [info script]]/load.tcl

set views $build_dir/views
if {[info exists ::env(VIEW_DIR)] && $::env(VIEW_DIR) ne ""} { set views $::env(VIEW_DIR) }
file mkdir $views
read_db $build_dir/$::env(VIEW_SOURCE).odb
set sdc $::env(SDC)

# a mode other than the functional one is named in the files and the library
set name $::env(LEVEL)_$::env(CORNER)
if {[info exists ::env(VIEW_MODE)] && $::env(VIEW_MODE) ne "func"} {
    set name $::env(LEVEL)_$::env(VIEW_MODE)_$::env(CORNER)
}

# a clock that starts inside the block (clock:pin:port) gets a port of its own for the timing view, because the
# model can only relate its arcs to a port; the port takes the pin's shape so that extraction sees metal on it
if {$::env(VIEW) eq "timing" && [info exists ::env(VIEW_CLOCK_PORTS)] && $::env(VIEW_CLOCK_PORTS) ne ""} {
    set block [ord::get_db_block]
    set text [read [set channel [open $sdc]]]
    close $channel
    foreach entry $::env(VIEW_CLOCK_PORTS) {
        lassign [split $entry :] clock pin port
        set inst [$block findInst [file dirname $pin]]
        if {$inst eq "NULL" || [set iterm [$inst findITerm [file tail $pin]]] eq "NULL"} {
            flow_error "view clock port $port: no pin $pin"
        }
        set net [$iterm getNet]
        set box [$iterm getBBox]
        set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
        $iterm disconnect
        set bterm [odb::dbBTerm_create $net $port]
        $bterm setIoType INPUT
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $bpin setPlacementStatus PLACED
        set found 0
        set lines {}
        foreach line [split $text \n] {
            if {[string match "create_clock -name $clock *" $line]} {
                incr found [regsub {\[get_pins [^]]*\]\s*$} $line "\[get_ports $port\]" line]
            }
            lappend lines $line
        }
        if {!$found} { flow_error "view clock port $port: no create_clock of $clock on a pin in $sdc" }
        set text [join $lines \n]
    }
    set sdc [file rootname $sdc]_ports.sdc
    set channel [open $sdc w]
    puts -nonewline $channel $text
    close $channel
}

# parasitics of another extraction of the same layout (sign-off's) stand in for the session's own; a pin that became
# a clock port above is renamed to that port in a copy of the file
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
    set spef $::env(VIEW_SPEF)
    if {$::env(VIEW) eq "timing" && [info exists ::env(VIEW_CLOCK_PORTS)] && $::env(VIEW_CLOCK_PORTS) ne ""} {
        set text [read [set channel [open $spef]]]
        close $channel
        foreach entry $::env(VIEW_CLOCK_PORTS) {
            lassign [split $entry :] clock pin port
            set inst [string map {/ \\/} [file dirname $pin]]
            set node $inst:[file tail $pin]
            if {[regexp -line "^\\*(\\d+) [string map {\\ \\\\} $inst]\$" $text -> index]} {
                set node *$index:[file tail $pin]
            }
            set count [regsub -all -line "^\\*I [string map {* \\* \\ \\\\} $node] O .*\$" $text "*P $port I" text]
            if {$count != 1} { flow_error "view clock port $port: $count connections of $node in $spef" }
            set text [string map [list "$node " "$port "] $text]
        }
        set spef $views/${name}_ports.spef
        set channel [open $spef w]
        puts -nonewline $channel $text
        close $channel
    }
    set ::clock_tree_built 1
    read_constraints $sdc
    set_propagated_clock [all_clocks]
    read_spef $spef
} elseif {$::env(VIEW_SOURCE) eq "place"} {
    read_constraints $sdc
    source $::env(SET_RC)
    estimate_parasitics -placement
} else {
    set ::clock_tree_built 1
    read_constraints $sdc
    set_propagated_clock [all_clocks]
    source $::env(SET_RC)
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $views/$name.spef
    read_spef $views/$name.spef
}

if {$::env(VIEW) eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $views/$::env(LEVEL).lef
} else {
    write_timing_model -library_name $name $views/$name.lib
}
