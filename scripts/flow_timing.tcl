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

# ------------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------------

# Shift mode times scan_en to every scan flip-flop and clock gate; the other
# modes hold it constant, so it starts no path there.
foreach {side label} {max setup min hold} {
    set paths [find_timing_paths -from [get_ports scan_en] -path_delay $side -sort_by_slack \
                   -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        continue
    }
    set path [lindex [lsort -real -command {apply {{a b} {
        expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $paths] 0]
    puts [format "flow timing  %-6s %-3s  scan_en %-5s slack %8.1f ps at %s" \
              [file rootname [file tail $::env(MODE_SDC)]] [lindex $::corner_processes 1] $label \
              [get_property $path slack] \
              [get_full_name [get_property $path endpoint]]]
}

# ------------------------------------------------------------------------------
# Slack of every endpoint
# ------------------------------------------------------------------------------

# For comparing two layouts endpoint by endpoint, in ps
if {[info exists ::env(ENDPOINTS)]} {
    set file [open $::env(ENDPOINTS) w]
    foreach pin [sta::endpoints] {
        puts $file "[get_full_name $pin] [get_property $pin slack_max] [get_property $pin slack_min]"
    }
    close $file
}
