# ==============================================================================
# unit_report.tcl: cell count and position of each unit
# ==============================================================================

# INPUT=DB [UNITS="u_a u_b ..."] openroad -exit -no_init scripts/unit_report.tcl
#
# Flat synthesis keeps the unit's instance name only on registers, clock
# gates, tie cells and macros, so those cells stand for their unit. The
# unnamed logic and the cells that the flow added are counted in one row.

if {![info exists ::env(INPUT)] || ![file exists $::env(INPUT)]} {
    puts "unit_report: FAIL, INPUT is not set or names no database"
    exit 1
}

# Top-level instances of tramore_cpr
set units {
    u_core_reset_sync u_apb_reset_sync u_regfile u_cfg_cross u_status_cross
    u_input_stage u_energy_window u_slicer u_pilot_grid u_terms u_window_sums
    u_solver u_final_derotator
    u_sym_ram0 u_sym_ram1 u_nrg_ram0 u_nrg_ram1 u_err_ram0 u_err_ram1
}
if {[info exists ::env(UNITS)]} {
    set units $::env(UNITS)
}

set failures {}
if {![llength $units]} {
    lappend failures "the unit list is empty"
}

read_db $::env(INPUT)
set block [ord::get_db_block]
set dbu   [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

# ------------------------------------------------------------------------------
# Cells by unit
# ------------------------------------------------------------------------------

# A cell belongs to the unit that its name starts with, up to the first
# hierarchy separator. The flow's own cells have other prefixes, even
# where they carry a gated clock's name (clkbuf_0_u_terms.gated_clock).
# Fillers and taps are left out.
set other "other cells"
foreach unit [concat $units [list $other]] {
    dict set cells $unit {}
}
set unknown  {}
set unplaced {}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}
        || [string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    set name [$inst getName]
    if {[regexp {^(u_[^./\\]*)[./\\]} $name -> prefix]} {
        if {$prefix ni $units} {
            dict incr unknown $prefix
            continue
        }
        set unit $prefix
    } else {
        set unit $other
    }
    if {![$inst isPlaced]} {
        lappend unplaced $name
        continue
    }
    set box [$inst getBBox]
    dict lappend cells $unit [list \
        [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}] \
        [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}] \
        [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]]
}

dict for {prefix count} $unknown {
    lappend failures "$count cells under $prefix, which is not a listed unit"
}
if {[llength $unplaced]} {
    lappend failures "[llength $unplaced] unit cells unplaced, first [lindex $unplaced 0]"
}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

# Percentile by nearest rank on the sorted list
proc percentile {values fraction} {
    set count [llength $values]
    lindex $values [expr {max(0, int(ceil($fraction * $count)) - 1)}]
}

set core [$block getCoreArea]
puts [format "Units of %s, core %.3f %.3f %.3f %.3f um" [$block getName] \
    [expr {[$core xMin] / $dbu}] [expr {[$core yMin] / $dbu}] \
    [expr {[$core xMax] / $dbu}] [expr {[$core yMax] / $dbu}]]
puts "Box: x and y from the 10th to the 90th percentile of the cell centres\n"
set row "%-20s %8s %12s %8s %8s %8s %8s %10s %10s"
puts [format $row Unit Cells "Area um^2" "x10" "x90" "y10" "y90" "Centroid x" "Centroid y"]
puts [string repeat - 98]

foreach unit [concat $units [list $other]] {
    set list [dict get $cells $unit]
    set count [llength $list]
    if {!$count} {
        if {$unit ne $other} {
            lappend failures "$unit has no cells"
        }
        puts [format $row $unit 0 - - - - - - -]
        continue
    }
    set xs   [lsort -real [lmap cell $list {lindex $cell 0}]]
    set ys   [lsort -real [lmap cell $list {lindex $cell 1}]]
    set area [tcl::mathop::+ {*}[lmap cell $list {lindex $cell 2}]]
    puts [format "%-20s %8d %12.1f %8.1f %8.1f %8.1f %8.1f %10.1f %10.1f" $unit $count $area \
        [percentile $xs 0.1] [percentile $xs 0.9] [percentile $ys 0.1] [percentile $ys 0.9] \
        [expr {[tcl::mathop::+ {*}$xs] / $count}] [expr {[tcl::mathop::+ {*}$ys] / $count}]]
}
puts ""

if {[llength $failures]} {
    foreach failure $failures {
        puts "unit_report: FAIL, $failure"
    }
    exit 1
}
puts "unit_report: pass, [llength $units] units placed"
