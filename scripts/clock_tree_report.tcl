# Clock insertion delay and skew

set platform /opt/orfs/flow/platforms/asap7
set skew_limit_ps 40.0
set insertion_aim_ps 300.0

proc fail {message} {
    puts "clock_tree: FAIL $message"
    exit 1
}

# Inputs from the environment
foreach name {ODB SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "set $name (ODB=routed.odb SDC=constraints.sdc \[SPEF=routed.spef\] openroad -exit -no_init scripts/clock_tree_report.tcl)"
    }
    if {![file exists $::env($name)]} {
        fail "missing $name file $::env($name)"
    }
}
set spef ""
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    set spef $::env(SPEF)
    if {![file exists $spef]} {
        fail "missing SPEF file $spef"
    }
}

# Read the corner library lists of the platform
set config_file $platform/config.mk
if {![file exists $config_file]} {
    fail "missing platform configuration $config_file"
}
set handle [open $config_file]
set config [string map [list "\\\n" " "] [read $handle]]
close $handle
set templates [dict create]
foreach {corner variable} {slow WC_NLDM_LIB_FILES_T fast BC_NLDM_LIB_FILES_T} {
    if {![regexp -line "^export\\s+$variable\\s*=(.*)$" $config -> files]} {
        fail "no $variable in $config_file"
    }
    dict set templates $corner [string map [list {$(LIB_DIR)} $platform/lib/NLDM] [string trim $files]]
}

# Find the threshold flavours and macros in the database
define_corners slow fast
read_db $::env(ODB)
set block [ord::get_db_block]
set flavours [dict create]
set macros [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict set macros [$master getName] 1
    } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
        dict set flavours $flavour 1
    }
}
if {[dict size $flavours] == 0} {
    fail "no ASAP7 standard cells in $::env(ODB)"
}

# Read the libraries of each corner
foreach corner {slow fast} {
    set files {}
    foreach flavour [dict keys $flavours] {
        foreach template [dict get $templates $corner] {
            lappend files [string map [list PLACEHOLDER $flavour] $template]
        }
    }
    foreach macro [dict keys $macros] {
        lappend files $platform/lib/NLDM/$macro.lib
    }
    foreach file $files {
        if {![file exists $file]} {
            fail "missing library $file"
        }
        read_liberty -corner $corner $file
    }
    puts "clock_tree: $corner corner reads [llength $files] libraries for flavours [dict keys $flavours] and [dict size $macros] macro types"
}

# Constraints and parasitics. Clocks are propagated first, because the
# placement estimate leaves the wires of ideal clock nets out.
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {$spef ne ""} {
    read_spef -corner slow $spef
    read_spef -corner fast $spef
    puts "clock_tree: parasitics from $spef"
} else {
    if {[info exists ::env(RC_TCL)] && $::env(RC_TCL) ne ""} {
        source $::env(RC_TCL)
    } else {
        source $platform/setRC.tcl
    }
    estimate_parasitics -placement
    puts "clock_tree: parasitics estimated from placement"
}
set_propagated_clock [all_clocks]
report_worst_slack -max > /dev/null

# Latency by sink group: macros, each unit, and each tenth of the die on
# both axes, to show what sets the spread
proc report_groups {values pins} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set groups [dict create]
    foreach value $values {
        lassign $value insertion name
        set inst [sta::sta_to_db_inst [[dict get $pins $name] instance]]
        if {$inst eq "NULL" || $inst eq ""} {
            fail "no instance for clock pin $name"
        }
        set inst_name [$inst getName]
        if {[[$inst getMaster] isBlock]} {
            set unit "macro [[$inst getMaster] getName]"
        } else {
            set unit "unit [lindex [split $inst_name .] 0]"
        }
        lassign [$inst getLocation] x y
        set column [expr {10 * ($x - [$die xMin]) / ([$die xMax] - [$die xMin])}]
        set row [expr {10 * ($y - [$die yMin]) / ([$die yMax] - [$die yMin])}]
        foreach group [list $unit "column $column" "row $row"] {
            dict lappend groups $group $insertion
        }
    }
    foreach group [lsort -dictionary [dict keys $groups]] {
        set list [dict get $groups $group]
        set total 0.0
        foreach value $list {
            set total [expr {$total + $value}]
        }
        puts [format "clock_tree: group %-32s %6d sinks  mean %6.1f  min %6.1f  max %6.1f ps" \
                  $group [llength $list] [expr {$total / [llength $list]}] \
                  [tcl::mathfunc::min {*}$list] [tcl::mathfunc::max {*}$list]]
    }
}

# Collect register and macro clock pins of each clock
foreach clock_name {clk ring_clk} {
    if {[get_clocks -quiet $clock_name] eq ""} {
        fail "the SDC defines no clock $clock_name"
    }
}
set failures 0
set results {}
foreach clock_name {clk ring_clk} {
    set clock [get_clocks $clock_name]
    set pins [dict create]
    foreach pin [all_registers -clock $clock -clock_pins] {
        dict set pins [get_full_name $pin] $pin
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
            if {!([get_property $pin is_clock] || [get_property $pin is_register_clock])} {
                continue
            }
            foreach pin_clock [get_property $pin clocks] {
                if {[get_name $pin_clock] eq $clock_name} {
                    dict set pins [get_full_name $pin] $pin
                }
            }
        }
    }
    if {[dict size $pins] == 0} {
        fail "no register or macro clock pins on $clock_name"
    }
    set macro_count 0
    dict for {name pin} $pins {
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            incr macro_count
        }
    }
    set edges [$clock waveform]

    # Latest rising arrival at each pin for each corner
    set arrivals [dict create slow {} fast {}]
    set missing {}
    dict for {name pin} $pins {
        set found [dict create]
        foreach vertex [$pin vertices] {
            set iterator [$vertex path_iterator rise max]
            while {[$iterator has_next]} {
                set path [$iterator next]
                set tag [$path tag]
                if {![regexp {^\d+ (\S+) \S(max|min) (\S+) (\^|v)} $tag -> corner -> tag_clock edge]} {
                    $iterator finish
                    fail "unparsed timing tag at $name: $tag"
                }
                if {$tag_clock ne $clock_name} {
                    continue
                }
                set edge_time [expr {$edge eq "^" ? [lindex $edges 0] : [lindex $edges 1]}]
                set insertion [expr {([$path arrival] - $edge_time) * 1e12}]
                if {![dict exists $found $corner] || $insertion > [dict get $found $corner]} {
                    dict set found $corner $insertion
                }
            }
            $iterator finish
        }
        foreach corner {slow fast} {
            if {[dict exists $found $corner]} {
                dict lappend arrivals $corner [list [dict get $found $corner] $name]
            } else {
                lappend missing "$name ($corner)"
            }
        }
    }
    if {[llength $missing] > 0} {
        puts "clock_tree: FAIL [llength $missing] clock pins of $clock_name have no arrival, first [lrange $missing 0 4]"
        incr failures
    }

    # Mean, range and skew
    foreach corner {slow fast} {
        set values [lsort -real -index 0 [dict get $arrivals $corner]]
        if {[llength $values] == 0} {
            fail "no arrivals of $clock_name at the $corner corner"
        }
        set total 0.0
        foreach value $values {
            set total [expr {$total + [lindex $value 0]}]
        }
        set mean [expr {$total / [llength $values]}]
        set earliest [lindex $values 0]
        set latest [lindex $values end]
        set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
        puts [format "clock_tree: %-8s %-4s %6d sinks (%d macro pins)  insertion mean %6.1f ps  range %6.1f to %6.1f ps  skew %5.1f ps" \
                  $clock_name $corner [llength $values] $macro_count $mean [lindex $earliest 0] [lindex $latest 0] $skew]
        puts "clock_tree:                earliest [lindex $earliest 1], latest [lindex $latest 1]"
        lappend results [list $clock_name $corner $mean $skew]
        if {$clock_name eq "clk" && $corner eq "slow"} {
            report_groups $values $pins
        }
        if {$clock_name eq "clk" && $skew > $skew_limit_ps} {
            puts [format "clock_tree: FAIL skew of clk at the %s corner is %.1f ps, above %.0f ps" $corner $skew $skew_limit_ps]
            incr failures
        }
    }
}

# Insertion against the aim, for information
foreach result $results {
    lassign $result clock_name corner mean skew
    puts [format "clock_tree: %-8s %-4s mean insertion %6.1f ps against the aim of about %.0f ps (%+.0f%%)" \
              $clock_name $corner $mean $insertion_aim_ps [expr {100.0 * ($mean - $insertion_aim_ps) / $insertion_aim_ps}]]
}

if {$failures > 0} {
    fail "$failures clock tree checks failed"
}
puts "clock_tree: PASS, skew within clk at most $skew_limit_ps ps at both corners"
