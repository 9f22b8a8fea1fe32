# the top's timing model of one mode against its routed layout: the same port constraints on both, worst setup and
# hold slack at every port
# run once with MODEL_SIDE=layout, then with MODEL_SIDE=model, which compares with the first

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

set side [param MODEL_SIDE]
set mode [param MODEL_MODE func]
set corner [string toupper [param MODEL_CORNER]]
set out [param MODEL_OUT]
set tolerance [param MODEL_TOLERANCE_PS 10]
set top_dir [param TOP_DIR]
file mkdir $out

# libraries and netlist
suppress_msg 1212
if {$side eq "layout"} {
    set lib_dir [param PLATFORM_DIR]/lib/NLDM
    foreach vt {RVT LVT SLVT} {
        foreach name [list asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                          asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
                          asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
            # sign-off times with its own rewrite of a library where it made one
            set path $lib_dir/$name
            if {[file exists $top_dir/liberty$path]} { set path $top_dir/liberty$path }
            read_liberty [need $path]
        }
    }
    foreach name {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} { read_liberty [need $lib_dir/$name.lib] }
    read_liberty [need [param PLL_LIB]]
    read_liberty [need [param SLICE_LIB]]
    read_verilog [need $top_dir/layout/final.v]
    link_design pcr_top
    set spef [need $top_dir/parasitics/$corner.spef]
    sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
    read_spef $spef
    sta::set_path_divider /
    set core_source u_clocking/u_pll/clk_core
    set axi_source u_clocking/u_pll/clk_axi
} elseif {$side eq "model"} {
    read_liberty [need [param MODEL_LIB]]

    # a wrapper with the top's ports, from the netlist's declarations; the model's pll pins stay open, as they would
    # on the chip
    set channel [open [need $top_dir/layout/final.v]]
    set declarations {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
            lappend declarations [list $direction [string trim $range] $name]
        } elseif {[llength $declarations] && [regexp {^\s*(wire|\w+\s+\S+\s*\()} $line]} {
            break
        }
    }
    close $channel
    set wrapper $out/wrapper.v
    set channel [open $wrapper w]
    puts $channel "module pcr_top_wrapper ([join [lmap d $declarations { lindex $d 2 }] {, }]);"
    foreach d $declarations { puts $channel "  [lindex $d 0] [lindex $d 1] [lindex $d 2];" }
    puts $channel "  pcr_top u_top ([join [lmap d $declarations { format {.%s(%s)} [lindex $d 2] [lindex $d 2] }] {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design pcr_top_wrapper
    set core_source u_top/pll_clk_core
    set axi_source u_top/pll_clk_axi
} else {
    puts "FAIL MODEL_SIDE is $side: layout or model"
    exit 1
}

# clocks and mode, as each mode's constraints give them
if {$mode eq "func"} {
    foreach source [list $core_source $axi_source] {
        if {![llength [get_pins -quiet $source]]} {
            puts "FAIL no pin $source on the $side side"
            exit 1
        }
    }
    create_clock -name clk_core -period 1111 [get_pins $core_source]
    create_clock -name clk_axi -period 2222 -waveform {0 1111} [get_pins $axi_source]
    create_clock -name ref_clk -period 10000 [get_ports ref_clk]
    set_case_analysis 0 [get_ports {scan_mode scan_en scan_clk}]
} elseif {$mode eq "shift"} {
    create_clock -name scan_clk -period 10000 [get_ports scan_clk]
    set_case_analysis 1 [get_ports {scan_mode scan_en}]
    set_case_analysis 0 [get_ports ref_clk]
} else {
    puts "FAIL MODEL_MODE is $mode: func or shift"
    exit 1
}
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_load 4 [all_outputs]

# the model's checks already hold the block's variation and its delays do not, so both sides take the same derates,
# as a chip would give them
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
if {$side eq "layout"} {
    foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
        set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
        set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
    }
}

# port groups: name, direction, functional clock, outside budget in ps
set core_chain {}
for {set bit 0} {$bit < 19} {incr bit} { lappend core_chain "scan_in\[$bit\]" }
set groups [list \
    ingress_in in clk_core 500 {ingress_valid ingress_data[*]} \
    ingress_out out clk_core 500 {ingress_ready} \
    egress_in in clk_core 720 {egress_ready} \
    egress_out out clk_core 720 {egress_valid egress_data[*]} \
    axi_in in clk_axi 890 {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready} \
    axi_out out clk_axi 890 {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]} \
    scan_core_in in clk_core 500 $core_chain \
    scan_ref_in in ref_clk 500 {scan_in[19]} \
    scan_out out clk_core 500 {scan_out[*]} \
    core_reset in clk_core 0 {core_rst_n} \
    axi_reset in clk_axi 0 {axi_rst_n} \
    ref_reset in ref_clk 0 {ref_rst_n} \
]
foreach {name direction clock outside ports} $groups {
    # shift mode times every group against scan_clk with 4 ns outside
    if {$mode eq "shift"} {
        set clock scan_clk
        set outside 4000
    }
    set objects [get_ports $ports]
    if {$direction eq "in"} {
        set_input_delay -clock $clock -max $outside $objects
        set_input_delay -clock $clock -min 0 $objects
    } else {
        set_output_delay -clock $clock -max $outside $objects
        set_output_delay -clock $clock -min 0 $objects
    }
}
# scan_out[19] ends on the axi flops
if {$mode eq "func"} {
    set_output_delay -clock clk_axi -max 500 [get_ports {scan_out[19]}]
    set_output_delay -clock clk_axi -min 0 [get_ports {scan_out[19]}]
}

# resets
# the synchronizers resolve the release, so removal is not timed from the reset pins, as in the constraints
# in shift mode scan_mode holds every synchronized reset inactive, and no path from them is timed on either side
set_false_path -hold -from [get_ports {core_rst_n axi_rst_n ref_rst_n}]

# forwarded clocks: each edge within 100 ps of its own clock's edge at the source
set forwarded {clk_core_out clk_core 1111 clk_axi_out clk_axi 2222}
if {$mode eq "shift"} { set forwarded {clk_core_out scan_clk 10000 clk_axi_out scan_clk 10000} }
foreach {port clock period} $forwarded {
    set half [expr {$period / 2.0}]
    set_output_delay -clock $clock -rise -max [expr {$period - 100}] [get_ports $port]
    set_output_delay -clock $clock -rise -min 100 [get_ports $port]
    set_output_delay -clock $clock -fall -max [expr {$half - 100}] [get_ports $port]
    set_output_delay -clock $clock -fall -min [expr {100 - $half}] [get_ports $port]
    lappend groups ${port} out $clock 100 $port
}

# every port is compared but the clock inputs and the mode pins, which both sides hold as clocks or constants
set held {ref_clk scan_clk scan_en scan_mode}
set grouped {}
foreach {name direction clock outside ports} $groups {
    foreach port [get_ports $ports] { dict set grouped [get_full_name $port] $name }
}
set ungrouped {}
foreach port [get_ports *] {
    set port_name [get_full_name $port]
    if {![dict exists $grouped $port_name] && $port_name ni $held} { lappend ungrouped $port_name }
}
if {[llength $ungrouped]} {
    puts "FAIL ports in no group on the $side side: [join $ungrouped {, }]"
    exit 1
}

# worst slack of each port and check
proc worst {direction port delay} {
    set where [expr {$direction eq "in" ? "-from" : "-to"}]
    set paths [sta::find_timing_paths $where $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} { return - }
    return [format %.1f [expr {[[lindex $paths 0] slack] * 1e12}]]
}
set rows {}
foreach {name direction clock outside ports} $groups {
    foreach port [get_ports $ports] {
        foreach {check delay} {setup max hold min} {
            lappend rows [list $name [get_full_name $port] $check [worst $direction $port $delay]]
        }
    }
}
set channel [open $out/$side.tsv w]
foreach row $rows { puts $channel [join $row \t] }
close $channel
puts "$side at $corner in $mode: [llength $rows] rows of [dict size $grouped] ports in $out/$side.tsv"
if {$side eq "layout"} { exit 0 }

# comparison with the layout's run
set layout {}
set channel [open [need $out/layout.tsv]]
while {[gets $channel line] >= 0} {
    lassign [split $line \t] name port check slack
    dict set layout $port,$check $slack
}
close $channel
if {[dict size $layout] != [llength $rows]} {
    puts "FAIL the layout's run has [dict size $layout] rows and the model's [llength $rows]"
    exit 1
}

# models written from the flow's extraction give long routes less slack than sign-off's parasitics (about 20 ps on the
# reset pins' routes at SS), so their check lets a port read slower by up to 25 ps; faster must stay within the
# tolerance, because a faster model makes a chip's timing optimistic
set slower_limit [param MODEL_SLOWER_PS $tolerance]

set failures {}
set allowed {}
set largest {}
set extremes {}
set report [format "%-14s %-18s %-6s %10s %10s %10s  %s\n" group port check layout model "model-layout" verdict]
foreach row $rows {
    lassign $row name port check slack
    if {![dict exists $layout $port,$check]} {
        lappend failures "$port $check: not in the layout's run"
        continue
    }
    set reference [dict get $layout $port,$check]
    # in functional mode scan_en holds every scan path off: a scan flop's SI keeps its library checks, but a chain
    # that starts at a flop behind a scan mux leaves its scan input untimed on both sides
    if {$reference eq "-" && $slack eq "-"} {
        set verdict "untimed in both"
        if {$name ni {core_reset axi_reset ref_reset} && !($mode eq "func" && [string match scan_*_in $name])} {
            set verdict "FAIL, untimed in both"
            lappend failures "$port $check: untimed in both"
        }
        append report [format "%-14s %-18s %-6s %10s %10s %10s  %s\n" $name $port $check - - - $verdict]
        continue
    }
    if {$slack eq "-" || $reference eq "-"} {
        lappend failures "$port $check: layout $reference, model $slack"
        append report [format "%-14s %-18s %-6s %10s %10s %10s  %s\n" $name $port $check $reference $slack - "FAIL, timed on one side only"]
        continue
    }
    set difference [expr {$slack - $reference}]
    set floor -$slower_limit
    set verdict ok
    if {$difference > $tolerance || $difference < $floor} {
        set verdict FAIL
        lappend failures [format "%s %s: model %+.1f ps off the layout" $port $check $difference]
    } elseif {$difference < -$tolerance} {
        set verdict "ok, slower model allowed to [expr {-$floor}] ps"
        lappend allowed $port
    }
    if {![dict exists $largest $name] || abs($difference) > abs([lindex [dict get $largest $name] 2])} {
        dict set largest $name [list $port $check $difference]
    }
    foreach {side better} {slower < faster >} {
        if {![dict exists $extremes $side] || [expr "$difference $better [lindex [dict get $extremes $side] 2]"]} {
            dict set extremes $side [list $port $check $difference]
        }
    }
    append report [format "%-14s %-18s %-6s %10.1f %10.1f %+10.1f  %s\n" $name $port $check $reference $slack $difference $verdict]
}
append report "slack in ps at $corner in $mode mode, tolerance $tolerance ps faster and $slower_limit ps slower\n"
append report "largest difference of each group, and the most slower and most faster port\n"
dict for {name entry} [dict merge $largest $extremes] {
    lassign $entry port check difference
    append report [format "  %-14s %-18s %-6s %+6.1f\n" $name $port $check $difference]
}
set ports [llength [lsort -unique [lmap row $rows { lindex $row 1 }]]]
if {[llength $failures]} {
    append report "FAIL [join $failures {; }]\n"
} else {
    set verdict "PASS model within $tolerance ps of the layout at each of $ports ports at $corner in $mode mode"
    if {[llength $allowed]} { append verdict ", [join [lsort -unique $allowed] {, }] slower within their allowance" }
    append report "$verdict\n"
}
set channel [open $out/compare.txt w]
puts -nonewline $channel $report
close $channel
puts -nonewline $report
exit [expr {[llength $failures] > 0}]
