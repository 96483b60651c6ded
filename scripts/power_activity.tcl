# The gate-level runs dump the netlist's nets, but OpenSTA takes activity on pins. A copy of each
# VCD is therefore made whose header declares every net's signal on the pin that drives it, and
# the loads take the driver's activity. The value changes are copied unchanged.
set drivers {}
foreach pin [get_pins -hierarchical * -filter "direction == output && is_hierarchical == 0"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
        set name [get_full_name $pin]
        set split [string last / $name]
        dict set drivers [get_full_name $net] \
            [list [string range $name 0 [expr {$split - 1}]] [string range $name [expr {$split + 1}] end]]
    }
}
set ports {}
foreach port [get_ports *] {
    dict set ports [regsub {\[\d+\]$} [get_full_name $port] {}] 1
}

proc driver_vcd {source target scope drivers ports} {
    set input [open $source rb]
    set output [open $target wb]
    set depth [llength [split $scope /]]
    set path {}
    set declarations {}
    set unmatched 0
    while {[gets $input line] >= 0} {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            {$scope} {
                lappend path [lindex $words 2]
            }
            {$upscope} {
                set path [lrange $path 0 end-1]
            }
            {$var} {
                if {[join [lrange $path 0 [expr {$depth - 1}]] /] ne $scope} {
                    continue
                }
                lassign $words keyword kind width code name
                set inner [lrange $path $depth end]
                set net [join [concat $inner [list $name]] /]
                if {$width == 1 && [dict exists $drivers $net]} {
                    lassign [dict get $drivers $net] instance pin
                    lappend declarations "\$scope module $instance \$end \$var $kind 1 $code $pin \$end \$upscope \$end"
                } elseif {![llength $inner] && [dict exists $ports $name]} {
                    lappend declarations [join $words]
                } else {
                    incr unmatched
                }
            }
            {$enddefinitions} {
                break
            }
            default {
                if {![llength $path]} {
                    puts $output $line
                }
            }
        }
    }
    foreach name [split $scope /] {
        puts $output "\$scope module $name \$end"
    }
    puts $output [join $declarations \n]
    foreach name [split $scope /] {
        puts $output "\$upscope \$end"
    }
    puts $output "\$enddefinitions \$end"
    fcopy $input $output
    close $input
    close $output
    return [list [llength $declarations] $unmatched]
}

# activity of the testbench run, one VCD for each level where the levels were simulated apart
note "$case activity from $vcds under $scope"
foreach vcd $vcds {
    set copy [file rootname $::env(MEASURE_REPORT)]_[file tail $vcd]
    lassign [driver_vcd $vcd $copy $scope $drivers $ports] declared unmatched
    note "  $vcd: $declared signals on pins and ports, $unmatched signals name no net of the netlist"
    read_vcd -scope $scope $copy
    file delete $copy
}

# share of the nets whose driver has its activity from the VCD
set annotated 0
set total 0
foreach pin [concat [get_pins -hierarchical * -filter "direction == output && is_hierarchical == 0"] \
                    [get_ports -quiet * -filter "direction == input"]] {
    incr total
    if {[lindex [get_property $pin activity] 2] eq "vcd"} {
        incr annotated
    }
}
set share [expr {$total ? 100.0 * $annotated / $total : 0.0}]
result [expr {$share >= $minimum_annotated}] annotation_$case \
    "[format %.1f $share]% of $total net drivers from the VCD, at least $minimum_annotated%"
