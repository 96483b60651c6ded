# optimize_mirroring walks its candidates in an order that follows the heap addresses of the nets,
# and after the multi-threaded repair those addresses differ from run to run, so the same placement
# was mirrored at 19,585 or 19,586 instances. The mirroring is therefore decided by a
# single-threaded child process, with address randomization off, on the placement written to disk,
# and its orientations are applied here.
proc mirror_cells {} {
    global build
    set stage $::env(FLOW_STAGE)
    set placement $build/${stage}_unmirrored.odb
    set orients $build/${stage}_mirrored.txt
    write_db $placement
    file delete $orients

    set ::env(MIRROR_INPUT) $placement
    set ::env(MIRROR_OUTPUT) $orients
    exec setarch [exec uname -m] -R openroad -no_init -no_splash -threads 1 -exit flow/scripts/mirror_child.tcl \
        >@ stdout 2>@ stderr

    set block [ord::get_db_block]
    set file [open $orients]
    set count 0
    while {[gets $file line] >= 0} {
        lassign $line name orient
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "mirroring: no instance $name in the stage's placement"
        }
        $inst setLocationOrient $orient
        incr count
    }
    close $file
    file delete $placement $orients
    puts "mirrored instances applied: $count"
}
