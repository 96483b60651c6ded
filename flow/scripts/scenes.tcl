# The session has read the slow corner. The fast corner is added beside it, each library set
# under a scene of its own, so that repair sees setup at SS and hold at FF. A scene takes the
# constraints that are read after it, so the SDC must follow.
set slow_libraries [lmap library [get_libs *] {get_name $library}]

# The RVT SIMPLE cells at FF carry extra non-unate arcs on XOR, XNOR and HA besides the unate arcs
# that SS has. OpenSTA maps the shared arcs and warns about the others (STA-1111).
suppress_message STA 1111

# The kit ships two FF files of the RVT SIMPLE group under one library name. The older one is
# read, as for the other groups and threshold voltages.
foreach vt $vt_tags {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_FF_nldm_2*.lib*]] 0]
    }
}

# a macro with a view for each corner gets its fast one, the others keep their only view
set shared_libraries {}
foreach lib $macro_libs {
    set fast_lib [string map [list _$role.lib _fast.lib] $lib]
    if {$fast_lib ne $lib} {
        read_liberty $fast_lib
    } else {
        lappend shared_libraries [file rootname [file tail $lib]]
    }
}

set fast_libraries $shared_libraries
foreach library [get_libs *] {
    if {[get_name $library] ni $slow_libraries} {
        lappend fast_libraries [get_name $library]
    }
}

define_scene slow -liberty $slow_libraries
define_scene fast -liberty $fast_libraries
