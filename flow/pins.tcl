# ==============================================================================
# pins.tcl: ports by edge following the data flow
# ==============================================================================

source $::env(PROJECT_DIR)/flow/load.tcl
load_stage

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_w [expr {[$die xMax] / double($dbu)}]
set die_h [expr {[$die yMax] / double($dbu)}]
set pitch $::env(PIN_PITCH)

proc ports_matching {args} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $args {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    if {![llength $names]} {
        error "no port matches $args"
    }
    return $names
}

# A span of the edge centred on centre, long enough for the pins at the
# pitch on the edge's layers, with a fifth to spare
proc span {names centre layers} {
    global pitch
    set half [expr {0.6 * [llength $names] * $pitch / [llength $layers]}]
    format "%.3f-%.3f" [expr {$centre - $half}] [expr {$centre + $half}]
}

# ------------------------------------------------------------------------------
# Clock roots
# ------------------------------------------------------------------------------

# clk enters at the middle of the south edge, under the window sums. pclk
# enters beside the APB pins.
set apb_centre [expr {0.32 * $die_w}]
# place_pin centres the shape on the location, so it goes half its length
# into the die.
foreach {name x} [list clk [expr {0.5 * $die_w}] pclk [expr {$apb_centre + 22.0}]] {
    place_pin -pin_name $name -layer M5 -location [list $x 0.2] -pin_size {0.024 0.4}
}

# ------------------------------------------------------------------------------
# West edge: equalizer input
# ------------------------------------------------------------------------------

set symbol_in [ports_matching in_*]
set_io_pin_constraint -pin_names $symbol_in -region left:[span $symbol_in [expr {$die_h / 2.0}] $::env(PIN_LAYERS_HORIZONTAL)]

# ------------------------------------------------------------------------------
# East edge: demapper output
# ------------------------------------------------------------------------------

set symbol_out [ports_matching out_*]
set_io_pin_constraint -pin_names $symbol_out -region right:[span $symbol_out [expr {$die_h / 2.0}] $::env(PIN_LAYERS_HORIZONTAL)]

# ------------------------------------------------------------------------------
# South edge: APB, resets, test and scan
# ------------------------------------------------------------------------------

set apb [ports_matching apb_* presetn]
set_io_pin_constraint -pin_names $apb -region bottom:[span $apb $apb_centre $::env(PIN_LAYERS_VERTICAL)]

set control [ports_matching rst_n test_mode scan_en]
set_io_pin_constraint -pin_names $control -region bottom:[span $control [expr {0.5 * $die_w + 4.0}] $::env(PIN_LAYERS_VERTICAL)]

set scan [ports_matching scan_in* scan_out*]
set_io_pin_constraint -pin_names $scan -region bottom:[span $scan [expr {0.68 * $die_w}] $::env(PIN_LAYERS_VERTICAL)]

place_pins \
    -hor_layers   $::env(PIN_LAYERS_HORIZONTAL) \
    -ver_layers   $::env(PIN_LAYERS_VERTICAL) \
    -min_distance $pitch \
    -corner_avoidance 2.0

save_stage
