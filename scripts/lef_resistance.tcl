# Layer resistance from the technology LEF

set tech_lef [open $platform/lef/sg13g2_tech.lef]
set layer ""
set restored {}
foreach line [split [read $tech_lef] "\n"] {
    if {[regexp {^LAYER (\S+)} $line -> name]} {
        set layer [[ord::get_db_tech] findLayer $name]
    } elseif {[regexp {^END } $line]} {
        set layer ""
    } elseif {$layer ni {"" NULL} && [regexp {^\s*RESISTANCE\s+(RPERSQ\s+)?([0-9.]+)\s*;} $line -> - ohms]} {
        $layer setResistance $ohms
        lappend restored "[$layer getName] $ohms"
    }
}
close $tech_lef
