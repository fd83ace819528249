# ------------------------------------------------------------------------------
# tramore_cpr_eco.toml: sign-off of release 1.3's metal-only change
# ------------------------------------------------------------------------------

include = "signoff/tramore_cpr.limits.toml"
design  = "eco/design.json"

# The block is twice the planned size, so every tool gets four times its
# usual time.
patience = 4

# The patched layout must equal the synthesized netlist of the patched RTL.
[files]
synth = "build/eco/flow/synth/results/asap7/tramore_cpr/base/1_2_yosys.v"
odb   = "build/eco/flow/final.odb"
gds   = "build/eco/flow/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Register file macro
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched by the placement scripts, after synthesis"

# ------------------------------------------------------------------------------
# Unread inputs
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]",
          "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]",
          "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]",
          "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]",
          "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
          "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "every writable field but CTRL.ERROR is at most 8 bits wide, and reserved bits ignore writes (interface, register map)"

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "core reset, asserted asynchronously and released by u_core_reset_sync"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
modes  = ["func"]
reason = "APB reset, asserted asynchronously and released by u_apb_reset_sync"

# ------------------------------------------------------------------------------
# Configuration, pclk to core
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_cross.request"]
reason = "four-phase request of a configuration load, into u_cfg_cross.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_cross.acknowledge", "u_cfg_cross.want"]
reason = "acknowledge of a load and the core's request for a copy, into u_ack_sync and u_want_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_regfile.applied_scale", "u_regfile.applied_spacing", "u_regfile.applied_weights", "u_regfile.applied_table"]
reason = "applied copy, frozen during a transfer and loaded by the core only after the synchronized request"

# ------------------------------------------------------------------------------
# Status, core to pclk
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_status_cross.request", "u_status_cross.acknowledge"]
reason = "four-phase handshake of a status transfer, into u_status_cross.u_request_sync and u_ack_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_status_cross.status_theta", "u_status_cross.status_kappa", "u_status_cross.status_gain",
          "u_status_cross.status_index", "u_status_cross.status_slips", "u_status_cross.status_load_block",
          "u_status_cross.status_load_count"]
reason = "status snapshot, held until acknowledged and taken by the register file after the synchronized request"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# Each register file adds 4 mW to what its Liberty gives, so the drop
# analysis is conservative.
[power]
mode                        = "func"
macro_mw.fakeregfile_128x64 = 4.0

# The block's own power, less the register files' estimate, which no change
# to the block moves. Release 1.1 brings it 10% below release 1.0's 65.3 mW.
[[goal]]
figure = "block_power_mw"
value  = "power_mw - macro_power_mw"
max    = 58.7

# ------------------------------------------------------------------------------
# Metal-only change
# ------------------------------------------------------------------------------

# Release 1.2's final layout is the start. Its cells, fill, pins and outline
# stay, and so do every layer above M5 and the via up to M6, which the
# change does not use. The flag's flip-flop is a spare that joins the pclk
# tree as a new sink.
[frozen]
start  = "build/flow/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
except = ["spare_r00c03_flop"]
reason = "the flag's flip-flop is a spare flip-flop, clocked from a pclk leaf once it is taken into use"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0
