read_db $::env(FAULT_DB)
set block [ord::get_db_block]

# Every clock gate is bypassed: its loads move to the gate's own clock input, as if the gates had
# been left out of synthesis. The gates stay in place with nothing to drive.
set bypassed 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [[$inst findITerm CLK] getNet]
    set gated [[$inst findITerm GCLK] getNet]
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $clock
        }
    }
    incr bypassed
}
puts "FAULT bypassed $bypassed clock gates"
write_db $::env(FAULT_OUTPUT)
