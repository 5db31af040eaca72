# Power and threshold mix of a routed design on the sustained workload, run by mk/power.mk

# Design
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
define_corners typical slow fast
foreach lib $::env(TYPICAL_LIB_FILES) {
    read_liberty -corner typical $lib
}
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_def $::env(POWER_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Functional mode, as in the sign-off power check
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
foreach corner {typical slow fast} {
    read_spef -corner $corner $::env(POWER_SPEF)
}

set rows {}
proc row {quantity unit value} {
    global rows
    lappend rows [list $quantity $unit $value]
}

set scratch [file rootname $::env(POWER_OUT)]_report.txt
proc power_totals {corner} {
    global scratch
    report_power -corner $corner -digits 4 > $scratch
    set file [open $scratch]
    set report [read $file]
    close $file
    puts $report
    if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $report -> internal switching leakage total]
        || ![string is double -strict $leakage] || ![string is double -strict $total]} {
        error "no total line in the power report of corner $corner"
    }
    list $leakage $total
}

# Activity file
# The simulator writes one entry a net of the scope and none for the cells'
# pins, which is all that read_saif annotates below the top. We give each
# net's figures to every pin on it instead.
set saif_file $::env(POWER_SAIF)
if {![file exists $saif_file] || [file size $saif_file] == 0} {
    error "no activity in $saif_file"
}
set scope [split $::env(POWER_SCOPE) /]
set path {}
set in_scope 0
set duration ""
set unit_seconds ""
set entries {}
set file [open $saif_file]
while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {[regexp {^\(TIMESCALE\s+([0-9.]+)\s*(fs|ps|ns|us|ms|s)\)$} $line -> number unit]} {
        set unit_seconds [expr {$number * [dict get {fs 1e-15 ps 1e-12 ns 1e-9 us 1e-6 ms 1e-3 s 1.0} $unit]}]
    } elseif {[regexp {^\(DURATION\s+([0-9.]+)\)$} $line -> duration]} {
    } elseif {[regexp {^\(INSTANCE\s+(\S+)$} $line -> name]} {
        lappend path $name
    } elseif {$line eq "(NET"} {
        set in_scope [expr {$path eq $scope}]
    } elseif {[regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)( \(IG \d+\))?\)$} $line \
                   -> name t0 t1 tx tc]} {
        if {$in_scope} {
            lappend entries [regsub -all {\\(.)} $name {\1}] $t0 $t1 $tx $tc
        }
    } elseif {$line eq ")"} {
        if {$in_scope} {
            set in_scope 0
        } else {
            set path [lrange $path 0 end-1]
        }
    } elseif {![regexp {^\((SAIFILE|SAIFVERSION|DIRECTION|DESIGN|PROGRAM_NAME|VENDOR|VERSION|DIVIDER|DATE)\y} $line]} {
        error "unreadable line in $saif_file: $line"
    }
}
close $file
if {$duration eq "" || $duration <= 0 || $unit_seconds eq ""} {
    error "$saif_file gives no duration or time scale"
}
if {![llength $entries]} {
    error "$saif_file holds no net of [join $scope /]"
}

# The window must be the sustained part of the run, so a file from another
# run or window fails here.
set window_ns [expr {$duration * $unit_seconds * 1e9}]
if {abs($window_ns - $::env(POWER_WINDOW_NS)) > 0.005} {
    error [format "the activity spans %.3f ns, the sustained window %.3f ns" $window_ns $::env(POWER_WINDOW_NS)]
}

# Default activity
foreach corner {typical slow fast} {
    puts "default activity, $corner"
    dict set default $corner [power_totals $corner]
}

# Workload activity
# Nets that stay unknown throughout keep their state at one half and never
# toggle. Densities go per the libraries' time unit.
set per_unit [expr {[sta::time_ui_sta 1.0] / ($duration * $unit_seconds)}]
set missing 0
set unknown 0
foreach {name t0 t1 tx tc} $entries {
    set net [get_nets -quiet $name]
    if {![llength $net]} {
        incr missing
        continue
    }
    if {$t0 + $t1 == 0} {
        set duty 0.5
        incr unknown
    } else {
        set duty [expr {double($t1) / ($t0 + $t1)}]
    }
    set density [expr {$tc * $per_unit}]
    set pins [get_pins -quiet -of_objects $net]
    if {[llength $pins]} {
        set_power_activity -pins $pins -density $density -duty $duty
    }
    set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
    if {[llength $ports]} {
        set_power_activity -input_ports $ports -density $density -duty $duty
    }
}
puts [format "activity: %d nets over %.1f ns, %d not in the design, %d unknown throughout" \
    [expr {[llength $entries] / 5}] $window_ns $missing $unknown]

# Annotation
report_activity_annotation -report_unannotated > $scratch
set file [open $scratch]
set annotation [read $file]
close $file
puts $annotation
set annotated 0
set unannotated ""
foreach line [split $annotation \n] {
    if {[regexp {^\s*unannotated\s+(\d+)\s*$} $line -> unannotated]} {
    } elseif {[regexp {^\s*([a-z_]+)\s+(\d+)\s*$} $line -> origin count]} {
        incr annotated $count
    }
}
if {$unannotated eq "" || $annotated == 0} {
    error "no annotation counts in the report"
}
set coverage [expr {100.0 * $annotated / ($annotated + $unannotated)}]
puts [format "pins annotated %d of %d (%.2f%%)" $annotated [expr {$annotated + $unannotated}] $coverage]
row "activity window" ns [format %.1f $window_ns]
row "nets in the activity" nets [expr {[llength $entries] / 5}]
row "nets not in the design" nets $missing
row "nets unknown throughout" nets $unknown
row "pins annotated" pins $annotated
row "pins in all" pins [expr {$annotated + $unannotated}]
row "share of pins annotated" % [format %.2f $coverage]

# Power on the workload
foreach corner {typical slow fast} {
    puts "workload activity, $corner"
    lassign [dict get $default $corner] default_leakage
    lassign [power_totals $corner] leakage total
    row "leakage $corner default activity" uW [format %.4g [expr {1e6 * $default_leakage}]]
    row "leakage $corner workload" uW [format %.4g [expr {1e6 * $leakage}]]
    row "total power $corner workload" mW [format %.4g [expr {1e3 * $total}]]
}

# Threshold mix
# Cells that drive a clock net form the clock tree, clock gates included. The
# shares count logic and clock-tree cells and leave out fill, taps and
# endcaps, as the layout report does.
set suffixes [expr {[info exists ::env(VT_SUFFIXES)] ? $::env(VT_SUFFIXES) : ""}]
proc flavour_name {suffix} {
    return "[string range $suffix 1 end]VT"
}
set flavours [lmap suffix $suffixes {flavour_name $suffix}]
if {![llength $flavours]} {
    set flavours all
}
proc flavour {name} {
    global suffixes
    if {![llength $suffixes]} {
        return all
    }
    foreach suffix $suffixes {
        if {[string match *$suffix $name]} {
            return [flavour_name $suffix]
        }
    }
    error "cell $name carries none of the suffixes $suffixes"
}

proc drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

proc cell_group {inst} {
    set type [[$inst getMaster] getType]
    if {$type eq "CORE_SPACER"} {
        return fill
    } elseif {$type eq "CORE_WELLTAP"} {
        return taps
    } elseif {[string match ENDCAP* $type]} {
        return endcaps
    } elseif {[drives_clock $inst]} {
        return "clock tree [flavour [[$inst getMaster] getName]]"
    }
    return "logic [flavour [[$inst getMaster] getName]]"
}

set groups {}
foreach kind $flavours {
    lappend groups "logic $kind"
}
foreach kind $flavours {
    lappend groups "clock tree $kind"
}
lappend groups taps endcaps fill
foreach group $groups {
    dict set cells $group 0
    dict set area $group 0.0
}
foreach inst [$block getInsts] {
    set group [cell_group $inst]
    set master [$inst getMaster]
    dict incr cells $group
    dict set area $group [expr {[dict get $area $group] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
foreach group $groups {
    row $group cells [dict get $cells $group]
    row $group um2 [format %.2f [dict get $area $group]]
}

set missed {}
if {[llength $suffixes]} {
    set counted 0
    foreach kind $flavours {
        incr counted [expr {[dict get $cells "logic $kind"] + [dict get $cells "clock tree $kind"]}]
    }
    foreach kind $flavours {
        dict set shares $kind [expr {100.0 * ([dict get $cells "logic $kind"] + [dict get $cells "clock tree $kind"]) / $counted}]
        row "$kind share of logic and clock-tree cells" % [format %.1f [dict get $shares $kind]]
    }
    set fastest [lindex $flavours 0]
    set slowest [lindex $flavours end]
    if {[dict get $shares $fastest] > $::env(VT_FASTEST_MOST)} {
        lappend missed [format "%s cells are %.1f%%, over %s%%" $fastest [dict get $shares $fastest] $::env(VT_FASTEST_MOST)]
    }
    if {[dict get $shares $slowest] < $::env(VT_SLOWEST_LEAST)} {
        lappend missed [format "%s cells are %.1f%%, under %s%%" $slowest [dict get $shares $slowest] $::env(VT_SLOWEST_LEAST)]
    }
    row "threshold mix limits" "" [expr {[llength $missed] ? "missed" : "met"}]
}
if {!$::env(POWER_VT_LIMITS)} {
    set missed {}
}

set file [open $::env(POWER_OUT) w]
foreach entry $rows {
    puts $file [join $entry ,]
}
close $file

# Verdict
set failures $missed
if {$coverage < $::env(POWER_COVERAGE_LEAST)} {
    lappend failures [format "the activity annotates %.2f%% of the pins, under %s%%" $coverage $::env(POWER_COVERAGE_LEAST)]
}
foreach failure $failures {
    puts "FAIL $failure"
}
exit [expr {[llength $failures] > 0}]
