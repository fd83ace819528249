# ==============================================================================
# netlist.tcl: final netlist with fill, tap and decap cells
# ==============================================================================

# The cells without logic have only supply pins, so this netlist carries
# the supply connections too.
read_db $::env(DATABASE)
write_verilog -include_pwr_gnd $::env(OUTPUT).partial
file rename -force $::env(OUTPUT).partial $::env(OUTPUT)
