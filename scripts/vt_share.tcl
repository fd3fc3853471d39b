# Threshold flavour share of standard cells

set slvt_limit_pct 35.0

proc fail {message} {
    puts "vt_share: FAIL $message"
    exit 1
}

if {![info exists ::env(ODB)] || $::env(ODB) eq ""} {
    fail "set ODB (ODB=final.odb openroad -exit -no_init scripts/vt_share.tcl)"
}
if {![file exists $::env(ODB)]} {
    fail "missing database $::env(ODB)"
}
read_db $::env(ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "no block in $::env(ODB)"
}

# Count cells by flavour, leaving out physical cells and macros
set counts [dict create R 0 L 0 SL 0 SRAM 0]
set physical 0
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        incr macros
        continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
            || [regexp {^(FILLER|FILLERxp5|DECAP|TAPCELL)} $name]} {
        incr physical
        continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $name -> flavour]} {
        fail "cell master $name of [$inst getName] has no threshold flavour"
    }
    dict incr counts $flavour
}

set total 0
foreach flavour [dict keys $counts] {
    incr total [dict get $counts $flavour]
}
if {$total == 0} {
    fail "no standard cells in $::env(ODB)"
}
puts "vt_share: [$block getName] from $::env(ODB)"
puts "vt_share: $total standard cells, $physical fill, tap and decap cells and $macros macros left out"
foreach {flavour label} {R RVT L LVT SL SLVT SRAM SRAM} {
    set count [dict get $counts $flavour]
    puts [format "vt_share: %-5s %7d cells  %5.1f%%" $label $count [expr {100.0 * $count / $total}]]
}

set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share > $slvt_limit_pct} {
    fail [format "SLVT share %.1f%% is above %.0f%%" $share $slvt_limit_pct]
}
puts [format "vt_share: PASS, SLVT share %.1f%% (at most %.0f%%)" $share $slvt_limit_pct]
