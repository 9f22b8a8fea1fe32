source $::env(CFG)
source [file dirname [info script]]/checks.tcl
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
    source $::env(FLOW_HOOKS)
}
set_thread_count $::env(THREADS)
set build_dir $::env(BUILD_DIR)
set reports $build_dir/reports
file mkdir $reports

# kit views
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}
set_dont_use $::env(DONT_USE)
