read_db $::env(MIRROR_INPUT)
set block [ord::get_db_block]

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getOrient]
}

optimize_mirroring

set file [open $::env(MIRROR_OUTPUT).part w]
foreach inst [$block getInsts] {
    if {[$inst getOrient] ne [dict get $before [$inst getName]]} {
        puts $file [list [$inst getName] [$inst getOrient]]
    }
}
close $file
file rename -force $::env(MIRROR_OUTPUT).part $::env(MIRROR_OUTPUT)
