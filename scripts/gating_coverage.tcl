source scripts/measure_report.tcl

set databases [list lstm_tile $::env(MEASURE_TILE_DB) lstm_engine $::env(MEASURE_ENGINE_DB)]
set minimum 90.0

# Walks the clock net from the clk port through buffers, inverters and clock gates, and returns
# the flip-flops, those reached behind at least one gate, and anything else that the clock reaches.
proc gating {block} {
    set flops 0
    set latches 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(DFF|SDF|ASYNC_DFF)} $master]} {
            incr flops
        } elseif {[regexp {^(DHL|DLL)} $master]} {
            incr latches
        }
    }

    set gated 0
    set ungated {}
    set gates 0
    set macros 0
    set other {}
    set port [$block findBTerm clk]
    if {$port eq "NULL"} {
        return [list $flops 0 {} 0 0 {clk port missing} $latches]
    }
    set queue [list [list [$port getNet] 0]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net behind_gate
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[[$inst getMaster] isBlock]} {
                incr macros
            } elseif {[regexp {^ICG} $master] && $pin eq "CLK"} {
                incr gates
                lappend queue [list [[$inst findITerm GCLK] getNet] 1]
            } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                lappend queue [list [[$inst findITerm Y] getNet] $behind_gate]
            } elseif {[regexp {^(DFF|SDF|ASYNC_DFF)} $master] && $pin eq "CLK"} {
                if {$behind_gate} {
                    incr gated
                } else {
                    lappend ungated [$inst getName]
                }
            } elseif {![regexp {^(DHL|DLL)} $master] || $pin ne "CLK"} {
                lappend other "[$inst getName]/$pin"
            }
        }
    }
    return [list $flops $gated $ungated $gates $macros $other $latches]
}

# each level
set totals {}
note [format "%-12s %7s %7s %7s %6s" level flops gated share gates]
foreach {level file} $databases {
    if {![file exists $file]} {
        result 0 gating_$level "database $file missing"
        continue
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $file
    set block [[$db getChip] getBlock]
    lassign [gating $block] flops gated ungated gates macros other latches
    set share [expr {$flops ? 100.0 * $gated / $flops : 0.0}]
    note [format "%-12s %7d %7d %6.1f%% %6d" $level $flops $gated $share $gates]
    dict set totals $level [list $flops $gated]

    set tiles 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "lstm_tile"} {
            incr tiles
        }
    }
    if {$level eq "lstm_engine"} {
        set copies $tiles
    }
    set detail "[format %.1f $share]% of $flops flip-flops behind $gates clock gates, at least $minimum%"
    append detail ", $latches latches, $macros macro clock pins"
    if {[llength $ungated]} {
        append detail ", ungated [join [lrange [lsort $ungated] 0 2] {, }]"
    }
    if {[llength $other]} {
        append detail ", clock also reaches [llength $other] other pins [join [lrange $other 0 2] {, }]"
    }
    result [expr {$flops && $share >= $minimum && ![llength $other]}] gating_$level $detail
    odb::dbDatabase_destroy $db
}

# whole engine, every tile copy counted
if {[dict size $totals] == 2} {
    lassign [dict get $totals lstm_tile] tile_flops tile_gated
    lassign [dict get $totals lstm_engine] top_flops top_gated
    set flops [expr {$top_flops + $copies * $tile_flops}]
    set gated [expr {$top_gated + $copies * $tile_gated}]
    set share [expr {100.0 * $gated / $flops}]
    note [format "%-12s %7d %7d %6.1f%%" engine $flops $gated $share]
    result [expr {$copies == 8 && $share >= $minimum}] gating_engine \
        "[format %.1f $share]% of $flops flip-flops with $copies tile copies, at least $minimum%"
    finish gating_coverage "[format %.1f $share]% of the engine's flip-flops are clock gated"
}
finish gating_coverage "not every level could be measured"
