# Hogfish fill database

read_db $::env(DB_IN)
set results $::env(RESULTS_DIR)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Remove the fill of an earlier run
set old [llength [$block getFills]]
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
}
puts "Fill: removed $old fill shapes of an earlier run"

# Add the metal fill, one rectangle a line in database units
set count 0
set list [open $::env(FILL_SHAPES)]
while {[gets $list line] >= 0} {
    lassign $line name x1 y1 x2 y2
    if {![info exists layers($name)]} {
        set layers($name) [$tech findLayer $name]
        if {$layers($name) eq "NULL"} {
            puts "Fill: FAIL (no layer $name in the technology)"
            exit 1
        }
    }
    odb::dbFill_create $block 0 0 $layers($name) $x1 $y1 $x2 $y2
    incr count
}
close $list
if {$count == 0} {
    puts "Fill: FAIL ($::env(FILL_SHAPES) holds no fill)"
    exit 1
}
puts "Fill: added $count fill shapes to the database"

write_def $results/final.def
write_db $results/final.odb
