# ==============================================================================
# load.tcl: corner libraries and the final design
# ==============================================================================

set lib_dir      $::env(PLATFORM_DIR)/lib/NLDM
set macro_master $::env(MACRO_MASTER)
set design       $::env(DESIGN_NAME)
set views_dir    $::env(VIEWS_DIR)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# Standard cells are read first, so commands take ps and fF. The register
# file has a typical view only, which serves every corner.
proc read_corner {corner} {
    global lib_dir macro_master
    foreach vt {LVT RVT SLVT} {
        foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz
                       SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
            set name [string map [list % ${vt}_${corner}_nldm] $group]
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_$name
        }
    }
    read_liberty -corner $corner $lib_dir/$macro_master.lib
}

# ------------------------------------------------------------------------------
# Extracted design
# ------------------------------------------------------------------------------

# The database in openroad, the netlist in sta. Each corner reads its own
# SPEF, so that every corner is annotated.
proc load_design {corners {parasitics 1}} {
    global design views_dir
    if {[info commands suppress_message] ne ""} {
        suppress_message STA 1212
    }
    define_corners {*}$corners
    foreach corner $corners {
        read_corner $corner
    }
    if {[info commands ::ord::get_db] ne ""} {
        read_db $::env(DATABASE)
    } else {
        read_verilog $views_dir/$design.v
        link_design $design
    }
    if {$parasitics} {
        foreach corner $corners {
            read_spef -corner $corner $views_dir/${design}_$corner.spef
        }
    }
}
