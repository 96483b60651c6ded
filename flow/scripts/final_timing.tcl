source flow/scripts/session.tcl
source flow/scripts/stage_report.tcl

# Signed-off modes on the extracted layout, with the slow and fast corners each reading their own
# SPEF after the SDC.
read_db $build/6_final.odb
source flow/scripts/scenes.tcl
set ::clock_tree_built 1
read_sdc flow/constraints/$level.sdc
read_spef -corner slow $build/6_final_slow.spef
read_spef -corner fast $build/6_final_fast.spef

set mode $::env(SIGNOFF_MODE)
stage_report 6_final_$mode
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded -digits 1 > $build/reports/6_final_timing_$mode.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded -digits 1 >> $build/reports/6_final_timing_$mode.rpt
