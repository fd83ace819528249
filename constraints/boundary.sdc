# ==============================================================================
# boundary.sdc: derates, drivers, loads and port budgets
# ==============================================================================

# The mode file sets the budgets (ps) in the array budget before sourcing.

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The register file macro has a typical Liberty view only, so its own arcs
# carry twice the standard derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# ------------------------------------------------------------------------------
# Port groups
# ------------------------------------------------------------------------------

set core_chain_inputs  {}
set core_chain_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_chain_inputs  "scan_in\[$chain\]"
    lappend core_chain_outputs "scan_out\[$chain\]"
}

set symbol_inputs  [get_ports {in_valid in_data[*] in_pilot[*]}]
set symbol_outputs [get_ports {out_valid out_data[*] out_pilot[*] out_block out_gain[*]}]
set apb_inputs     [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs    [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set core_static    [get_ports [concat {rst_n test_mode scan_en} $core_chain_inputs]]
set core_scan_out  [get_ports $core_chain_outputs]
set apb_static     [get_ports {presetn scan_in[15]}]
set apb_scan_out   [get_ports {scan_out[15]}]

# ------------------------------------------------------------------------------
# core_clk ports
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

set_input_delay  {*}$core_outside -max $budget(symbol_in)  $symbol_inputs
set_input_delay  {*}$core_outside -min 0                   $symbol_inputs
set_output_delay {*}$core_outside -max $budget(symbol_out) $symbol_outputs
set_output_delay {*}$core_outside -min 0                   $symbol_outputs

set_input_delay  {*}$core_outside -max $budget(core_static) $core_static
set_input_delay  {*}$core_outside -min 0                    $core_static
set_output_delay {*}$core_outside -max $budget(core_static) $core_scan_out
set_output_delay {*}$core_outside -min 0                    $core_scan_out

# ------------------------------------------------------------------------------
# apb_clk ports
# ------------------------------------------------------------------------------

set apb_outside [at_mean_arrival apb_clk]

set_input_delay  {*}$apb_outside -max $budget(apb_in)  $apb_inputs
set_input_delay  {*}$apb_outside -min 0                $apb_inputs
set_output_delay {*}$apb_outside -max $budget(apb_out) $apb_outputs
set_output_delay {*}$apb_outside -min 0                $apb_outputs

set_input_delay  {*}$apb_outside -max $budget(apb_static) $apb_static
set_input_delay  {*}$apb_outside -min 0                   $apb_static
set_output_delay {*}$apb_outside -max $budget(apb_static) $apb_scan_out
set_output_delay {*}$apb_outside -min 0                   $apb_scan_out
