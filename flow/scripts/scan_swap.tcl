source flow/scripts/session.tcl

read_db $build/3_pdn.odb

# Every DFFHQN becomes the SDFH of its drive and threshold voltage. SDFH has more pins, so the
# flop is created again under its own name rather than swapped in place.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive vt]} {
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    if {$group ne "NULL"} {
        $group addInst $flop
    }
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# flops left without a scan twin
set plain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[$inst isCore] && [regexp {^(DFF|DHL|DLL)} $master]} {
        lappend plain "[$inst getName] $master"
    }
}
set report [open $build/reports/3_scan.txt w]
puts $report "scan_flops $swapped"
puts $report "other_flops [llength $plain]"
foreach line $plain {
    puts $report "  $line"
}
close $report
if {[llength $plain]} {
    error "[llength $plain] flip-flops or latches have no scan twin, see $build/reports/3_scan.txt"
}

write_db $build/3_scan.odb
