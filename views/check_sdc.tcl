# ==============================================================================
# check_sdc.tcl: a mode's constraints read clean with the netlist
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] .. scripts unclocked.tcl]

set sdc $::env(SDC)
set failures 0
proc result {ok message} {
    puts [format "  %-4s  %s" [expr {$ok ? "pass" : "FAIL"}] $message]
    if {!$ok} {
        incr ::failures
    }
}

# ------------------------------------------------------------------------------
# Stand-alone text
# ------------------------------------------------------------------------------

set channel [open $sdc]
set text [read $channel]
close $channel
set sourced [regexp -all -line {^\s*source\s} $text]
set helpers [regexp -all {at_mean_arrival|mean_clock_arrival|/opt/signoff} $text]
result [expr {$sourced == 0 && $helpers == 0}] \
    "$sdc: $sourced source commands, $helpers uses of the installed helper"

# ------------------------------------------------------------------------------
# Objects
# ------------------------------------------------------------------------------

# Every message while the file is read counts, an empty match among them.
load_design SS 0
sta::redirect_string_begin
set read_error [catch {read_sdc $sdc} error_text]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$read_error} {
    puts $error_text
}
set warnings [regexp -all -line {^(Warning|Error|\[WARNING|\[ERROR)} $messages]
result [expr {!$read_error && $warnings == 0}] "$sdc: read with $warnings messages"

# ------------------------------------------------------------------------------
# Endpoints and clocks
# ------------------------------------------------------------------------------

result [check_setup -verbose -unconstrained_endpoints] "$sdc: no unconstrained endpoint"
result [check_setup -verbose -multiple_clock -generated_clocks -loops] \
    "$sdc: every register clocked once at most, no bad generated clock, no loop"

lassign [unclocked_registers] spares unclocked
result [expr {![llength $unclocked]}] \
    "$sdc: every register clocked but the $spares tied-off spare flip-flops [lrange $unclocked 0 3]"

if {$failures} {
    puts "check_sdc: $failures checks failed on $sdc"
    exit 1
}
puts "check_sdc: $sdc passed"
