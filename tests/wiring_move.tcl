# Wiring cases: move one shape

read_db $::env(DB_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set case $::env(CASE)
set step 10

proc fail {text} {
    puts "Wiring cases: FAIL ($text)"
    exit 1
}

# Decode a wire into a list of operations that the encoder takes back
proc decode {net wire} {
    set operations {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {1} {
        set opcode [$decoder next]
        switch -- $opcode {
            0 { lappend operations [list path [$decoder getLayer] [$decoder getWireType]] }
            4 { lappend operations [list point {*}[$decoder getPoint]] }
            5 { lappend operations [list point {*}[$decoder getPoint_ext]] }
            6 { lappend operations [list via [$decoder getVia]] }
            7 { lappend operations [list techvia [$decoder getTechVia]] }
            8 { lappend operations [list rect {*}[$decoder getRect]] }
            11 { lappend operations [list rule [$decoder getRule]] }
            12 { break }
            default { return {} }
        }
    }
    return $operations
}

# Find a path of exactly one straight segment, with nothing drawn after its
# second point, so that it can move across its direction and stay whole
proc lone_segment {operations} {
    set count [llength $operations]
    for {set index 0} {$index < $count} {incr index} {
        set start $index
        if {[lindex $operations $index 0] ne "path"} continue
        incr index
        if {[lindex $operations $index 0] eq "rule"} { incr index }
        if {[lindex $operations $index 0] ne "point" || [lindex $operations $index+1 0] ne "point"} continue
        set after [lindex $operations $index+2 0]
        if {$after ne "" && $after ne "path"} continue
        lassign [lrange [lindex $operations $index] 1 2] x1 y1
        lassign [lrange [lindex $operations $index+1] 1 2] x2 y2
        if {($x1 == $x2) != ($y1 == $y2)} {
            return $index
        }
    }
    return -1
}

# Write the operations back into the wire
proc encode {wire operations} {
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set count [llength $operations]
    for {set index 0} {$index < $count} {incr index} {
        set operation [lindex $operations $index]
        switch -- [lindex $operation 0] {
            path {
                lassign $operation - layer type
                if {[lindex $operations $index+1 0] eq "rule"} {
                    incr index
                    $encoder newPath $layer $type [lindex $operations $index 1]
                } else {
                    $encoder newPath $layer $type
                }
            }
            point { $encoder addPoint {*}[lrange $operation 1 end] }
            via { $encoder addVia [lindex $operation 1] }
            techvia { $encoder addTechVia [lindex $operation 1] }
            rect { $encoder addRect {*}[lrange $operation 1 end] }
        }
    }
    $encoder end
}

switch -- $case {
    unchanged {
        puts "Wiring cases: database written back unchanged"
    }
    segment {
        # Move the first lone segment, in net name order, across its direction
        set moved 0
        set names {}
        foreach net [$block getNets] {
            dict set names [$net getName] $net
        }
        foreach name [lsort [dict keys $names]] {
            set net [dict get $names $name]
            if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
            set operations [decode $net [$net getWire]]
            set index [lone_segment $operations]
            if {$index < 0} continue
            set first [lindex $operations $index]
            set second [lindex $operations $index+1]
            if {[lindex $first 1] == [lindex $second 1]} {
                set shift [list $step 0]
            } else {
                set shift [list 0 $step]
            }
            foreach position [list $index [expr {$index + 1}]] {
                set operation [lindex $operations $position]
                lset operation 1 [expr {[lindex $operation 1] + [lindex $shift 0]}]
                lset operation 2 [expr {[lindex $operation 2] + [lindex $shift 1]}]
                lset operations $position $operation
            }
            encode [$net getWire] $operations
            puts "Wiring cases: moved segment [lrange $first 1 2] to [lrange $second 1 2] of net [$net getName] by $shift"
            set moved 1
            break
        }
        if {!$moved} {
            fail "no signal net has a lone segment to move"
        }
    }
    box {
        # Move the first box of the first special wire across its length
        set net [$block findNet $::env(SPECIAL_NET)]
        if {$net eq "NULL"} {
            fail "no net $::env(SPECIAL_NET)"
        }
        set swire [lindex [$net getSWires] 0]
        set box ""
        foreach candidate [$swire getWires] {
            if {![$candidate isVia]} {
                set box $candidate
                break
            }
        }
        if {$box eq ""} {
            fail "net $::env(SPECIAL_NET) has no plain box"
        }
        set layer [$box getTechLayer]
        set shape [$box getWireShapeType]
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lassign $rect x1 y1 x2 y2
        if {$x2 - $x1 >= $y2 - $y1} {
            set moved [list $x1 [expr {$y1 + $step}] $x2 [expr {$y2 + $step}]]
        } else {
            set moved [list [expr {$x1 + $step}] $y1 [expr {$x2 + $step}] $y2]
        }
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire $layer {*}$moved $shape
        puts "Wiring cases: moved [$layer getName] box $rect of net $::env(SPECIAL_NET) to $moved"
    }
    default {
        fail "no case $case"
    }
}

write_db $::env(DB_OUT)
