# Usage: LAYOUT_DB=placed.odb REPORT_FILE=out.txt (layout tool) scripts/layout_report.tcl, with the kit settings exported

define_corners typical slow
foreach lib $::env(TYPICAL_LIB_FILES) {
    read_liberty -corner typical $lib
}
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
read_db $::env(LAYOUT_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set report [open $::env(REPORT_FILE) w]
proc say {line} {
    global report
    puts $line
    puts $report $line
}

proc box_area {box} {
    global dbu
    expr {double([$box dx]) * [$box dy] / $dbu / $dbu}
}

proc report_box {name box} {
    global dbu
    say [format "%-8s %9.3f %9.3f %9.3f %9.3f  %8.2f x %7.2f um  %10.1f um2" $name \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}] \
        [expr {double([$box dx]) / $dbu}] [expr {double([$box dy]) / $dbu}] [box_area $box]]
}

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
report_box die $die
report_box core $core

# Utilization
# Fill and decap take no part; taps do, as they hold sites for good.
proc counted {inst} {
    expr {[[$inst getMaster] getType] ne "CORE_SPACER"}
}
proc cell_area {inst} {
    global dbu
    set master [$inst getMaster]
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

set total 0.0
set cells 0
foreach inst [$block getInsts] {
    if {[counted $inst]} {
        set total [expr {$total + [cell_area $inst]}]
        incr cells
    }
}
say [format "utilization %.1f%% (%d cells, %.1f um2)" [expr {100 * $total / [box_area $core]}] $cells $total]

set regions [$block getRegions]
if {[llength $regions]} {
    say [format "%-12s %7s %10s %10s %7s" region cells cell_um2 region_um2 util]
}
foreach region $regions {
    set region_area 0.0
    foreach box [$region getBoundaries] {
        set region_area [expr {$region_area + [box_area $box]}]
    }
    set area 0.0
    set members 0
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            if {[counted $inst]} {
                set area [expr {$area + [cell_area $inst]}]
                incr members
            }
        }
    }
    say [format "%-12s %7d %10.1f %10.1f %6.1f%%" [$region getName] $members $area $region_area \
        [expr {100 * $area / $region_area}]]
}

# Threshold mix, by the cells' name suffixes from fastest to slowest
set bars_missed 0
set suffixes [expr {[info exists ::env(VT_SUFFIXES)] ? $::env(VT_SUFFIXES) : ""}]
if {![llength $suffixes]} {
    say "vt: the kit has a single flavour"
} else {
    set logic 0
    foreach suffix $suffixes {
        dict set counts $suffix 0
    }
    foreach inst [$block getInsts] {
        set type [[$inst getMaster] getType]
        if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} {
            continue
        }
        incr logic
        set name [[$inst getMaster] getName]
        foreach suffix $suffixes {
            if {[string match *$suffix $name]} {
                dict incr counts $suffix
                break
            }
        }
    }
    set matched 0
    foreach suffix $suffixes {
        set count [dict get $counts $suffix]
        incr matched $count
        dict set shares $suffix [expr {100.0 * $count / $logic}]
        say [format "vt %-4s %7d cells %5.1f%%" $suffix $count [dict get $shares $suffix]]
    }
    if {$matched != $logic} {
        error "[expr {$logic - $matched}] cells carry none of the suffixes $suffixes"
    }
    set fastest [lindex $suffixes 0]
    set slowest [lindex $suffixes end]
    if {[dict get $shares $fastest] > $::env(VT_FASTEST_MOST)} {
        say [format "FAIL %s cells are %.1f%%, over %s%%" $fastest [dict get $shares $fastest] $::env(VT_FASTEST_MOST)]
        set bars_missed 1
    }
    if {[dict get $shares $slowest] < $::env(VT_SLOWEST_LEAST)} {
        say [format "FAIL %s cells are %.1f%%, under %s%%" $slowest [dict get $shares $slowest] $::env(VT_SLOWEST_LEAST)]
        set bars_missed 1
    }
}

# Leakage at the default activity
# The libraries of both kits give leakage per input state, so the activity
# moves this figure. mk/power.mk reports it on the sustained workload.
foreach corner {typical slow} {
    with_output_to_variable power {
        report_power -corner $corner
    }
    if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $power -> internal switching leakage sum]
        || ![string is double -strict $leakage]} {
        puts $power
        error "no total line in the power report of corner $corner"
    }
    say [format "leakage %-8s %.4g mW, default activity" $corner [expr {1000.0 * $leakage}]]
}

close $report
exit $bars_missed
