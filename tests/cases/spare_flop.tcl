# One spare flop, added as the spare stage adds it

set ::env(SPARE_PLAN) hogfish64/spares.tcl
set block [ord::get_db_block]
set stdcells [[ord::get_db] findLib sg13g2_stdcell]

proc tie_low {name} {
    set tie [odb::dbInst_create $::block [$::stdcells findMaster sg13g2_tielo] ${name}_tie]
    set net [odb::dbNet_create $::block ${name}_tie_net]
    [$tie findITerm L_LO] connect $net
    $tie setDoNotTouch 1
    return $net
}

set spare [odb::dbInst_create $block [$stdcells findMaster sg13g2_dfrbpq_1] eco_spare_case_dfrbpq_0]
set net [tie_low eco_spare_case_dfrbpq_0]
foreach pin {CLK D RESET_B} { [$spare findITerm $pin] connect $net }
$spare setDoNotTouch 1
global_connect
puts "Case: [$spare getName] has its clock, data and reset tied low"
