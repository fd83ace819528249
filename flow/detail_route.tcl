# ==============================================================================
# detail_route.tcl: detailed routing after a clean global route
# ==============================================================================

source $::env(PROJECT_DIR)/flow/load.tcl

set flow_dir   [file dirname $::env(OUTPUT)]
set report_dir $flow_dir/reports
file mkdir $report_dir

# ------------------------------------------------------------------------------
# Entry conditions
# ------------------------------------------------------------------------------

# Detailed routing takes most of an hour here, so it starts only from a global
# route without overflow and with setup nearly met. Both figures are read
# from the global route's own log, whose last entries follow the repair.
set overflow ""
set setup_wns ""
set log [open $flow_dir/logs/11_global_route.log]
foreach line [split [read $log] "\n"] {
    if {[regexp {^Total\s.*\s(\d+)\s*$} $line -> total]} {
        set overflow $total
    }
    if {[regexp {^repaired\s+slow\s+setup WNS\s+(-?[0-9.]+)} $line -> wns]} {
        set setup_wns $wns
    }
}
close $log
if {$overflow eq "" || $setup_wns eq ""} {
    error "no overflow or setup figure found in the global route log"
}
puts "Global route: overflow $overflow, slow setup WNS $setup_wns ps"
if {$overflow > 0} {
    error "global route has $overflow overflow, so detailed routing is not started"
}
if {$setup_wns < $::env(ROUTE_WNS_LIMIT)} {
    error "setup WNS $setup_wns ps at global route is below $::env(ROUTE_WNS_LIMIT) ps"
}

load_stage
if {![grt::have_routes]} {
    error "the database holds no global route"
}

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  $::env(CTS_MIN_LAYER)-$::env(CTS_MAX_LAYER)
detailed_route \
    -droute_end_iter      $::env(DETAIL_ROUTE_ITERATIONS) \
    -output_drc           $report_dir/12_route_drc.rpt \
    -drc_report_iter_step 10 \
    -verbose 1

check_antennas -report_file $report_dir/12_antennas.rpt
puts "Router violations: [drt::detailed_route_num_drvs]"
report_design_area

save_stage
