# ECO 2: the register bits whose reset value changes, and the spares that carry each change
#
# set    the bit now resets to 1. Its released data net feeds the spare logic, which ORs in the reset:
#        an AO22 with both inputs of each pair joined, or a NOR2 and an inverter.
# clear  the bit now resets to 0. Its data comes from an inverter, whose input the NOR2 spare takes with the
#        reset, in the inverter's place.
# The spares are those of the specification's section on ECO 2, the nearest free ones of each kind.
set eco_changes {
    {registers.block_timeout[10] clear {spare_c012_nor2_1}}
    {registers.block_timeout[11] set   {spare_c012_mux_0}}
    {registers.pause_limit[0]    set   {spare_c003_mux_0}}
    {registers.pause_limit[1]    set   {spare_c012_nor2_0 spare_c012_inv_0}}
    {registers.pause_limit[2]    set   {spare_c003_nor2_0 spare_c003_inv_0}}
}

# The register that ends the core reset; its inverted output is high while the core is in reset
set eco_reset_register core_reset.reset_n_out
