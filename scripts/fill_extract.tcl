# Parasitics with and without the metal fill

set corner $::env(CORNER)
set results $::env(RESULTS_DIR)
set design $::env(DESIGN_NAME)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

proc say {text} { puts "Fill extract: $::corner: $text" }
proc fail {text} { say "FAIL ($text)"; exit 1 }
source scripts/check_annotation.tcl

# Take the fill list first, so that an empty one stops the run at once
set shapes_file $::env(FILL_SHAPES)
set shapes [open $shapes_file]
set fill_shapes [split [string trim [read $shapes]] "\n"]
close $shapes
if {![llength $fill_shapes]} { fail "$shapes_file holds no fill shapes" }
if {![dict exists {slow 1 typ 1 fast 1} $corner]} { fail "no corner $corner" }
say "[llength $fill_shapes] fill rectangles from $shapes_file"

# Load the corner's libraries, which the annotation check needs. The cells
# come from the platform's library, which sign-off reads.
set corner_name [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set macro_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$corner_name.lib
foreach macro $::env(MACROS) {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$macro_corner.lib
}

# Build the database from the DEF, as sign-off does
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
    if {[file exists $platform/lef/$macro.lef]} {
        read_lef $platform/lef/$macro.lef
    } else {
        read_lef $kit/sg13g2_sram/lef/$macro.lef
    }
}
read_def $::env(DEF_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Extract as sign-off does, with the cut resistances of the technology LEF, and
# scale to the corner
source scripts/lef_resistance.tcl
define_process_corner -ext_model_index 0 X
set factor [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
proc extract {name} {
    global results rules factor design corner
    set nominal $results/${design}_${corner}_${name}_nominal.spef
    set scaled $results/${design}_${corner}_$name.spef
    extract_parasitics -ext_model_file $rules
    write_spef $nominal
    exec python3 scripts/scale_spef.py $nominal $scaled $factor
    file delete $nominal
    return $scaled
}

# Place the fill's rectangles in database units, and see that they line up
# with the DEF's die before the first extraction
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set outside 0
set boxes {}
foreach shape $fill_shapes {
    lassign $shape layer_name x1 y1 x2 y2
    set x1 [expr {round($x1 * $units)}]
    set y1 [expr {round($y1 * $units)}]
    set x2 [expr {round($x2 * $units)}]
    set y2 [expr {round($y2 * $units)}]
    if {$x1 < [$die xMin] || $y1 < [$die yMin] || $x2 > [$die xMax] || $y2 > [$die yMax]} { incr outside }
    if {![info exists layers($layer_name)]} {
        set layers($layer_name) [$tech findLayer $layer_name]
        if {$layers($layer_name) eq "NULL"} { fail "no layer $layer_name in the technology" }
    }
    lappend boxes [list $layers($layer_name) $x1 $y1 $x2 $y2]
}
if {$outside} { fail "$outside fill rectangles reach outside the die, so the GDS does not line up with the DEF" }
if {[$block findNet metal_fill] ne "NULL"} { fail "the layout already has a net metal_fill" }

set spef_nofill [extract nofill]
say "extracted without fill, capacitance scaled by $factor"

# Add the fill as special wires of a ground net. The extractor takes these as
# grounded neighbours and skips fill objects of the database, so the
# capacitance that it adds is an upper bound of what floating fill adds.
set fill_net [odb::dbNet_create $block metal_fill]
$fill_net setSpecial
$fill_net setSigType GROUND
set fill_wire [odb::dbSWire_create $fill_net ROUTED]
foreach box $boxes {
    odb::dbSBox_create $fill_wire {*}$box FILLWIRE
}
say "added [llength [$fill_wire getWires]] fill rectangles to net metal_fill"
set spef_fill [extract fill]
say "extracted with fill"

# Total wire capacitance of each net, in pF, from the D_NET lines
proc net_capacitance {spef} {
    set in [open $spef]
    set names {}
    set found {}
    set section ""
    while {[gets $in line] >= 0} {
        if {[regexp {^\*([A-Z_]+)} $line - keyword]} { set section $keyword }
        if {$section eq "D_NET"} {
            lassign $line - key total
            dict set found [expr {[dict exists $names $key] ? [dict get $names $key] : $key}] $total
            set section ""
        } elseif {$section eq "NAME_MAP" && [regexp {^(\*\d+) (\S+)$} $line - key name]} {
            dict set names $key [string map {\\ {}} $name]
        }
    }
    close $in
    return $found
}
set nofill_caps [net_capacitance $spef_nofill]
set fill_caps [net_capacitance $spef_fill]
if {![dict size $nofill_caps]} { fail "$spef_nofill holds no nets" }
set nofill_total 0.0
set fill_total 0.0
dict for {net total} $nofill_caps {
    if {![dict exists $fill_caps $net]} { fail "$spef_fill has no net $net" }
    set nofill_total [expr {$nofill_total + $total}]
    set fill_total [expr {$fill_total + [dict get $fill_caps $net]}]
}
if {[dict size $fill_caps] != [dict size $nofill_caps]} {
    fail "$spef_fill holds [dict size $fill_caps] nets, $spef_nofill [dict size $nofill_caps]"
}
set added [expr {$fill_total - $nofill_total}]
say [format "wire capacitance %.1f pF without fill, %.1f pF with fill, %+.1f pF (%+.2f%%) over %d nets" \
    $nofill_total $fill_total $added [expr {100 * $added / $nofill_total}] [dict size $nofill_caps]]

# Grounded fill can only add capacitance. Less, or none, means that the fill
# overlaps the wires or was not seen at all.
if {$added <= 0} { fail [format "fill changes the wire capacitance by %.1f pF" $added] }

# Read each SPEF back and see every driver annotated
foreach spef [list $spef_nofill $spef_fill] {
    read_spef $spef
    check_annotation $spef
}
say "PASS ([file tail $spef_nofill], [file tail $spef_fill])"
