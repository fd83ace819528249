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
# Timing views at the slow and fast corners
# ------------------------------------------------------------------------------

# Standard cells are read first, so the SDC's units are ps and fF.
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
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
