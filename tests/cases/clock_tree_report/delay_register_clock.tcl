set platform $::env(FLOW_HOME)/platforms/asap7
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*.lib*]] {
    read_liberty $lib
}
read_verilog $::env(FAULT_NETLIST)
link_design $::env(FAULT_TOP)

# Six delay cells go in front of the first flip-flop's clock pin, about 400 ps at SS, as a
# misplaced clock buffer string would.
set pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    lappend pins [list [get_full_name $pin] $pin]
}
lassign [lindex [lsort -index 0 $pins] 0] name pin
set previous [get_nets -of_objects $pin]
disconnect_pin $previous $pin
set delay_cell [get_lib_cells */HB4xp67_ASAP7_75t_R]
for {set stage 0} {$stage < 6} {incr stage} {
    make_instance fault_clock_delay_$stage $delay_cell
    make_net fault_clock_delay_$stage
    connect_pin $previous fault_clock_delay_$stage/A
    set previous [get_nets fault_clock_delay_$stage]
    connect_pin $previous fault_clock_delay_$stage/Y
}
connect_pin $previous $pin
puts "FAULT delayed [get_full_name $pin]"
write_verilog $::env(FAULT_OUTPUT)
