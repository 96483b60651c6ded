read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# Every cell that has an SLVT twin is swapped to it, as a repair run with no Vt restriction might do.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} {
        continue
    }
    set twin [$db findMaster ${stem}SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr swapped
    }
}
puts "FAULT swapped $swapped cells to SLVT"
write_db $::env(FAULT_OUTPUT)
