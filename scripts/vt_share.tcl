source scripts/measure_report.tcl

set databases [list lstm_tile $::env(MEASURE_TILE_DB) lstm_engine $::env(MEASURE_ENGINE_DB)]
set maximum 35.0
set flavors {L R SL SRAM}

proc share {counts flavor} {
    set total [tcl::mathop::+ {*}[dict values $counts]]
    return [expr {$total ? 100.0 * [dict get $counts $flavor] / $total : 0.0}]
}

proc table_row {name counts} {
    global flavors
    set row [format "%-12s" $name]
    foreach flavor $flavors {
        append row [format " %7d %5.1f%%" [dict get $counts $flavor] [share $counts $flavor]]
    }
    note $row
}

# Standard cells by the Vt suffix of their master. Taps, fillers and decaps are left out,
# and so are macros and the tiles at the top.
set header [format "%-12s" level]
foreach flavor $flavors {
    append header [format " %7s %6s" $flavor share]
}
note $header
set levels {}
foreach {level file} $databases {
    if {![file exists $file]} {
        result 0 slvt_$level "database $file missing"
        continue
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $file
    set block [[$db getChip] getBlock]
    set counts {}
    foreach flavor $flavors {
        dict set counts $flavor 0
    }
    set unknown {}
    set tiles 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {$name eq "lstm_tile"} {
            incr tiles
        }
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            continue
        }
        if {[regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavor] && [dict exists $counts $flavor]} {
            dict incr counts $flavor
        } else {
            lappend unknown $name
        }
    }
    if {$level eq "lstm_engine"} {
        set copies $tiles
    }
    dict set levels $level $counts
    table_row $level $counts
    set slvt [share $counts SL]
    set detail "[format %.1f $slvt]% of [tcl::mathop::+ {*}[dict values $counts]] cells, at most $maximum%"
    if {[llength $unknown]} {
        append detail ", [llength $unknown] cells of no known Vt [join [lrange [lsort -unique $unknown] 0 2] {, }]"
    }
    result [expr {$slvt <= $maximum && ![llength $unknown]}] slvt_$level $detail
    odb::dbDatabase_destroy $db
}

# whole engine, every tile copy counted
if {[dict size $levels] == 2} {
    set counts {}
    foreach flavor $flavors {
        dict set counts $flavor [expr {[dict get $levels lstm_engine $flavor] + $copies * [dict get $levels lstm_tile $flavor]}]
    }
    table_row engine $counts
    set slvt [share $counts SL]
    result [expr {$copies == 8 && $slvt <= $maximum}] slvt_engine \
        "[format %.1f $slvt]% of [tcl::mathop::+ {*}[dict values $counts]] cells with $copies tile copies, at most $maximum%"
    finish vt_share "SLVT [format %.1f $slvt]% of the engine's cells"
}
finish vt_share "not every level could be measured"
