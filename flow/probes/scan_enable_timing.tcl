# Paths from scan_en in mode shift on a level's final layout: the worst setup at SS and hold at FF,
# and the buffers on the latest path. For run records; sign-off times the same paths in its own run.
# FLOW_LEVEL=lstm_engine SIGNOFF_MODE=shift openroad -exit flow/probes/scan_enable_timing.tcl
source flow/scripts/session.tcl
read_db $build/6_final.odb
source flow/scripts/scenes.tcl
set ::clock_tree_built 1
read_sdc flow/constraints/$level.sdc
read_spef -corner slow $build/6_final_slow.spef
read_spef -corner fast $build/6_final_fast.spef

set loads [get_pins -hierarchical -filter "lib_pin_name == SE"]
puts "scan_en loads: [llength $loads] SE pins"

report_checks -from [get_ports scan_en] -path_delay max -scenes slow -format full -digits 1
report_checks -from [get_ports scan_en] -path_delay min -scenes fast -format full -digits 1

# buffers on the latest path
set path [lindex [find_timing_paths -from [get_ports scan_en] -path_delay max -scenes slow] 0]
set buffers 0
foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && [string match BUF* [get_property [get_cells -of_objects $pin] ref_name]]} {
        incr buffers
    }
}
puts "latest path: [get_full_name [get_property $path endpoint]], slack [format %.1f [get_property $path slack]] ps, $buffers buffers"
