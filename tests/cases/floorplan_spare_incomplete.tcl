# Spare cluster 0 without its mux

odb::dbInst_destroy [$block findInst spare_c000_mux_0]
