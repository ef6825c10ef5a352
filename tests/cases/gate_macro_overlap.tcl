# Descriptor macro pushed onto the profile macro

set block [ord::get_db_block]
set moved [$block findInst u_engine.u_mem_d.g_64x64.u_macro]
$moved setPlacementStatus PLACED
set fixed [$block findInst u_engine.u_mem_p.g_512x64.u_macro]
lassign [$fixed getLocation] x y
$moved setLocation [expr {$x + 100000}] $y
$moved setPlacementStatus FIRM
