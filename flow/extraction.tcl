# Extraction rules by corner
# The slow corner takes the kit's maximum RC rules and the fast corner its
# minimum, as sign-off does. The technology LEF gives the cuts no resistance,
# so each cut takes the kit's contact resistance from its Magic technology
# (milliohms there). The platform's own pattern rules, used before run r17,
# read about 11% less wire RC at ss, so the ECO repaired against delays and
# slews that sign-off then saw as misses.
set extraction_rules [dict create \
    ss $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
    ff $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre \
    tt $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre]

proc set_cut_resistances {} {
    set magic_names {mcon mcon via m2c via2 m3c via3 via3 via4 via4}
    set ohms {}
    set tech_file [open $::env(PDK_ROOT)/sky130A/libs.tech/magic/sky130A.tech]
    foreach line [split [read $tech_file] \n] {
        if {[regexp {^\s*contact\s+(\S+)\s+(\d+)\s*$} $line -> name milliohms]} { dict set ohms $name [expr {$milliohms / 1000.0}] }
    }
    close $tech_file
    foreach {layer name} $magic_names {
        if {![dict exists $ohms $name]} { error "no contact resistance for $name in the kit's Magic technology" }
        [[ord::get_db_tech] findLayer $layer] setResistance [dict get $ohms $name]
    }
}

proc extract_corner {corner} {
    global extraction_rules
    set_cut_resistances
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file [dict get $extraction_rules $corner]
}
