proc param {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default ne ""} { return $default }
    puts "FAIL $name is not set"
    exit 1
}
proc need {path} {
    if {![file readable $path] || [file size $path] == 0} {
        puts "FAIL missing or empty $path"
        exit 1
    }
    return $path
}
proc pin_clocks {pin} { lmap clock [get_property [get_pins $pin] clocks] { get_name $clock } }
proc by_slack {a b} {
    set a [lindex $a 3]
    set b [lindex $b 3]
    if {$a eq "-" || $b eq "-"} { return [expr {($b eq "-") - ($a eq "-")}] }
    return [expr {$a < $b ? -1 : $a > $b}]
}
proc read_file {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}
proc ps {value} { format %.1f [expr {$value * 1e12}] }

set mode [param CHIP_MODE]
set corner [string toupper [param CHIP_CORNER]]
set check [param CHIP_CHECK]
set handoff [param CHIP_HANDOFF]
set out [param CHIP_OUT]
set netlist [param CHIP_NETLIST tests/chip/pcr_chip.v]
set sdc [param CHIP_SDC tests/chip/pcr_chip_$mode.sdc]
if {$mode ni {func shift} || $corner ni {SS TT FF} || $check ni {setup hold}} {
    puts "FAIL mode $mode, corner $corner, check $check: func or shift, SS, TT or FF, setup or hold"
    exit 1
}
set session "$mode $corner $check"
file mkdir $out

# libraries and netlist
suppress_msg 1212
sta::set_thread_count 1
set lib_dir [param PLATFORM_DIR]/lib/NLDM
foreach name [list asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz asap7sc7p5t_SIMPLE_RVT_${corner}_nldm_211120.lib.gz \
                  asap7sc7p5t_AO_RVT_${corner}_nldm_211120.lib.gz asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib] {
    read_liberty [need $lib_dir/$name]
}
set model_name [expr {$mode eq "func" ? "pcr_top" : "pcr_top_shift"}]_[string tolower $corner]
read_liberty [need $handoff/$model_name.lib]
read_verilog [need $netlist]
if {[catch {link_design pcr_chip} message] || ![llength [get_cells -quiet u_top]]} {
    puts "FAIL link of the chip with $model_name: $message"
    exit 1
}
read_sdc [need $sdc]
set failures {}

# clocks and arrivals are read as properties below, which the timer computes only on a search
report_worst_slack -max > /dev/null

# every flop of the neighbours must reach a pin of the model, and every pin of the model but the pll's a net
set model_only {pll_clk_core pll_clk_axi}
foreach cell [get_cells {launch_* capture_*}] {
    set name [get_full_name $cell]
    set pin [expr {[string match launch_* $name] ? "$name/QN" : "$name/D"}]
    set reached [lsearch -all -inline -glob [lmap load [get_pins -of_objects [get_nets -of_objects [get_pins $pin]]] { get_full_name $load }] u_top/*]
    if {![llength $reached]} { lappend failures "$pin reaches no pin of the model" }
}
foreach pin [get_pins u_top/*] {
    set port [get_name $pin]
    if {$port in $model_only} { continue }
    if {![llength [get_nets -quiet -of_objects $pin]]} { lappend failures "u_top/$port is on no net of the chip" }
}

# arcs of the model, one row an arc whatever its early and late groups
set arcs {}
foreach edge [join [get_timing_edges -of_objects [get_cells u_top]]] {
    set from [get_full_name [get_property $edge from_pin]]
    set to [get_full_name [get_property $edge to_pin]]
    dict lappend arcs [list $from $to [$edge role]] $edge
}
set roles {}
dict for {key edges} $arcs { dict incr roles [lindex $key 2] }

# forwarded clocks: the related pin's clock must come out at the port and clock every flop on it
set forwarded 0
dict for {key edges} $arcs {
    lassign $key from to role
    if {$role ne "combinational"} { continue }
    set clocks [pin_clocks $from]
    set reached [pin_clocks $to]
    set missing [lmap clock $clocks { if {$clock in $reached} continue; set clock }]
    if {![llength $clocks] || [llength $missing]} {
        lappend failures "$from carries {$clocks} but $to carries {$reached}"
    }
    incr forwarded
}
foreach port {clk_core_out clk_axi_out} {
    if {![dict size [dict filter $arcs key [list * u_top/$port combinational]]]} { lappend failures "$port has no forwarded clock arc" }
}
set unclocked {}
foreach cell [get_cells {launch_* capture_*}] {
    if {![llength [pin_clocks [get_full_name $cell]/CLK]]} { lappend unclocked [get_full_name $cell] }
}
if {[llength $unclocked]} {
    lappend failures "[llength $unclocked] flops of the neighbours unclocked, e.g. [lindex $unclocked 0]"
}

# the chip's derate must reach the clock-to-output and forwarded clock arcs
set derated 0
foreach {edge_side derate} {max 1.05 min 0.95} {
    dict for {key edges} $arcs {
        lassign $key from to role
        if {$role ni {combinational {Reg Clk to Q}}} { continue }
        foreach transition {rise fall} {
            set delays [lmap edge $edges { get_property $edge delay_${edge_side}_$transition }]
            set delay [tcl::mathfunc::$edge_side {*}$delays]
            set launch [expr {$role eq "combinational" ? $transition : "rise"}]
            set arrival [expr {[get_property [get_pins $to] arrival_${edge_side}_$transition] - [get_property [get_pins $from] arrival_${edge_side}_$launch]}]
            if {$delay <= 0 || abs($arrival / $delay - $derate) > 0.001} {
                lappend failures [format "%s %s %s arrival %.1f ps for an arc of %.1f ps, not derated by %s" $to $edge_side $transition $arrival $delay $derate]
            }
        }
        if {$edge_side eq "max"} { incr derated }
    }
}

# ports left without an arc of this check (Fansipan-PCR integration, section Timing with the model): the resets have
# no hold in either mode, and scan_mode holds them inactive in shift mode
set unchecked {}
if {$check eq "hold"} { lappend unchecked core_rst_n axi_rst_n ref_rst_n }
if {$mode eq "shift"} { lappend unchecked core_rst_n axi_rst_n ref_rst_n }
set held {ref_clk scan_clk scan_en scan_mode}

# every data port needs an arc of the check: inputs a setup or hold arc, outputs a clock-to-output arc
set data_roles [dict create input $check output {Reg Clk to Q}]
set ports_with_arc {}
dict for {key edges} $arcs {
    lassign $key from to role
    if {$role in [dict values $data_roles]} { dict set ports_with_arc [string range $to 6 end] 1 }
}
set ports 0
foreach pin [get_pins u_top/*] {
    set port [get_name $pin]
    set direction [get_property $pin direction]
    if {$port in $model_only || $port in $held || $port in {clk_core_out clk_axi_out}} { continue }
    incr ports
    if {![dict exists $ports_with_arc $port] && $port ni $unchecked} {
        lappend failures "$port has no [dict get $data_roles $direction] arc"
    }
}

# worst slack of every arc of the check, on the clock of its related pin
set delay_type [expr {$check eq "setup" ? "max" : "min"}]
set rows {}
set timed 0
dict for {key edges} $arcs {
    lassign $key from to role
    if {$role ni [list $check {Reg Clk to Q}]} { continue }
    set clocks [pin_clocks $from]
    set slack -
    if {[llength $clocks]} {
        # a clock given as -from does not select paths that start at the model, so the launch clock is read off each end
        if {$role eq "Reg Clk to Q"} {
            set ends [find_timing_paths -through [get_pins $to] -path_delay $delay_type -group_path_count 20 \
                          -endpoint_path_count 20 -sort_by_slack]
            set side startpoint_clock
        } else {
            set ends [find_timing_paths -to [get_pins $to] -path_delay $delay_type -group_path_count 20 \
                          -endpoint_path_count 20 -sort_by_slack]
            set side endpoint_clock
        }
        foreach end $ends {
            if {[get_name [get_property $end $side]] in $clocks} {
                set slack [ps [$end slack]]
                break
            }
        }
    }
    set arc [expr {$role eq "Reg Clk to Q" ? "clock-to-output" : $role}]
    set port [string range $to 6 end]
    if {$slack eq "-"} {
        lappend failures "$port $arc arc from [string range $from 6 end] untimed[expr {[llength $clocks] ? {} : {, no clock at its related pin}}]"
    } else {
        incr timed
        if {$slack < 0} { lappend failures "$port $arc slack $slack ps" }
    }
    lappend rows [list $port $arc [join $clocks ,] $slack]
}

# pulse width and period of every clock pin; the timer leaves some arcs of the model unchecked, which are listed
set pulse_worst {}
set checked {}
foreach {role option} {width -min_pulse_width period -min_period} {
    report_check_types $option -verbose -max_count 100000 > $out/$role.rpt
    set report [read_file $out/$role.rpt]
    dict set checked $role [lmap {match pin} [regexp -all -inline {Pin: (\S+)} $report] { set pin }]
    foreach {match slack} [regexp -all -inline {(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $report] {
        if {$pulse_worst eq "" || $slack < $pulse_worst} { set pulse_worst $slack }
    }
}
if {$pulse_worst eq ""} {
    lappend failures "no pulse width or period check made"
} elseif {$pulse_worst < 0} {
    lappend failures "pulse width or period slack $pulse_worst ps"
}
set not_checked {}
dict for {key edges} $arcs {
    lassign $key from to role
    if {$role in {period width} && $from ni [dict get $checked $role]} { lappend not_checked "[string range $from 6 end] $role" }
}

# the timer's own view of what is left unconstrained or unclocked
check_setup -verbose > $out/check_setup.rpt
set setup_report [read_file $out/check_setup.rpt]
if {[string trim $setup_report] ne ""} { lappend failures "check_setup: [lindex [split [string trim $setup_report] \n] 0]" }

# reports
set channel [open $out/arcs.tsv w]
puts $channel "port\tarc\tclock\tslack_ps"
foreach row [lsort -command by_slack $rows] { puts $channel [join $row \t] }
close $channel
report_clock_latency -include_internal_latency > $out/latency.rpt
report_checks -path_delay $delay_type -group_path_count 5 -format full_clock_expanded > $out/paths.rpt
set channel [open $out/failures.txt w]
puts -nonewline $channel [join [lmap failure $failures { string cat $failure \n }] {}]
close $channel

set worst {}
foreach row $rows {
    if {[lindex $row 3] ne "-" && ($worst eq "" || [lindex $row 3] < [lindex $worst 3])} { set worst $row }
}
puts "arcs of the model: [join [lmap {role count} $roles { string cat "$count $role" }] {, }]"
puts "not checked by the timer: [expr {[llength $not_checked] ? [join $not_checked {, }] : {none}}]"
set summary "$timed of [llength $rows] arcs of $ports ports timed"
if {$worst ne ""} { append summary ", worst [lindex $worst 3] ps ([lindex $worst 0] [lindex $worst 1])" }
append summary "; $forwarded forwarded clock arcs, $derated arcs derated"
if {$pulse_worst ne ""} { append summary ", pulse width and period worst $pulse_worst ps" }
if {[llength $not_checked]} { append summary ", [llength $not_checked] width and period arcs not checked by the timer" }
if {[llength $failures]} {
    set shown [lrange $failures 0 7]
    if {[llength $failures] > 8} { lappend shown "[expr {[llength $failures] - 8}] more in $out/failures.txt" }
    puts "FAIL $session: $summary; [llength $failures] failures: [join $shown {; }]"
    exit 1
}
puts "PASS $session: $summary"
exit 0
