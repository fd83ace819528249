# ==============================================================================
# unclocked.tcl: registers without a clock, tied-off spares apart
# ==============================================================================

# The spare flip-flops have their clock pins on their groups' tie-low nets,
# so they are the only registers allowed without a clock. Returns the count
# of such spares and the list of every other unclocked register pin, with a
# note if check_setup's count disagrees with the pins read.
proc unclocked_registers {} {
    sta::redirect_string_begin
    check_setup -verbose -no_clock
    set report [sta::redirect_string_end]
    set spares 0
    set unclocked {}
    foreach line [split $report \n] {
        if {![regexp {^\s+(\S+/\S+)$} $line -> pin]} {
            continue
        }
        set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
        if {[regexp {^spare_(r[0-9]+c[0-9]+)_flop/CLK$} $pin -> group]
            && $net ne "" && [get_full_name $net] eq "spare_${group}_tie_low"} {
            incr spares
        } else {
            lappend unclocked $pin
        }
    }
    if {[regexp {There are ([0-9]+) unclocked} $report -> reported]
        && $reported != $spares + [llength $unclocked]} {
        lappend unclocked "($reported reported, [expr {$spares + [llength $unclocked]}] read)"
    }
    list $spares $unclocked
}
