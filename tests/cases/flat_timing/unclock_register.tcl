set platform $::env(FLOW_HOME)/platforms/asap7
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*.lib*]] {
    read_liberty $lib
}
read_verilog $::env(FAULT_NETLIST)
link_design $::env(FAULT_TOP)

# The first flip-flop by name loses its clock, as after a broken clock tree edit.
set pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    lappend pins [list [get_full_name $pin] $pin]
}
lassign [lindex [lsort -index 0 $pins] 0] name pin
disconnect_pin [get_nets -of_objects $pin] $pin
puts "FAULT unclocked $name"
write_verilog $::env(FAULT_OUTPUT)
