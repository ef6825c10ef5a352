# Descriptor macro left unplaced

set block [ord::get_db_block]
[$block findInst u_engine.u_mem_d.g_64x64.u_macro] setPlacementStatus UNPLACED
