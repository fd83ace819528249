# ==============================================================================
# flow_timing.tcl: final slack of one mode at one corner
# ==============================================================================

source $::env(PROJECT_DIR)/flow/load.tcl
load_stage

# The port budgets count from the mean clock arrival on the extracted wires,
# so the SDC is read after the SPEF.
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

set corner [lindex $::corner_processes 0]
set scene  [sta::find_scene $corner]
set values {}
foreach side {max min} {
    lappend values [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
                   [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
}
if {[llength [lsearch -all -not -regexp $values {^-?[0-9.eE+-]+$}]]} {
    puts "flow timing: no slack read ($values)"
    exit 1
}
puts [format "flow timing  %-6s %-3s  setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" \
          [file rootname [file tail $::env(MODE_SDC)]] [lindex $::corner_processes 1] {*}$values]
