# ==============================================================================
# sdc.tcl: stand-alone constraints of one mode
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]

# All three corners are loaded, so that the mean arrival helper picks, for
# each port budget, the register nearest the mean latency at every corner.
load_design {SS TT FF}

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

# ------------------------------------------------------------------------------
# Resolved constraints
# ------------------------------------------------------------------------------

# write_sdc gives every constraint as a plain command on the objects that
# it matched, so the helper's reference pins appear by name.
set partial $::env(OUTPUT).partial
write_sdc -no_timestamp -digits 3 $partial

set channel [open $partial]
set text [read $channel]
close $channel
if {[regexp -line {^\s*source\s} $text]} {
    error "$::env(OUTPUT) would source another file"
}

# Each corner's copy of the register file library repeats its derates.
set lines {}
foreach line [split [string trimright $text \n] \n] {
    if {![string match set_timing_derate* $line] || $line ni $lines} {
        lappend lines $line
    }
}

set channel [open $::env(OUTPUT) w]
puts $channel "# $design [file rootname [file tail $::env(MODE_SDC)]] mode, written by views/sdc.tcl from [file tail $::env(MODE_SDC)]"
puts $channel "# on the final database with the SS, TT and FF parasitics"
puts $channel "set_units -time ps -capacitance fF"
puts $channel [join $lines \n]
close $channel
file delete $partial
