# Macro groups with one fault per group

# Name a port-A chip select, which the macros lack
dict set macro_groups "port-A select" [list input A_CS]

# Time the port-B write data, which is tied off
dict set macro_groups "port-B write data" [list input {B_DIN\[\d+\]}]

# Time the read delay trims, which have no setup or hold arc
dict set macro_groups "delay trims" [list input A_DLY B_DLY]
