# Wiring dump

read_db $::env(DB_IN)
set block [ord::get_db_block]
set output $::env(WIRING_OUT)

proc say {text} { puts "Wiring dump: $text" }

proc fail {text} {
    puts "Wiring dump: FAIL ($text)"
    exit 1
}

# Give a rule's width and name, or the layer's own width
proc wire_width {layer rule} {
    if {$rule eq "NULL"} {
        return "[$layer getWidth] -"
    }
    set name [[$rule getNonDefaultRule] getName]
    return "[$rule getWidth] $name"
}

# Write one segment with its lower end first, so that the direction in which
# the router drew it does not count
proc segment {kind layer rule type start end} {
    lassign $start x1 y1 ext1
    lassign $end x2 y2 ext2
    if {$x2 < $x1 || ($x2 == $x1 && $y2 < $y1)} {
        lassign [list $x2 $y2 $ext2 $x1 $y1 $ext1] x1 y1 ext1 x2 y2 ext2
    }
    return [join [list $kind [$layer getName] "$x1 $y1 $ext1" "$x2 $y2 $ext2" [wire_width $layer $rule] $type] \t]
}

# Decode a net's wire into segments, vias and patches. Every path, also one
# that starts at a junction, hands its first point back as a POINT, so the
# current point is set there and each later point closes a segment.
proc wire_shapes {net wire} {
    set shapes {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set point {}
    while {1} {
        set opcode [$decoder next]
        switch -- $opcode {
            0 - 1 - 2 - 3 {
                set layer [$decoder getLayer]
                set type [$decoder getWireType]
                set kind [expr {$opcode == 3 ? "virtual" : "segment"}]
                set rule NULL
                set point {}
            }
            4 - 5 {
                if {$opcode == 4} {
                    set next [concat [$decoder getPoint] -]
                } else {
                    set next [$decoder getPoint_ext]
                }
                if {$point ne ""} {
                    # A point repeated without extension draws nothing
                    if {!([lrange $point 0 1] eq [lrange $next 0 1] && [lindex $point 2] eq "-" && [lindex $next 2] eq "-")} {
                        lappend shapes [segment $kind $layer $rule $type $point $next]
                    }
                }
                set point $next
            }
            6 - 7 {
                if {$point eq ""} {
                    fail "net [$net getName] has a via before any point"
                }
                if {$opcode == 6} {
                    set name [[$decoder getVia] getName]
                } else {
                    set name [[$decoder getTechVia] getName]
                }
                lassign $point x y
                lappend shapes [join [list via $name "$x $y" $type] \t]
                set layer [$decoder getLayer]
                set point [list $x $y -]
            }
            8 {
                if {$point eq ""} {
                    fail "net [$net getName] has a patch before any point"
                }
                lassign $point x y
                lassign [$decoder getRect] x1 y1 x2 y2
                set box "[expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]"
                lappend shapes [join [list patch [$layer getName] $box $type] \t]
            }
            9 - 10 {}
            11 {
                set rule [$decoder getRule]
            }
            12 {
                break
            }
            default {
                fail "net [$net getName] holds wire opcode $opcode, which the dump does not read"
            }
        }
    }
    return $shapes
}

# List every box of a special net's wires
proc special_shapes {net} {
    set shapes {}
    foreach swire [$net getSWires] {
        set type [$swire getWireType]
        set shield [$swire getShield]
        set shield [expr {$shield eq "NULL" ? "-" : [$shield getName]}]
        foreach box [$swire getWires] {
            set rect "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            set shape [$box getWireShapeType]
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                lappend shapes [join [list svia [$via getName] $rect $shape $type $shield] \t]
            } else {
                lappend shapes [join [list sbox [[$box getTechLayer] getName] $rect $shape $type $shield] \t]
            }
        }
    }
    return $shapes
}

# Write the nets by name, each with its shapes sorted
set file [open $output w]
fconfigure $file -buffering full -buffersize 1048576
puts $file "units\t[$block getDefUnits]"
set signal 0
set special 0
set count 0
set names {}
foreach net [$block getNets] {
    dict set names [$net getName] $net
}
foreach name [lsort [dict keys $names]] {
    set net [dict get $names $name]
    if {[$net isSpecial]} {
        set use special
        incr special
    } else {
        set use signal
        incr signal
    }
    puts $file [join [list net $name [$net getSigType] [$net getWireType] $use] \t]
    set shapes [special_shapes $net]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        lappend shapes {*}[wire_shapes $net $wire]
    }
    foreach shape [lsort $shapes] {
        puts $file "$name\t$shape"
    }
    incr count [llength $shapes]
}
set fills [llength [$block getFills]]
puts $file "fills\t$fills"
close $file
if {$signal + $special == 0} {
    fail "$::env(DB_IN) holds no nets"
}
say "$signal signal nets, $special special nets, $count shapes, $fills fill shapes left out"
