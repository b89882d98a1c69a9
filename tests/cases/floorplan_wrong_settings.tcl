# Floorplan settings with one fault per target

source flow/settings.tcl

# Start from a denser outline
set start_utilization 60

# Swap the north and south banks
set north_banks {1 2 3}
set south_banks {4 5 6}

# Drop the halos
set macro_halo 0

# Move the register port to the west edge
dict set pin_sides west {core_clk core_rst_n in_* reg_*}
dict set pin_sides north {cfg_clk cfg_rst_n}

# Route signals on TopMetal1
set signal_layers {Metal1 TopMetal1}

# Ask for one chain too many on core_clk
set scan_chains {core_clk 8 cfg_clk 1}
