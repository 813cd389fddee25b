# Instance boxes of a placed database with their unit, for scripts/unit_picture.py
# openroad -exit -no_init -db DATABASE scripts/unit_map.tcl, with OUT in the environment
if {![info exists ::env(OUT)] || [ord::get_db_block] eq "NULL"} {
    puts "unit_map: FAIL give a database with -db and the output file in OUT"
    exit 1
}
set block [ord::get_db_block]
set core [$block getCoreArea]
set channel [open $::env(OUT) w]
set units 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set property [odb::dbStringProperty_find $inst unit]
    set unit [expr {$property eq "NULL" ? "none" : [$property getValue]}]
    if {$property ne "NULL"} {
        incr units
    }
    if {[$master isBlock]} {
        set unit macro
    } elseif {[string match *tap* [$master getName]]} {
        set unit tap
    }
    set name [string map {\\ {}} [$inst getName]]
    if {[$inst findITerm Q] ne "NULL"} {
        if {[regexp {^u_active_list\.(g_entry|head)} $name]} {
            set unit array_list
        } elseif {[regexp {^u_band_walker\.(copy|outline|g_copy)} $name]} {
            set unit array_walker
        }
    }
    puts $channel "[expr {[$box xMin] - [$core xMin]}] [expr {[$box yMin] - [$core yMin]}] [$box getDX] [$box getDY] $unit"
}
close $channel
if {$units == 0} {
    puts "unit_map: FAIL no instance carries a unit (the database predates global placement)"
    exit 1
}
