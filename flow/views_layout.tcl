# ============================================================================
# views_layout.tcl : abstract LEF and netlist with supply pins
# ============================================================================

read_db $::env(VIEW_DB)

write_abstract_lef -bloat_occupied_layers $::env(VIEW_BASE).lef

# Every placed cell is kept, taps and fillers too, for a netlist that matches
# the layout.
write_verilog -include_pwr_gnd $::env(VIEW_BASE)_pg.v
