set case $::env(MEASURE_CASE)
set vcds $::env(MEASURE_VCD)
set scope $::env(MEASURE_SCOPE)
set full_report $::env(MEASURE_FULL_REPORT)
set limits {idle 15.0 partial 40.0}
# release 1.2's full load, against release 1.1's 110.9 mW (runs/signoff_6.rst)
set full_load_limit 102.0
set minimum_annotated 95.0
set extra_inputs $vcds
if {$case ne "workload"} {
    lappend extra_inputs $full_report
}
source scripts/flat_session.tcl

source scripts/power_activity.tcl

# Standard-cell power is the design's total less the macro and pad groups, so the SRAMs are left
# out and the tiles' cells are counted in every copy.
set power [sta::design_power [sta::cmd_scene]]
set cells {}
foreach column {0 1 2 3} {
    lappend cells [expr {1e3 * ([lindex $power $column] - [lindex $power [expr {16 + $column}]] \
                                - [lindex $power [expr {20 + $column}]])}]
}
lassign $cells internal switching leakage standard
note [format "standard-cell power %.4f mW (internal %.4f, switching %.4f, leakage %.4f), SRAMs %.4f mW" \
    $standard $internal $switching $leakage [expr {1e3 * [lindex $power 19]}]]

if {$case eq "workload"} {
    result [expr {$standard > 0.0 && $standard <= $full_load_limit}] full_load \
        "[format %.4f $standard] mW, limit $full_load_limit mW"
    finish power_$case "full load [format %.4f $standard] mW$caveat"
}

# share of full load
set full ""
set source [open $full_report]
foreach line [split [read $source] \n] {
    regexp {^standard-cell power ([0-9.eE+-]+) mW} $line -> full
}
close $source
if {![string is double -strict $full] || $full <= 0.0} {
    result 0 ${case}_ratio "no full-load figure in $full_report"
    finish power_$case "no ratio"
}
set ratio [expr {100.0 * $standard / $full}]
set limit [dict get $limits $case]
result [expr {$ratio <= $limit}] ${case}_ratio \
    "[format %.1f $ratio]% of full load ([format %.4f $standard] of [format %.4f $full] mW), limit $limit%"
finish power_$case "$case at [format %.1f $ratio]% of full load$caveat"
