set top $::env(TOP)
set out $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# libraries, standard cells first for the units
foreach lib $::env(STD_LIBS) {
    read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
flow_source $::env(SET_RC)

# flops with a plain Q output have no scan twin, and the scan and clock gate cells are placed by hand
set_dont_use $::env(DONT_USE)

# design
set boxes {}
if {[info exists ::env(BLACKBOXES)]} {
    set boxes $::env(BLACKBOXES)
}
set options [list -top $top -no_translate_off]
foreach box $boxes {
    lappend options -blackbox $box
}
read_rtl {*}$options {*}$::env(RTL_FILES)
set_flatten_separator /

# registers pair by name with the RTL and keep their polarity, so scan swap and equivalence see every flop
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir $::env(SDC_READ_DIR) $::env(SDC)

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 20 > $out/paths.rpt
write_register_record $out/registers.tsv
write_netlist $out/synth.v
