read_db $::env(LAYOUT_DB)

# every routing layer over the block is closed, so the top routes across it only above M7
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/evsched.lef

# the netlist keeps taps, fill and decap, so that it matches the GDS for LVS at the top
write_verilog $::env(VIEW_DIR)/evsched.v
