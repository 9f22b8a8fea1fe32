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
# the stages behind the clock tree repair hold at the fast corner as well
if {[info exists ::env(FAST_LIBS)] && $::env(FAST_LIBS) ne ""} {
    define_corners ss ff
    foreach lib $::env(LIBS) {
        read_liberty -corner ss $lib
    }
    foreach lib $::env(FAST_LIBS) {
        read_liberty -corner ff $lib
    }
} else {
    foreach lib $::env(LIBS) {
        read_liberty $lib
    }
}
set_dont_use $::env(DONT_USE)
