# ==============================================================================
# check_patch.tcl: routing rules around the changed nets
# ==============================================================================

# DB=odb NETS=list BOX=file REPORT=rpt openroad -exit -no_init eco/check_patch.tcl
#
# With NETS, the box around the nets' wires is written to BOX; without it,
# BOX is read, so that the base is checked in the same box.

read_db $::env(DB)
set block [ord::get_db_block]
set_thread_count $::env(THREADS)

if {[info exists ::env(NETS)]} {
    set xs {}
    set ys {}
    set path_iterator [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    foreach name [split [string trim [read [open $::env(NETS)]]] \n] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
            puts "check_patch: net $name has no wires"
            exit 1
        }
        $path_iterator begin [$net getWire]
        while {[$path_iterator getNextPath $path]} {
            while {[$path_iterator getNextShape $shape]} {
                set box [$shape cget -shape]
                lappend xs [$box xMin] [$box xMax]
                lappend ys [$box yMin] [$box yMax]
            }
        }
    }
    set x_min [tcl::mathfunc::min {*}$xs]
    set x_max [tcl::mathfunc::max {*}$xs]
    set y_min [tcl::mathfunc::min {*}$ys]
    set y_max [tcl::mathfunc::max {*}$ys]

    # A few microns of margin take in every neighbour of the new wires.
    set margin [expr {3 * [$block getDbUnitsPerMicron]}]
    set die [$block getDieArea]
    set check_box [list [expr {max([$die xMin], $x_min - $margin)}] [expr {max([$die yMin], $y_min - $margin)}] \
                        [expr {min([$die xMax], $x_max + $margin)}] [expr {min([$die yMax], $y_max + $margin)}]]
    set file [open $::env(BOX) w]
    puts $file $check_box
    close $file
} else {
    set check_box [string trim [read [open $::env(BOX)]]]
}

drt::check_drc -box $check_box -output_file $::env(REPORT) -marker_name patch
puts "check_patch: [[$block findMarkerCategory patch] getMarkerCount] markers in $check_box"
