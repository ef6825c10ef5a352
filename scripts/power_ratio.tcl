# Power of one bench run

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set results $::env(POWER_RESULTS)
set run $::env(POWER_RUN)

# Read the typical corner alone, as the sign-off power check does
set supply 1.2
set liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $liberty
foreach macro $::env(MACROS) {
    read_liberty $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
read_db $::env(POWER_DB)
read_sdc $::env(SDC_FILE)
puts "Power: corner typ_1p20V_25C at $supply V, cells from [file tail $liberty]"

# Propagate the clocks through the tree. A placed database has no tree yet, so
# its clocks stay ideal, because one unbuffered clock net would give every
# register an extrapolated slew.
if {$::env(POWER_PARASITICS) ne "placement"} {
    set_propagated_clock [all_clocks]
}

# Load the parasitics
switch $::env(POWER_PARASITICS) {
    spef {
        read_spef $::env(POWER_SPEF)
        puts "Power: parasitics from $::env(POWER_SPEF)"
    }
    extract {
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $results/${run}_extracted.spef
        read_spef $results/${run}_extracted.spef
        puts "Power: parasitics extracted from the routed layout"
    }
    placement {
        source $platform/setRC.tcl
        estimate_parasitics -placement
        puts "Power: parasitics estimated from the placement"
    }
}

# Index the signal nets and input ports by unescaped name
set supplies {}
foreach port [get_ports *] {
    if {[get_property $port direction] in {power ground}} {
        lappend supplies [get_full_name $port]
    }
}
set nets [dict create]
foreach net [get_nets *] {
    set name [string map {\\ {}} [get_full_name $net]]
    if {$name ni $supplies} {
        dict set nets $name $net
    }
}
set clock_ports [lmap clock [get_clocks *] {get_full_name [get_property $clock sources]}]
set dumped [dict create]
set inputs [dict create]
foreach port [get_ports -filter "direction == input" *] {
    if {[get_full_name $port] ni $clock_ports} {
        dict set inputs [get_full_name $port] $port
    }
}

# Give every pin of a net the toggles and duty that the simulation counted on
# that net. The dump names the nets of the flat netlist, and read_saif
# annotates only pins that the file names, so it is read here.
set scope [split $::env(ACTIVITY_SCOPE) .]
set period [get_property [get_clocks clk] period]
puts [format "Power: clock clk period %.3f ns in %s" $period [file tail $::env(SDC_FILE)]]
set file [open $::env(ACTIVITY_FILE)]
set path {}
set in_nets 0
set duration 0
set tick 0
set matched 0
set missing 0
set unknown 0
while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {[regexp {^\(TIMESCALE\s+(\d+)\s*(\w+)\)} $line -> scale unit]} {
        set tick [expr {$scale * [dict get {s 1.0 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15} $unit] * 1e9}]
    } elseif {[regexp {^\(DURATION\s+(\d+)\)} $line -> duration]} {
    } elseif {[regexp {^\(INSTANCE\s+(\S+)} $line -> name]} {
        lappend path $name
    } elseif {$line eq "(NET"} {
        set in_nets 1
    } elseif {$line eq ")"} {
        if {$in_nets} {
            set in_nets 0
        } else {
            set path [lrange $path 0 end-1]
        }
    } elseif {$in_nets && $path eq $scope && $duration > 0
              && [regexp {^\((\S+)\s+\(T0 (\d+)\)\s*\(T1 (\d+)\)\s*\(TX (\d+)\)\s*\(TC (\d+)\)} $line -> name t0 t1 tx tc]} {
        set name [string map {\\ {}} $name]
        if {![dict exists $nets $name]} {
            incr missing
            continue
        }
        if {$tx > 0} {
            incr unknown
        }
        set activity [expr {$tc * $period / ($duration * $tick)}]
        dict set dumped $name [expr {$tc / ($duration * $tick * 1e-9)}]
        set duty [expr {double($t1) / $duration}]
        set pins [get_pins -quiet -of_objects [dict get $nets $name]]
        if {[llength $pins]} {
            set_power_activity -pins $pins -activity $activity -duty $duty -clock clk
        }
        if {[dict exists $inputs $name]} {
            set_power_activity -input_ports [dict get $inputs $name] -activity $activity -duty $duty -clock clk
        }
        incr matched
    }
}
close $file
puts [format "Activity: %s, window %.1f us" $::env(ACTIVITY_FILE) [expr {$duration * $tick / 1000.0}]]
puts "Activity: $matched nets matched, $missing nets of the dump not in the design, $unknown nets at X for a while"
puts "Activity: [dict size $dumped] of [dict size $nets] nets annotated"

# Count the pins whose activity is known. Pins that a clock port reaches only
# through buffers keep the clock's own rate whatever is set on them, so they
# count when the dump saw their net run at that rate. Pins tied by case
# analysis are constant.
set pins 0
set known 0
set clock_pins 0
set clock_known 0
foreach pin [get_pins *] {
    lassign [get_property $pin activity] density duty origin
    set good [expr {$origin in {user constant}}]
    if {$origin eq "clock"} {
        set name [string map {\\ {}} [get_full_name [get_nets -of_objects $pin]]]
        if {[dict exists $dumped $name]} {
            set good [expr {abs([dict get $dumped $name] - $density) <= 0.02 * $density}]
        }
    }
    incr pins
    incr known $good
    if {[get_property $pin direction] eq "input" && [llength [get_property $pin clocks]]} {
        incr clock_pins
        incr clock_known $good
    }
}
puts "Activity: $known of $pins pins annotated"
puts "Activity: $clock_known of $clock_pins clock pins annotated"

# Report each root clock gate's output as a share of the clock's edges
foreach gate [get_cells -filter "ref_name =~ sg13g2_*lgcp_*" *] {
    set output [get_pins -of_objects $gate -filter "direction == output"]
    set activity [get_property $output activity]
    puts [format "Branch: %s runs %.3f of the clock's edges" [get_full_name $gate] [expr {[lindex $activity 0] * $period * 1e-9 / 2.0}]]
}

# Report power by group and the highest instances
report_power -digits 4
report_power -digits 6 -format json > $results/${run}_power.json
report_power -digits 4 > $results/${run}_power.rpt
report_power -instances [get_cells *] -highest_power_instances 20 -digits 4 > $results/${run}_instances.rpt
puts "Power: report $results/${run}_power.json"
