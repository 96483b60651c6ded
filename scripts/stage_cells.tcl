# instances of one stage database by name and master, fillers counted only
read_db $::env(CELL_DB)

set out [open $::env(CELL_LIST) w]
set fillers 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type eq "CORE_SPACER"} {
        incr fillers
        continue
    }
    puts $out "[$inst getName] [$master getName] $type"
}
puts $out "# fillers $fillers"
close $out
