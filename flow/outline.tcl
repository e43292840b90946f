# Frozen outline
set outline_cell_area 12824.4
set outline_macro_area 24730.0
set outline_utilization 0.62
set outline_die {0 0 307.800 205.200}
set outline_core {2.160 2.160 305.640 203.040}
