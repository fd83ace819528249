# ==============================================================================
# load.tcl: technology, libraries and design for every stage
# ==============================================================================

set_thread_count $::env(THREADS)

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set macro_master $::env(MACRO_MASTER)

# ------------------------------------------------------------------------------
# Physical views
# ------------------------------------------------------------------------------

proc read_physical {} {
    global platform_dir macro_master
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform_dir/lef/$macro_master.lef
}

# ------------------------------------------------------------------------------
# Timing views
# ------------------------------------------------------------------------------

# Standard cells are read first, so the SDC's units are ps and fF. A report
# that times one corner a session, as sign-off does, names it in CORNERS.
if {[info exists ::env(CORNERS)]} {
    set corner_processes $::env(CORNERS)
} else {
    set corner_processes {slow SS fast FF}
}
define_corners {*}[dict keys $corner_processes]
foreach {corner process} $corner_processes {
    foreach vt {LVT RVT SLVT} {
        foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz
                       SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
            set name [string map [list % ${vt}_${process}_nldm] $group]
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_$name
        }
    }

    # The register file has one typical view, which serves both corners.
    # OpenSTA warns that the library exists but loads a second copy.
    read_liberty -corner $corner $lib_dir/$macro_master.lib
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

proc load_stage {} {
    if {[file extension $::env(INPUT)] eq ".v"} {
        read_physical
        read_verilog $::env(INPUT)
        link_design $::env(DESIGN_NAME)
    } else {
        read_db $::env(INPUT)
    }
    source $::env(PLATFORM_RC)
}

proc read_constraints {} {
    read_sdc $::env(FLOW_SDC)
}

proc save_stage {} {
    set partial $::env(OUTPUT).partial
    write_db $partial
    file rename -force $partial $::env(OUTPUT)
}

# ------------------------------------------------------------------------------
# Slack at both corners
# ------------------------------------------------------------------------------

proc report_corners {label} {
    foreach corner [dict keys $::corner_processes] {
        set scene [sta::find_scene $corner]
        puts [format "%-12s %-5s  setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" \
                  $label $corner \
                  [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
                  [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
                  [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
                  [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    }
}
