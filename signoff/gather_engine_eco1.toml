# ============================================================================
# gather_engine_eco1.toml : sign-off of ECO 1, picker spreads reads over bank groups
# ============================================================================

include = "signoff/gather_engine.limits.toml"
design  = "build/eco1/src/design.json"

# About 80,000 cells after the tree, so every tool's time-out is tripled.
patience = 3

# The base's final database. A trial on another routed run sets it with -D.
[vars]
base = "build/flow/results/asap7/gather_engine/base"

# ----------------------------------------------------------------------------
# Revision results
# ----------------------------------------------------------------------------
# make eco1 synthesizes the patched RTL on its own and edits the base's
# routed database.
[files]
synth = "build/eco1/flow/results/asap7/gather_engine/eco1/1_2_yosys.v"
odb   = "build/eco1/flow/results/asap7/gather_engine/eco1/6_final.odb"
gds   = "build/eco1/flow/results/asap7/gather_engine/eco1/6_final.gds"

# ----------------------------------------------------------------------------
# Held from the base
# ----------------------------------------------------------------------------
[frozen]
start  = "$base/6_final.odb"
keep   = ["clock_tree", "ports", "pins", "pin_order", "outline"]
except = ["u_read_picker.last_bank_valid$_SDFFE_PN0P_",
          "u_read_picker.last_read_bank[0]$_DFF_P_", "u_read_picker.last_read_bank[1]$_DFF_P_",
          "u_read_picker.last_read_bank[2]$_DFF_P_", "u_read_picker.last_read_bank[3]$_DFF_P_"]
reason = "the revision adds the picker's last_bank_valid as a sink of an existing leaf of the free clk branch and the four bits of last_read_bank as sinks of an existing leaf behind the command register's clock gate, whose enable they share; no clock cell is added, moved or resized"

# ----------------------------------------------------------------------------
# Size of the change
# ----------------------------------------------------------------------------
[[goal]]
figure = "eco_cells"
value  = "cells_added + cells_moved"
max    = 400

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Scan port budgets
# ----------------------------------------------------------------------------
# The limits give no budget to the scan ports outside shift. The chains stay
# connected there, so the ports keep the tester's share of the period, 40%.
[[timing.port]]
name       = "scan_*"
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 40]

# ----------------------------------------------------------------------------
# Register files
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

# ----------------------------------------------------------------------------
# Constant outputs and unread inputs
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["csr_bresp[0]", "csr_rresp"]
reason = "writes answer OKAY (00) or SLVERR (10) and reads always OKAY, so these response bits are 0"

[[allow]]
what   = "unread_input"
names  = ["csr_araddr[0]", "csr_araddr[1]", "csr_awaddr[0]", "csr_awaddr[1]"]
reason = "the registers are 32-bit words, so the two low bits of a byte address select nothing"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops get their scan twins before placement and are stitched into nine chains after it"

# ----------------------------------------------------------------------------
# Reset crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "core reset, asserted and released through the two-flop reset_sync on clk"

[[crossing]]
scheme = "reset"
from   = ["ctl_rst_n"]
modes  = ["func"]
reason = "control reset, asserted and released through the two-flop reset_sync on ctl_clk"

[[crossing]]
scheme = "other"
from   = ["rst_n", "ctl_rst_n"]
modes  = ["shift"]
reason = "test_mode passes the raw resets around the synchronizers, and the tester holds them during shift"

# ----------------------------------------------------------------------------
# Supply feed points
# ----------------------------------------------------------------------------
# Bumps stand on a 25 um checkerboard over the 217.7 x 146.9 um die, so each
# rail's bumps are 50 um apart along a row. Each 16 um pad feeds the M9 straps
# of its rail that it covers, at three points. flow/bump_sources.py writes this
# table from the floorplan database, and it changes only with the outline.
[power]
sources.VDD = [
  ["M9", 8.560, 5.607], ["M9", 8.560, 10.940], ["M9", 8.560, 16.273],
  ["M9", 51.760, 5.607], ["M9", 51.760, 10.940], ["M9", 51.760, 16.273],
  ["M9", 62.560, 5.607], ["M9", 62.560, 10.940], ["M9", 62.560, 16.273],
  ["M9", 105.760, 5.607], ["M9", 105.760, 10.940], ["M9", 105.760, 16.273],
  ["M9", 116.560, 5.607], ["M9", 116.560, 10.940], ["M9", 116.560, 16.273],
  ["M9", 159.760, 5.607], ["M9", 159.760, 10.940], ["M9", 159.760, 16.273],
  ["M9", 202.960, 5.607], ["M9", 202.960, 10.940], ["M9", 202.960, 16.273],
  ["M9", 213.760, 5.607], ["M9", 213.760, 10.940], ["M9", 213.760, 16.273],
  ["M9", 30.160, 30.607], ["M9", 30.160, 35.940], ["M9", 30.160, 41.273],
  ["M9", 40.960, 30.607], ["M9", 40.960, 35.940], ["M9", 40.960, 41.273],
  ["M9", 84.160, 30.607], ["M9", 84.160, 35.940], ["M9", 84.160, 41.273],
  ["M9", 127.360, 30.607], ["M9", 127.360, 35.940], ["M9", 127.360, 41.273],
  ["M9", 138.160, 30.607], ["M9", 138.160, 35.940], ["M9", 138.160, 41.273],
  ["M9", 181.360, 30.607], ["M9", 181.360, 35.940], ["M9", 181.360, 41.273],
  ["M9", 8.560, 55.607], ["M9", 8.560, 60.940], ["M9", 8.560, 66.273],
  ["M9", 51.760, 55.607], ["M9", 51.760, 60.940], ["M9", 51.760, 66.273],
  ["M9", 62.560, 55.607], ["M9", 62.560, 60.940], ["M9", 62.560, 66.273],
  ["M9", 105.760, 55.607], ["M9", 105.760, 60.940], ["M9", 105.760, 66.273],
  ["M9", 116.560, 55.607], ["M9", 116.560, 60.940], ["M9", 116.560, 66.273],
  ["M9", 159.760, 55.607], ["M9", 159.760, 60.940], ["M9", 159.760, 66.273],
  ["M9", 202.960, 55.607], ["M9", 202.960, 60.940], ["M9", 202.960, 66.273],
  ["M9", 213.760, 55.607], ["M9", 213.760, 60.940], ["M9", 213.760, 66.273],
  ["M9", 30.160, 80.607], ["M9", 30.160, 85.940], ["M9", 30.160, 91.273],
  ["M9", 40.960, 80.607], ["M9", 40.960, 85.940], ["M9", 40.960, 91.273],
  ["M9", 84.160, 80.607], ["M9", 84.160, 85.940], ["M9", 84.160, 91.273],
  ["M9", 127.360, 80.607], ["M9", 127.360, 85.940], ["M9", 127.360, 91.273],
  ["M9", 138.160, 80.607], ["M9", 138.160, 85.940], ["M9", 138.160, 91.273],
  ["M9", 181.360, 80.607], ["M9", 181.360, 85.940], ["M9", 181.360, 91.273],
  ["M9", 8.560, 105.607], ["M9", 8.560, 110.940], ["M9", 8.560, 116.273],
  ["M9", 51.760, 105.607], ["M9", 51.760, 110.940], ["M9", 51.760, 116.273],
  ["M9", 62.560, 105.607], ["M9", 62.560, 110.940], ["M9", 62.560, 116.273],
  ["M9", 105.760, 105.607], ["M9", 105.760, 110.940], ["M9", 105.760, 116.273],
  ["M9", 116.560, 105.607], ["M9", 116.560, 110.940], ["M9", 116.560, 116.273],
  ["M9", 159.760, 105.607], ["M9", 159.760, 110.940], ["M9", 159.760, 116.273],
  ["M9", 202.960, 105.607], ["M9", 202.960, 110.940], ["M9", 202.960, 116.273],
  ["M9", 213.760, 105.607], ["M9", 213.760, 110.940], ["M9", 213.760, 116.273],
  ["M9", 30.160, 130.607], ["M9", 30.160, 135.940], ["M9", 30.160, 141.273],
  ["M9", 40.960, 130.607], ["M9", 40.960, 135.940], ["M9", 40.960, 141.273],
  ["M9", 84.160, 130.607], ["M9", 84.160, 135.940], ["M9", 84.160, 141.273],
  ["M9", 127.360, 130.607], ["M9", 127.360, 135.940], ["M9", 127.360, 141.273],
  ["M9", 138.160, 130.607], ["M9", 138.160, 135.940], ["M9", 138.160, 141.273],
  ["M9", 181.360, 130.607], ["M9", 181.360, 135.940], ["M9", 181.360, 141.273],
]
sources.VSS = [
  ["M9", 35.560, 5.607], ["M9", 35.560, 10.940], ["M9", 35.560, 16.273],
  ["M9", 78.760, 5.607], ["M9", 78.760, 10.940], ["M9", 78.760, 16.273],
  ["M9", 89.560, 5.607], ["M9", 89.560, 10.940], ["M9", 89.560, 16.273],
  ["M9", 132.760, 5.607], ["M9", 132.760, 10.940], ["M9", 132.760, 16.273],
  ["M9", 175.960, 5.607], ["M9", 175.960, 10.940], ["M9", 175.960, 16.273],
  ["M9", 186.760, 5.607], ["M9", 186.760, 10.940], ["M9", 186.760, 16.273],
  ["M9", 3.160, 30.607], ["M9", 3.160, 35.940], ["M9", 3.160, 41.273],
  ["M9", 13.960, 30.607], ["M9", 13.960, 35.940], ["M9", 13.960, 41.273],
  ["M9", 57.160, 30.607], ["M9", 57.160, 35.940], ["M9", 57.160, 41.273],
  ["M9", 111.160, 30.607], ["M9", 111.160, 35.940], ["M9", 111.160, 41.273],
  ["M9", 154.360, 30.607], ["M9", 154.360, 35.940], ["M9", 154.360, 41.273],
  ["M9", 165.160, 30.607], ["M9", 165.160, 35.940], ["M9", 165.160, 41.273],
  ["M9", 208.360, 30.607], ["M9", 208.360, 35.940], ["M9", 208.360, 41.273],
  ["M9", 35.560, 55.607], ["M9", 35.560, 60.940], ["M9", 35.560, 66.273],
  ["M9", 78.760, 55.607], ["M9", 78.760, 60.940], ["M9", 78.760, 66.273],
  ["M9", 89.560, 55.607], ["M9", 89.560, 60.940], ["M9", 89.560, 66.273],
  ["M9", 132.760, 55.607], ["M9", 132.760, 60.940], ["M9", 132.760, 66.273],
  ["M9", 175.960, 55.607], ["M9", 175.960, 60.940], ["M9", 175.960, 66.273],
  ["M9", 186.760, 55.607], ["M9", 186.760, 60.940], ["M9", 186.760, 66.273],
  ["M9", 3.160, 80.607], ["M9", 3.160, 85.940], ["M9", 3.160, 91.273],
  ["M9", 13.960, 80.607], ["M9", 13.960, 85.940], ["M9", 13.960, 91.273],
  ["M9", 57.160, 80.607], ["M9", 57.160, 85.940], ["M9", 57.160, 91.273],
  ["M9", 111.160, 80.607], ["M9", 111.160, 85.940], ["M9", 111.160, 91.273],
  ["M9", 154.360, 80.607], ["M9", 154.360, 85.940], ["M9", 154.360, 91.273],
  ["M9", 165.160, 80.607], ["M9", 165.160, 85.940], ["M9", 165.160, 91.273],
  ["M9", 208.360, 80.607], ["M9", 208.360, 85.940], ["M9", 208.360, 91.273],
  ["M9", 35.560, 105.607], ["M9", 35.560, 110.940], ["M9", 35.560, 116.273],
  ["M9", 78.760, 105.607], ["M9", 78.760, 110.940], ["M9", 78.760, 116.273],
  ["M9", 89.560, 105.607], ["M9", 89.560, 110.940], ["M9", 89.560, 116.273],
  ["M9", 132.760, 105.607], ["M9", 132.760, 110.940], ["M9", 132.760, 116.273],
  ["M9", 175.960, 105.607], ["M9", 175.960, 110.940], ["M9", 175.960, 116.273],
  ["M9", 186.760, 105.607], ["M9", 186.760, 110.940], ["M9", 186.760, 116.273],
  ["M9", 3.160, 130.607], ["M9", 3.160, 135.940], ["M9", 3.160, 141.273],
  ["M9", 13.960, 130.607], ["M9", 13.960, 135.940], ["M9", 13.960, 141.273],
  ["M9", 57.160, 130.607], ["M9", 57.160, 135.940], ["M9", 57.160, 141.273],
  ["M9", 111.160, 130.607], ["M9", 111.160, 135.940], ["M9", 111.160, 141.273],
  ["M9", 154.360, 130.607], ["M9", 154.360, 135.940], ["M9", 154.360, 141.273],
  ["M9", 165.160, 130.607], ["M9", 165.160, 135.940], ["M9", 165.160, 141.273],
  ["M9", 208.360, 130.607], ["M9", 208.360, 135.940], ["M9", 208.360, 141.273],
]
