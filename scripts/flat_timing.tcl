# the parameters come from the environment (mk/flat.mk sets them); the mean register arrival that the port budgets
# count from takes in the slices' registers here, unlike sign-off's run of the top alone

namespace eval ::flat {
    variable t0 [clock milliseconds]
    variable failures {}
    variable notes {}
}

proc ::flat::param {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}
proc ::flat::elapsed {} { format %.1fs [expr {([clock milliseconds] - $::flat::t0) / 1000.0}] }
proc ::flat::say {text} { puts "flat: $text ([elapsed])"; flush stdout }
proc ::flat::fail {reason} { lappend ::flat::failures $reason; puts "flat: failure: $reason"; flush stdout }
proc ::flat::note {text} { lappend ::flat::notes $text; puts "flat: note: $text"; flush stdout }
# Stops at once: nothing after this can be timed.
proc ::flat::abort {reason} {
    puts "FAIL $reason"
    flush stdout
    if {[info exists ::flat::out] && [file isdirectory $::flat::out]} {
        set channel [open [file join $::flat::out verdict.txt] w]
        puts $channel "FAIL $reason"
        close $channel
    }
    exit 1
}
proc ::flat::need {path what} {
    if {![file exists $path]} { abort "missing $what: $path" }
    if {![file readable $path] || [file size $path] == 0} { abort "unreadable or empty $what: $path" }
    return $path
}
proc ::flat::capture {script} {
    sta::redirect_string_begin
    set code [catch { uplevel 1 $script } message]
    set text [sta::redirect_string_end]
    if {$code} { error $message }
    return $text
}
proc ::flat::write {name text} {
    set channel [open [file join $::flat::out $name] w]
    puts -nonewline $channel $text
    close $channel
}
proc ::flat::append_to {name text} {
    set channel [open [file join $::flat::out $name] a]
    puts -nonewline $channel $text
    close $channel
}
proc ::flat::ps {seconds} { format %.1f [expr {$seconds * 1e12}] }

# Any error of the script itself ends in a FAIL line too, with its trace.
if {[catch {

# parameters and files

set ::flat::root [file dirname [file dirname [file normalize [info script]]]]
set ::flat::mode [::flat::param FLAT_MODE func]
set ::flat::corner [string toupper [::flat::param FLAT_CORNER SS]]
set ::flat::role [dict get {SS slow FF fast TT typical} $::flat::corner]
set ::flat::checks [::flat::param FLAT_CHECKS [dict get {SS {setup hold} FF {hold} TT {setup hold}} $::flat::corner]]
set ::flat::top [::flat::param FLAT_TOP pcr_top]
set ::flat::slice_module [::flat::param FLAT_SLICE_MODULE pcr_slice]
set ::flat::slices [::flat::param FLAT_SLICES {u_slice0 u_slice1 u_slice2 u_slice3}]
set ::flat::ocv [::flat::param FLAT_OCV 0.05]
set ::flat::typical_ocv [::flat::param FLAT_TYPICAL_OCV 0.10]
set ::flat::typical_only {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64}
set ::flat::scale [::flat::param FLAT_PERIOD_SCALE 1]
set ::flat::paths [::flat::param FLAT_PATHS 5]
set ::flat::threads [::flat::param FLAT_THREADS 1]
set ::flat::platform [::flat::param PLATFORM_DIR [file join [::flat::param FLOW_HOME /opt/orfs/flow] platforms asap7]]

foreach ::flat::var {SLICE_DIR TOP_DIR} {
    if {[::flat::param $::flat::var ""] eq ""} { ::flat::abort "$::flat::var is not set (a sign-off output folder)" }
}
cd $::flat::root
set ::flat::slice_dir [file normalize $::env(SLICE_DIR)]
set ::flat::top_dir [file normalize $::env(TOP_DIR)]
set ::flat::out [file normalize [file join [::flat::param FLAT_OUT build/flat_timing] $::flat::mode $::flat::corner]]
file mkdir $::flat::out
file delete [file join $::flat::out verdict.txt]

if {$::flat::mode ni {func shift} && [::flat::param FLAT_SDC ""] eq ""} { ::flat::abort "FLAT_MODE is $::flat::mode: func or shift" }
if {![string is double -strict $::flat::scale] || $::flat::scale <= 0} { ::flat::abort "FLAT_PERIOD_SCALE is $::flat::scale" }
foreach ::flat::var {ocv typical_ocv} {
    set ::flat::value [set ::flat::$::flat::var]
    if {![string is double -strict $::flat::value] || $::flat::value < 0 || $::flat::value >= 1} {
        ::flat::abort "FLAT_[string toupper $::flat::var] is $::flat::value"
    }
}
foreach ::flat::check $::flat::checks { if {$::flat::check ni {setup hold}} { ::flat::abort "FLAT_CHECKS holds $::flat::check" } }

set ::flat::sdc [file normalize [::flat::param FLAT_SDC constraints/pcr_top_$::flat::mode.sdc]]
set ::flat::top_v [file join $::flat::top_dir layout final.v]
set ::flat::slice_v [file join $::flat::slice_dir layout final.v]
set ::flat::top_spef [file join $::flat::top_dir parasitics [::flat::param TOP_SPEF $::flat::corner.spef]]
set ::flat::slice_spef [file join $::flat::slice_dir parasitics [::flat::param SLICE_SPEF $::flat::corner.spef]]
::flat::need $::flat::sdc "constraints"
::flat::need $::flat::top_v "top netlist"
::flat::need $::flat::slice_v "slice netlist"
::flat::need $::flat::top_spef "top $::flat::corner parasitics"
::flat::need $::flat::slice_spef "slice $::flat::corner parasitics"

# The libraries of the sign-off's timing: the kit's three threshold flavours at the corner, the memories, the PLL.
# Where the sign-off rewrote a library (it keeps the rewrite under OUT/liberty/ at the original's path), its copy is read.
set ::flat::lib_dir [file join $::flat::platform lib NLDM]
set ::flat::libs {}
set ::flat::rewritten 0
foreach ::flat::vt {RVT LVT SLVT} {
    foreach ::flat::file [list asap7sc7p5t_AO_${::flat::vt}_${::flat::corner}_nldm_211120.lib.gz \
                              asap7sc7p5t_INVBUF_${::flat::vt}_${::flat::corner}_nldm_220122.lib.gz \
                              asap7sc7p5t_OA_${::flat::vt}_${::flat::corner}_nldm_211120.lib.gz \
                              asap7sc7p5t_SEQ_${::flat::vt}_${::flat::corner}_nldm_220123.lib \
                              asap7sc7p5t_SIMPLE_${::flat::vt}_${::flat::corner}_nldm_211120.lib.gz] {
        set ::flat::path [file join $::flat::lib_dir $::flat::file]
        foreach ::flat::dir [list $::flat::slice_dir $::flat::top_dir] {
            set ::flat::copy $::flat::dir/liberty[file normalize $::flat::path]
            if {[file exists $::flat::copy]} { set ::flat::path $::flat::copy; incr ::flat::rewritten; break }
        }
        lappend ::flat::libs [::flat::need $::flat::path "library"]
    }
}
if {!$::flat::rewritten} {
    ::flat::note "no library rewritten by the sign-off under SLICE_DIR or TOP_DIR/liberty: the kit's own files are read"
}
set ::flat::macro_libs {}
foreach ::flat::macro {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
    lappend ::flat::macro_libs [::flat::need [file join $::flat::lib_dir $::flat::macro.lib] "macro library"]
}
lappend ::flat::macro_libs [::flat::need [file join $::flat::root views pcr_pll_[string tolower $::flat::corner].lib] "PLL library"]

puts "flat: mode $::flat::mode, corner $::flat::corner ($::flat::role), judged: $::flat::checks"
puts "flat: top $::flat::top_v"
puts "flat:     $::flat::top_spef"
puts "flat: slice $::flat::slice_v"
puts "flat:     $::flat::slice_spef on $::flat::slices"
puts "flat: constraints $::flat::sdc"
puts "flat: reports in $::flat::out"
sta::set_thread_count $::flat::threads

# libraries, netlists, link

if {[info commands suppress_message] ne ""} { suppress_message STA 1212 } else { suppress_msg 1212 }
foreach ::flat::lib [concat $::flat::libs $::flat::macro_libs] {
    if {[catch { read_liberty $::flat::lib } message]} { ::flat::abort "cannot read $::flat::lib: $message" }
}
::flat::say "libraries read: [llength $::flat::libs] standard, [llength $::flat::macro_libs] macro ($::flat::rewritten rewritten by the sign-off)"

foreach ::flat::netlist [list $::flat::slice_v $::flat::top_v] {
    if {[catch { read_verilog $::flat::netlist } message]} { ::flat::abort "cannot read $::flat::netlist: $message" }
}
if {[catch { link_design $::flat::top } message] || $message == 0} {
    ::flat::abort "link of $::flat::top failed: $message"
}
# Every slice copy must be a linked netlist of the slice, and every leaf must have a Liberty cell.
foreach ::flat::name $::flat::slices {
    set ::flat::inst [sta::find_instance $::flat::name]
    if {$::flat::inst eq "NULL" || $::flat::inst eq ""} { ::flat::abort "link: no instance $::flat::name in $::flat::top" }
    if {[[$::flat::inst cell] name] ne $::flat::slice_module} {
        ::flat::abort "link: $::flat::name is a [[$::flat::inst cell] name], not a $::flat::slice_module"
    }
    if {[$::flat::inst is_leaf]} { ::flat::abort "link: $::flat::name is a leaf (a Liberty cell or a black box), not the slice's netlist" }
}
set ::flat::leaves 0
set ::flat::unbound {}
foreach ::flat::name $::flat::slices { set ::flat::count($::flat::name) 0 }
foreach ::flat::inst [sta::network_leaf_instances] {
    incr ::flat::leaves
    if {[$::flat::inst liberty_cell] eq "NULL"} { lappend ::flat::unbound [get_full_name $::flat::inst] }
    set ::flat::name [lindex [split [get_full_name $::flat::inst] /] 0]
    if {[info exists ::flat::count($::flat::name)]} { incr ::flat::count($::flat::name) }
}
if {[llength $::flat::unbound]} {
    ::flat::abort "link: [llength $::flat::unbound] instances have no Liberty cell, e.g. [lrange $::flat::unbound 0 4]"
}
foreach ::flat::name $::flat::slices {
    if {!$::flat::count($::flat::name)} { ::flat::abort "link: $::flat::name holds no cell" }
}
::flat::say "linked $::flat::top: $::flat::leaves leaf instances; in the slices [join [lmap n $::flat::slices { list $n $::flat::count($n) }] {, }]"

# A net with two drivers is a netlist that does not match its layout (an 'assign' of an output port merges the port's
# net with an inner net that has the port's name). Checked on the nets of the top's ports and of the slices' pins.
proc ::flat::connected {net} {
    set pins {}
    set iterator [$net connected_pin_iterator]
    while {[$iterator has_next]} {
        set pin [$iterator next]
        if {![$pin is_hierarchical]} { lappend pins $pin }
    }
    $iterator finish
    return $pins
}
# A top port's pin has its net through its term.
proc ::flat::net_of {pin} {
    set net [$pin net]
    if {($net eq "NULL" || $net eq "") && [$pin term] ni {NULL {}}} { set net [[$pin term] net] }
    return $net
}
proc ::flat::find_pin {name} {
    set pin [sta::find_pin $name]
    if {$pin in {NULL {}}} { set pin [[sta::top_instance] find_pin $name] }
    return $pin
}
proc ::flat::drivers {net} { lmap pin [connected $net] { if {![$pin is_driver]} continue; get_full_name $pin } }
proc ::flat::pins_of {instance} {
    set pins {}
    set iterator [$instance pin_iterator]
    while {[$iterator has_next]} { lappend pins [$iterator next] }
    $iterator finish
    return $pins
}
set ::flat::checked {}
set ::flat::merged {}
foreach ::flat::pin [concat [::flat::pins_of [sta::top_instance]] \
                            [join [lmap n $::flat::slices { ::flat::pins_of [sta::find_instance $n] }]]] {
    set ::flat::net [::flat::net_of $::flat::pin]
    if {$::flat::net in {NULL {}}} continue
    set ::flat::name [get_full_name $::flat::net]
    if {[dict exists $::flat::checked $::flat::name]} continue
    dict set ::flat::checked $::flat::name 1
    set ::flat::found [::flat::drivers $::flat::net]
    if {[llength $::flat::found] > 1} { lappend ::flat::merged "$::flat::name ([join $::flat::found {, }])" }
}
if {[llength $::flat::merged]} {
    ::flat::write netlist_defects.rpt "Nets with more than one driver:\n[join $::flat::merged \n]\n"
    ::flat::fail "netlist: [llength $::flat::merged] boundary nets have more than one driver: [join $::flat::merged {; }]"
}

# parasitics: the top's own, then each slice copy's under its instance

proc ::flat::read_parasitics {} {
    foreach {file path} [concat [list $::flat::top_spef ""] [join [lmap n $::flat::slices { list $::flat::slice_spef $n }]]] {
        set divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
        if {$divider ne ""} { sta::set_path_divider $divider }
        set arguments [expr {$path eq "" ? {} : [list -path $path]}]
        if {[catch { read_spef {*}$arguments $file } message] || $message == 0} {
            ::flat::abort "cannot read [expr {$path eq "" ? "the top's" : $path}] parasitics $file: $message"
        }
        sta::set_path_divider /
    }
}
::flat::read_parasitics
::flat::say "parasitics read"

# constraints, as the sign-off reads them: from the project's root, with its variables, after the tree

set ::clock_tree_built 1
foreach {::flat::name ::flat::value} [list SIGNOFF_CORNER $::flat::corner SIGNOFF_ROLE $::flat::role SIGNOFF_MODE $::flat::mode] {
    set ::$::flat::name $::flat::value
    set ::env($::flat::name) $::flat::value
}
if {$::flat::scale != 1} {
    # A tightened (or loosened) clock: every period and waveform the SDC creates is scaled.
    rename ::create_clock ::flat::real_create_clock
    proc ::create_clock {args} {
        set at [lsearch -exact $args -period]
        if {$at >= 0} { lset args $at+1 [expr {[lindex $args $at+1] * $::flat::scale}] }
        set at [lsearch -exact $args -waveform]
        if {$at >= 0} { lset args $at+1 [lmap edge [lindex $args $at+1] { expr {$edge * $::flat::scale} }] }
        uplevel 1 [list ::flat::real_create_clock {*}$args]
    }
    ::flat::note "every clock period is scaled by $::flat::scale (FLAT_PERIOD_SCALE)"
}
if {[catch { uplevel #0 [list source $::flat::sdc] } message]} {
    ::flat::abort "constraints [file tail $::flat::sdc]: $message"
}
cd $::flat::root
foreach ::flat::clock [all_clocks] { if {![$::flat::clock is_virtual]} { set_propagated_clock $::flat::clock } }
set_operating_conditions -analysis_type on_chip_variation
set_timing_derate -early -cell_delay -net_delay [expr {1 - $::flat::ocv}]
set_timing_derate -late -cell_delay -net_delay [expr {1 + $::flat::ocv}]
# The memories have only a typical view: twice the derate, as the slice's own constraints give them at sign-off.
foreach ::flat::macro $::flat::typical_only {
    set_timing_derate -early -cell_delay [expr {1 - $::flat::typical_ocv}] [get_lib_cells */$::flat::macro]
    set_timing_derate -late -cell_delay [expr {1 + $::flat::typical_ocv}] [get_lib_cells */$::flat::macro]
}
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
# As in the sign-off: once the constraints have asked for arrivals, a later load reaches the nets only through a fresh
# read of the parasitics.
::flat::read_parasitics
::flat::say "constraints read, parasitics read again"

set ::flat::clock_text [::flat::capture { report_clock_properties }]
::flat::write clocks.rpt "$::flat::clock_text\n"

# annotation: every loaded net's driver must have its parasitics (a driver with no load has none to have)

proc ::flat::loaded {pin_name} {
    set pin [find_pin $pin_name]
    if {$pin in {NULL {}}} { return 1 }
    set net [net_of $pin]
    if {$net in {NULL {}}} { return 0 }
    foreach other [connected $net] { if {$other ne $pin && [$other is_load]} { return 1 } }
    return 0
}
set ::flat::annotation [::flat::capture { report_parasitic_annotation -report_unannotated }]
::flat::write annotation.rpt $::flat::annotation
if {[regexp -all {Found \d+} $::flat::annotation] != 2} { ::flat::abort "cannot read report_parasitic_annotation" }
regexp {Found (\d+) unannotated drivers} $::flat::annotation -> ::flat::unannotated
regexp {Found (\d+) partially unannotated drivers} $::flat::annotation -> ::flat::partial
set ::flat::bare {}
set ::flat::partly {}
set ::flat::section ""
foreach ::flat::line [split $::flat::annotation \n] {
    if {[string match "Found * partially*" $::flat::line]} { set ::flat::section partial; continue }
    if {[string match "Found *" $::flat::line]} { set ::flat::section bare; continue }
    if {![regexp {^ (\S.*)$} $::flat::line -> ::flat::pin]} continue
    set ::flat::pin [string trim $::flat::pin]
    if {$::flat::section eq "bare" && [::flat::loaded $::flat::pin]} { lappend ::flat::bare $::flat::pin }
    if {$::flat::section eq "partial" && [regexp {^ \S} $::flat::line]} { lappend ::flat::partly $::flat::pin }
}
set ::flat::dangling [expr {$::flat::unannotated - [llength $::flat::bare]}]
::flat::say "annotation: $::flat::unannotated drivers without parasitics ($::flat::dangling with no load), $::flat::partial partly annotated"
if {[llength $::flat::bare]} {
    ::flat::fail "parasitics: [llength $::flat::bare] loaded drivers are not annotated, e.g. [lrange $::flat::bare 0 4] (annotation.rpt)"
}
if {$::flat::partial > 0} {
    ::flat::fail "parasitics: $::flat::partial drivers are partly annotated, e.g. [lrange $::flat::partly 0 4] (annotation.rpt)"
}

# checks of the constraints: unconstrained and unclocked endpoints, loops

set ::flat::setup_text [::flat::capture { check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks }]
::flat::write check_setup.rpt $::flat::setup_text
proc ::flat::counted {text pattern} {
    if {[regexp "There (?:are|is) (\\d+) $pattern" $text -> count]} { return $count }
    return 0
}
set ::flat::unconstrained [::flat::counted $::flat::setup_text "unconstrained endpoint"]
set ::flat::unclocked [::flat::counted $::flat::setup_text "unclocked register"]
set ::flat::loops [::flat::counted $::flat::setup_text "combinational loop"]
::flat::say "check_setup: $::flat::unconstrained unconstrained endpoints, $::flat::unclocked unclocked register pins, $::flat::loops combinational loops"
if {$::flat::loops > 0} { ::flat::note "the timer cuts $::flat::loops combinational loops (check_setup.rpt)" }

# slack by class: where a path starts and ends (a slice copy or the top), and whether it crosses a slice's boundary

proc ::flat::domain {pin_name} {
    foreach name $::flat::slices { if {[string first $name/ $pin_name] == 0} { return $name } }
    return top
}
proc ::flat::ends {side args} {
    sta::find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 -sort_by_slack {*}$args
}
# The slices' own pins (hierarchical): a path through one of them crosses a boundary.
set ::flat::boundary [get_pins [lmap n $::flat::slices { string cat $n /* }]]

set_cmd_units -time ps -capacitance fF -resistance kohm
sta::set_report_path_format full_clock_expanded
sta::set_report_path_digits 2
# input pins, hierarchical pins, nets, capacitance, slew, fanout, variation, source attributes
if {[catch { sta::set_report_path_fields 0 1 0 1 1 1 0 0 }]} { catch { sta::set_report_path_fields 0 1 0 1 1 1 0 } }
set ::flat::classes {all slice_to_top top_to_slice slice_to_slice top_via_slice inside_slice inside_top}
set ::flat::labels {all "all paths" slice_to_top "slice to top" top_to_slice "top to slice" slice_to_slice "slice to slice"
                    top_via_slice "top through a slice" inside_slice "inside a slice" inside_top "inside the top"}

# Each endpoint counts in the class of its worst path: by the levels it starts and ends on, and, when both are the same,
# by whether its data path leaves that level. A better path of another class to the same endpoint is not counted.
# A search's path ends live until the next search, so the paths are reported before the next begins; the search comes
# sorted by slack, so the first ends of a class are its worst.
proc ::flat::classify {check} {
    upvar #0 ::flat::worst worst ::flat::count count
    set side [dict get {setup max hold min} $check]
    set listed {}
    foreach class $::flat::classes { set count($check,$class) 0; set worst($check,$class) ""; dict set listed $class {} }
    foreach end [ends $side] {
        set to [get_full_name [$end pin]]
        set from [get_full_name [get_property $end startpoint]]
        set a [domain $from]
        set b [domain $to]
        if {$a ne $b} {
            set class [expr {$a eq "top" ? "top_to_slice" : $b eq "top" ? "slice_to_top" : "slice_to_slice"}]
        } else {
            set left 0
            foreach pin [[$end path] pins] {
                set name [get_full_name $pin]
                if {$name eq $from} break
                if {[domain $name] ne $a} { set left 1; break }
            }
            set class [expr {$a eq "top" ? ($left ? "top_via_slice" : "inside_top") : ($left ? "slice_to_slice" : "inside_slice")}]
        }
        if {!$count($check,all)} { set ::flat::first($check) $to }
        tally $check all $end listed
        tally $check $class $end listed
    }
    write $check.rpt [report $check [lrange $::flat::classes 1 end] $listed]
}
proc ::flat::tally {check class end listed_name} {
    upvar #0 ::flat::worst worst ::flat::count count
    upvar 1 $listed_name listed
    if {!$count($check,$class)} { set worst($check,$class) [$end slack] }
    incr count($check,$class)
    if {[llength [dict get $listed $class]] < $::flat::paths} { dict lappend listed $class $end }
}
proc ::flat::report {check classes listed} {
    set text ""
    foreach class $classes {
        set ends [dict get $listed $class]
        append text "\n==== $check, [dict get $::flat::labels $class]: $::flat::count($check,$class) endpoints,\
            worst [llength $ends] listed\n"
        if {[llength $ends]} { append text [capture { sta::report_path_ends $ends }] }
    }
    return $text
}

foreach ::flat::check {setup hold} {
    ::flat::say "$::flat::check: searching the worst path of every endpoint"
    ::flat::classify $::flat::check
    ::flat::say "$::flat::check: $::flat::count($::flat::check,all) endpoints timed"
}

# clock insertion at the registers of each level, and its spread over both levels
set ::flat::latency [list [join {mode corner clock level registers min_ps max_ps mean_ps} \t]]
set ::flat::latency_lines {}
foreach ::flat::clock [all_clocks] {
    set ::flat::groups [dict create]
    foreach ::flat::pin [all_registers -clock $::flat::clock -clock_pins] {
        set ::flat::arrival [get_property $::flat::pin arrival_max_rise]
        if {![string is double -strict $::flat::arrival] || abs($::flat::arrival) > 1e20} {
            continue
        }
        set ::flat::level [lindex [split [get_full_name $::flat::pin] /] 0]
        if {$::flat::level ni $::flat::slices} {
            set ::flat::level top
        }
        dict lappend ::flat::groups $::flat::level $::flat::arrival
        dict lappend ::flat::groups all $::flat::arrival
    }
    dict for {::flat::level ::flat::values} $::flat::groups {
        set ::flat::sorted [lsort -real $::flat::values]
        set ::flat::low [lindex $::flat::sorted 0]
        set ::flat::high [lindex $::flat::sorted end]
        set ::flat::mean [expr {[tcl::mathop::+ {*}$::flat::values] / [llength $::flat::values]}]
        lappend ::flat::latency [join [list $::flat::mode $::flat::corner [get_name $::flat::clock] $::flat::level \
            [llength $::flat::values] [format %.1f $::flat::low] [format %.1f $::flat::high] [format %.1f $::flat::mean]] \t]
        if {$::flat::level in {top all}} {
            lappend ::flat::latency_lines [format "clock %s, %s: %d registers, insertion %.1f to %.1f ps, mean %.1f, spread %.1f" \
                [get_name $::flat::clock] $::flat::level [llength $::flat::values] $::flat::low $::flat::high $::flat::mean \
                [expr {$::flat::high - $::flat::low}]]
        }
    }
}
::flat::write latency.tsv "[join $::flat::latency \n]\n"

# verdict and summary

set ::flat::table {}
set ::flat::tsv [list [join {mode corner check class slack_ps endpoints judged} \t]]
foreach ::flat::check {setup hold} {
    set ::flat::judged [expr {$::flat::check in $::flat::checks}]
    foreach ::flat::class $::flat::classes {
        set ::flat::slack $::flat::worst($::flat::check,$::flat::class)
        set ::flat::shown [expr {$::flat::slack eq "" ? "-" : [::flat::ps $::flat::slack]}]
        set ::flat::n $::flat::count($::flat::check,$::flat::class)
        lappend ::flat::tsv [join [list $::flat::mode $::flat::corner $::flat::check $::flat::class $::flat::shown $::flat::n $::flat::judged] \t]
        lappend ::flat::table [list $::flat::check [dict get $::flat::labels $::flat::class] $::flat::shown $::flat::n \
            [expr {!$::flat::judged ? "not judged" : $::flat::slack eq "" ? "" : $::flat::slack < 0 ? "VIOLATED" : "met"}]]
    }
    set ::flat::slack $::flat::worst($::flat::check,all)
    if {$::flat::judged && $::flat::slack ne "" && $::flat::slack < 0} {
        ::flat::fail "$::flat::check slack [::flat::ps $::flat::slack] ps in $::flat::mode at $::flat::corner,\
            at $::flat::first($::flat::check)"
    }
}
lappend ::flat::tsv [join [list $::flat::mode $::flat::corner - unconstrained_endpoints - $::flat::unconstrained 0] \t]
lappend ::flat::tsv [join [list $::flat::mode $::flat::corner - unclocked_register_pins - $::flat::unclocked 0] \t]
::flat::write results.tsv "[join $::flat::tsv \n]\n"

set ::flat::summary "\nFlat timing, $::flat::mode at $::flat::corner (slack in ps; judged: $::flat::checks)\n"
append ::flat::summary [format "%-6s %-20s %10s %9s  %s\n" check class slack endpoints verdict]
foreach ::flat::row $::flat::table { append ::flat::summary [format "%-6s %-20s %10s %9s  %s\n" {*}$::flat::row] }
append ::flat::summary "unconstrained endpoints: $::flat::unconstrained; unclocked register pins: $::flat::unclocked\n"
foreach ::flat::line $::flat::latency_lines { append ::flat::summary "$::flat::line\n" }
foreach ::flat::line $::flat::notes { append ::flat::summary "note: $::flat::line\n" }
append ::flat::summary "run time [::flat::elapsed]; reports in $::flat::out\n"
if {[llength $::flat::failures]} {
    foreach ::flat::line [lrange $::flat::failures 1 end] { append ::flat::summary "also failed: $::flat::line\n" }
    append ::flat::summary "FAIL [lindex $::flat::failures 0]\n"
} else {
    append ::flat::summary "PASS flat timing, $::flat::mode at $::flat::corner\n"
}
::flat::write summary.txt $::flat::summary
::flat::write verdict.txt "[lindex [split [string trim $::flat::summary] \n] end]\n"
puts $::flat::summary
flush stdout
} ::flat::error ::flat::options]} {
    puts [dict get $::flat::options -errorinfo]
    ::flat::abort "internal error: $::flat::error"
}
exit [expr {[llength $::flat::failures] > 0}]
