# ==============================================================================
# ci_checks.tcl: constraints, macros and supplies after placement
# ==============================================================================

source $::env(PROJECT_DIR)/flow/load.tcl
source $::env(PROJECT_DIR)/scripts/unclocked.tcl
load_stage

set block [ord::get_db_block]
set failures 0
proc result {ok message} {
    global failures
    if {$ok} {
        puts "PASS  $message"
    } else {
        puts "FAIL  $message"
        incr failures
    }
}

# ------------------------------------------------------------------------------
# Constraints that match nothing
# ------------------------------------------------------------------------------

# One SDC a session, so that no mode's case analysis leaks into another. Its
# messages are copied to a file, and every warning of an empty match counts.
set sdc      $::env(CHECK_SDC)
set log_file [file dirname $::env(INPUT)]/logs/sdc_[file rootname [file tail $sdc]].log
tee -quiet -file $log_file [list read_sdc $sdc]
set channel [open $log_file]
set text [read $channel]
close $channel
set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\].*(not found|no valid objects)} $text]
result [expr {$unmatched == 0}] "$sdc: $unmatched constraints that match nothing"

# ------------------------------------------------------------------------------
# Unconstrained endpoints
# ------------------------------------------------------------------------------

# check_setup returns 1 when it finds nothing, and prints what it finds.
if {$::env(CHECK_ENDPOINTS)} {
    result [check_setup -verbose -unconstrained_endpoints] "$sdc: no unconstrained endpoint"
}
lassign [unclocked_registers] spares unclocked
result [expr {![llength $unclocked]}] \
    "$sdc: every register clocked but the $spares tied-off spare flip-flops [lrange $unclocked 0 3]"
result [check_setup -verbose -multiple_clock -generated_clocks -loops] \
    "$sdc: no register on two clocks, no bad generated clock, no loop"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin]
                      && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    set overlaps 0
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax]
            && [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
            incr overlaps
        }
    }
    result [expr {$inside && $fixed && !$overlaps}] \
        "macro [$inst getName]: inside the die $inside, fixed $fixed, overlaps $overlaps"
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open_pins
        }
    }
}
result [expr {$open_pins == 0}] "$open_pins supply pins off their supply net"
foreach net_name {VDD VSS} {
    set ok [expr {![catch {check_power_grid -net $net_name -floorplanning} message]}]
    result $ok "grid $net_name in one piece"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$failures} {
    puts "ci_checks: $failures checks failed"
    exit 1
}
puts "ci_checks: all checks passed"
