# Netlist of a flow database

foreach name {ODB NETLIST} {
    if {![info exists ::env($name)]} {
        puts "write_netlist: FAIL variable $name is not set"
        exit 1
    }
}
if {![file exists $::env(ODB)]} {
    puts "write_netlist: FAIL missing database $::env(ODB)"
    exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]

# Find the physical-only masters (tap, fill, decap) to leave out
set physical {}
set counts [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $counts $name]} {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0} {
            lappend physical $name
        }
    }
    dict incr counts $name
}
set removed 0
foreach name $physical {
    puts "write_netlist: leaving out [dict get $counts $name] x $name"
    incr removed [dict get $counts $name]
}

# Write the netlist
write_verilog -remove_cells $physical $::env(NETLIST)
puts "write_netlist: wrote $::env(NETLIST) with [expr {[llength [$block getInsts]] - $removed}] instances"
exit 0
