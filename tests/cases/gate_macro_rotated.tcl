# Descriptor macro turned a quarter

set block [ord::get_db_block]
set turned [$block findInst u_engine.u_mem_d.g_64x64.u_macro]
$turned setPlacementStatus PLACED
$turned setOrient R90
$turned setPlacementStatus FIRM
