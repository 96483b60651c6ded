source flow/scripts/session.tcl
source flow/scripts/tile_eco_paths.tcl

# the touched paths on the ECO'd tile's extracted layout
read_db $build/6_final.odb
source flow/scripts/scenes.tcl
set ::clock_tree_built 1
read_sdc flow/constraints/$level.sdc
read_spef -corner slow $build/6_final_slow.spef
read_spef -corner fast $build/6_final_fast.spef
report_result_paths [result_registers [ord::get_db_block]] $build/reports/6_final_eco_paths.txt
