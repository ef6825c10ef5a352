# A spare flop, and one register of the design with its clock tied low

source tests/cases/spare_flop.tcl
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbpq* [[$inst getMaster] getName]]} continue
    set clock [$inst findITerm CLK]
    $clock disconnect
    $clock connect [tie_low [$inst getName]_case]
    puts "Case: [$inst getName] has its clock tied low"
    break
}
