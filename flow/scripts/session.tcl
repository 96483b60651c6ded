set level $::env(FLOW_LEVEL)
set build build/$level
set platform $::env(FLOW_HOME)/platforms/asap7
set corner SS
if {[info exists ::env(FLOW_CORNER)]} {
    set corner $::env(FLOW_CORNER)
}
set role [dict get {SS slow TT typical FF fast} $corner]

set settings flow/$level/settings.tcl
if {[info exists ::env(FLOW_SETTINGS)]} {
    set settings $::env(FLOW_SETTINGS)
}
source $settings

# technology, cells and macros
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt $vt_tags {
    lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lefs {*}$macro_lefs

source $platform/liberty_suppressions.tcl
foreach vt $vt_tags {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_${corner}_nldm_2*.lib*]] {
        read_liberty $lib
    }
}
foreach lib $macro_libs {
    read_liberty $lib
}
