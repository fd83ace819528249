# ==============================================================================
# bad.tcl: faulty copies of the views for their checks
# ==============================================================================

# tclsh views/bad.tcl VIEWS_BASE BAD_DIR
lassign $argv base bad_dir
file mkdir $bad_dir

proc slurp {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc spill {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
    puts "wrote $path"
}

proc change {name pattern text replacement} {
    if {![regsub -all -line $pattern $text $replacement changed]} {
        error "bad.tcl: nothing to change for $name"
    }
    return $changed
}

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

set lef [slurp $base.lef]

# One micrometre wider than the die
regexp {SIZE ([0-9.]+) BY} $lef -> width
spill $bad_dir/size.lef [change size {SIZE [0-9.]+ BY} $lef "SIZE [format %.3f [expr {$width + 1.0}]] BY"]

# The clock pin 0.1 um off its place
regexp {PIN clk\n.*?RECT ([0-9.]+) ([0-9.]+) ([0-9.]+) ([0-9.]+) ;} $lef whole x1 y1 x2 y2
set moved [string map [list "RECT $x1 $y1 $x2 $y2 ;" [format "RECT %.3f %s %.3f %s ;" [expr {$x1 + 0.1}] $y1 [expr {$x2 + 0.1}] $y2]] $whole]
spill $bad_dir/pin.lef [string map [list $whole $moved] $lef]

# The first M7 obstruction one track wider, over the last reserved track
# before it
regexp {LAYER M7 ;\n\s+RECT ([0-9.]+) } $lef whole x1
set widened [string map [list "RECT $x1 " [format "RECT %.3f " [expr {$x1 - 0.064}]]] $whole]
spill $bad_dir/reserve.lef [string map [list $whole $widened] $lef]

# The obstruction over one M8 via pad taken out
set obstructions [string first "\n  OBS\n" $lef]
if {$obstructions < 0 || ![regexp -indices -start $obstructions {\n      LAYER M8 ;\n(\s+RECT [^\n]+\n)} $lef -> pad]} {
    error "bad.tcl: no M8 obstruction to take out"
}
spill $bad_dir/pad.lef [string replace $lef {*}$pad ""]

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

set sdc [slurp ${base}_func.sdc]

# A module's pin, which the flat netlist does not have
spill $bad_dir/unmatched.sdc "$sdc\nset_false_path -hold -through \[get_pins {u_regfile/apb_prdata\[0\]}\]\n"

# out_valid without its output delays
spill $bad_dir/unconstrained.sdc [change unconstrained {^set_output_delay .*\[get_ports \{out_valid\}\]$} $sdc {}]

# The installed helper sourced again
spill $bad_dir/sourced.sdc "source /opt/signoff/sdc.tcl\n$sdc"

# The APB clock disabled at its port, so its registers have no clock
spill $bad_dir/unclocked.sdc "$sdc\nset_disable_timing \[get_ports {pclk}\]\n"

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------

# The setup of in_valid and the recovery of rst_n 10 ps larger at SS
set late [slurp ${base}_SS_late.lib]
set lib $late
set pattern {pin\("PIN"\).*?timing_type : TYPE;\s*rise_constraint\(scalar\) \{\s*values\("([-0-9.]+)"\)}
foreach {pin type} {in_valid setup_rising rst_n recovery_rising} {
    if {![regexp [string map [list PIN $pin TYPE $type] $pattern] $lib whole value]} {
        error "bad.tcl: no $type arc on $pin"
    }
    set raised [string map [list "values(\"$value\")" [format "values(\"%.5f\")" [expr {$value + 10.0}]]] $whole]
    set lib [string map [list $whole $raised] $lib]
}
spill $bad_dir/SS_late.lib $lib

# The late view in place of the early one at SS
spill $bad_dir/SS_early.lib [change early {^library \((\S+)_late\)} $late {library (\1_early)}]
