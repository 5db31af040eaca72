# Spare cells of a routed layout: kinds, flavours and regions, area, leakage
# at the typical and slow corners, the spares in use, and the farthest
# register from a cluster

define_corners typical slow
foreach lib $::env(TYPICAL_LIB_FILES) {
    read_liberty -corner typical $lib
}
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
read_db $::env(SPARE_DB)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
foreach corner {typical slow} {
    read_spef -corner $corner $::env(SPARE_SPEF)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORT_FILE) w]
proc say {line} {
    global report
    puts $line
    puts $report $line
}

# Spares; one is in use once its output drives a net
set spares {}
set cell_area 0.0
set spare_area 0.0
set cell_count 0
set used {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]] || [string match FILLER* [$master getName]]
        || [string match sg13g2_fill_* [$master getName]] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    incr cell_count
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[odb::dbBoolProperty_find $inst spare] eq "NULL"} {
        continue
    }
    set spare_area [expr {$spare_area + $area}]
    lappend spares $inst
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
            && ![string match *_tie [[$iterm getNet] getName]]} {
            lappend used $inst
        }
    }
}
if {![llength $spares]} {
    error "the layout has no spare cells"
}

# A spare in use has no input left on a tie net, and a free one has every
# input on its own cluster's tie net
set faults {}
foreach inst $spares {
    if {[regexp {^TIE|^sg13g2_tie} [[$inst getMaster] getName]]} {
        continue
    }
    set cluster [join [lrange [split [$inst getName] _] 0 2] _]
    set in_use [expr {[lsearch -exact $used $inst] >= 0}]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set net [$iterm getNet]
        set name [expr {$net eq "NULL" ? "" : [$net getName]}]
        if {$in_use && [string match *_tie $name]} {
            lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is in use but still tied"
        } elseif {!$in_use && $name ne "${cluster}_tie"} {
            lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is free but on net '$name'"
        }
    }
}

# Kinds and flavours by region
set regions {}
set kinds {}
set flavours {}
set centres {}
foreach inst $spares {
    set parts [split [$inst getName] _]
    set region [lindex $parts 1]
    set kind [lindex $parts end-1]
    dict set regions $region [lindex $parts 2] 1
    dict incr kinds $kind
    dict incr count_by $region,$kind
    # IHP has one threshold flavour and no suffix for it
    if {![regexp {_([A-Z]+)$} [[$inst getMaster] getName] -> flavour]} {
        set flavour single
    }
    dict incr flavours $flavour
    set box [$inst getBBox]
    dict lappend boxes [join [lrange $parts 0 2] _] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
say [format "spares: %d cells in %d clusters, %.2f um2, %.2f%% of the cell area (%d cells, %.1f um2)" \
    [llength $spares] [dict size $boxes] $spare_area [expr {100 * $spare_area / $cell_area}] $cell_count $cell_area]
say "flavours: [join [lmap {flavour count} $flavours {format "%s %d" $flavour $count}] {, }]"
say ""
set kind_names [lsort [dict keys $kinds]]
say [format "%-12s %8s %s" region clusters [join [lmap kind $kind_names {format %6s $kind}] ""]]
foreach region [dict keys $regions] {
    say [format "%-12s %8d %s" $region [dict size [dict get $regions $region]] \
        [join [lmap kind $kind_names {
            format %6d [expr {[dict exists $count_by $region,$kind] ? [dict get $count_by $region,$kind] : 0}]
        }] ""]]
}
say [format "%-12s %8d %s" total [dict size $boxes] [join [lmap kind $kind_names {format %6d [dict get $kinds $kind]}] ""]]

# Leakage of the spares against the whole layout's
say ""
proc leakage {corner cells} {
    with_output_to_variable text {
        report_power -instances $cells -corner $corner -digits 6
    }
    set total 0.0
    foreach line [split $text \n] {
        if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> internal switching leak sum name]
            && [string is double -strict $leak]} {
            set total [expr {$total + $leak}]
        }
    }
    return $total
}
proc design_leakage {corner} {
    with_output_to_variable text {
        report_power -corner $corner -digits 6
    }
    if {![regexp {\nTotal\s+\S+\s+\S+\s+(\S+)} $text -> leak]} {
        error "no total in the power report at $corner"
    }
    return $leak
}
set spare_cells [lmap inst $spares {get_cells [$inst getName]}]
foreach corner {typical slow} {
    set spare_leakage [leakage $corner $spare_cells]
    set total [design_leakage $corner]
    say [format "leakage %-8s spares %.4f uW of %.3f uW (%.2f%%)" $corner [expr {1e6 * $spare_leakage}] \
        [expr {1e6 * $total}] [expr {100 * $spare_leakage / $total}]]
}

# Spares in use
say ""
say "spares in use: [llength $used]"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $used] {
    lassign [$inst getLocation] x y
    say [format "  %-32s %-24s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# The farthest register from the nearest cluster, centre to origin
set centres {}
dict for {cluster coordinates} $boxes {
    set xs {}
    set ys {}
    foreach {x0 y0 x1 y1} $coordinates {
        lappend xs $x0 $x1
        lappend ys $y0 $y1
    }
    lappend centres [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
}
set farthest 0
set register ""
set registers 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [odb::dbBoolProperty_find $inst spare] ne "NULL"} {
        continue
    }
    incr registers
    lassign [$inst getLocation] x y
    set nearest 1e18
    foreach {cx cy} $centres {
        set nearest [expr {min($nearest, abs($x - $cx) + abs($y - $cy))}]
    }
    if {$nearest > $farthest} {
        set farthest $nearest
        set register [$inst getName]
    }
}
set farthest_um [expr {$farthest / $dbu}]
say ""
say [format "distance: %d registers, the farthest (%s) lies %.1f um from the nearest cluster, at most %g planned" \
    $registers $register $farthest_um $::env(SPARE_DISTANCE)]
foreach fault $faults {
    say "FAIL $fault"
}
close $report
if {[llength $faults]} {
    error "[llength $faults] spare pins are wired wrongly"
}
if {$farthest_um > $::env(SPARE_DISTANCE)} {
    error "a register lies farther from the spares than planned"
}
