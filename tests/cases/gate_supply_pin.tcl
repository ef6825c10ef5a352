# One standard cell with its power pin off the grid

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    [$inst findITerm VDD] disconnect
    puts "Case: [$inst getName] has no VDD"
    break
}
