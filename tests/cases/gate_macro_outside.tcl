# Descriptor macro hanging over the east edge of the core

set block [ord::get_db_block]
set moved [$block findInst u_engine.u_mem_d.g_64x64.u_macro]
$moved setPlacementStatus PLACED
lassign [$moved getLocation] x y
$moved setLocation [expr {[[$block getCoreArea] xMax] - 50000}] $y
$moved setPlacementStatus FIRM
