# Usage: CLOCK_DB=routed.odb CLOCK_SDC=routed.sdc CLOCK_SPEF=routed.spef CLOCK_CORNER=slow
#        CLOCK_LIB_FILES="..." CLOCK_ACTIVITY=workload.saif CLOCK_ACTIVITY_SCOPE=tb/dut
#        CLOCK_WORK=folder (layout tool) scripts/clock_report.tcl
# The report goes to CLOCK_WORK/clock_CORNER.txt.

foreach lib $::env(CLOCK_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(CLOCK_DB)

# The written constraints name the slow library in their driving cells. We
# drop that name, so that each corner takes the cell from its own library.
set corner $::env(CLOCK_CORNER)
set file [open $::env(CLOCK_SDC)]
set constraints [read $file]
close $file
if {[regsub -all -- {-library \S+ } $constraints {} constraints]} {
    set copy [file join $::env(CLOCK_WORK) clock_$corner.sdc]
    set file [open $copy w]
    puts -nonewline $file $constraints
    close $file
    read_sdc $copy
} else {
    read_sdc $::env(CLOCK_SDC)
}
# Without a SPEF (a trial before routing) the wires are estimated from the
# placement, and the report ends after the arrivals.
set estimated [expr {$::env(CLOCK_SPEF) eq ""}]
if {$estimated} {
    estimate_parasitics -placement
} else {
    read_spef $::env(CLOCK_SPEF)
}
set_propagated_clock [all_clocks]
set_cmd_units -time ps
set report [open [file join $::env(CLOCK_WORK) clock_$corner.txt] w]

# Insertion delay and skew from the late arrival of the rising edge at every
# flop's clock pin. report_clock_skew only looks at pairs that share a path,
# so the spread over all flops of a clock is the stricter figure.
puts $report [format "%-8s %-8s %6s %9s %9s %9s %9s %10s" corner clock flops min_ps mean_ps max_ps skew_ps early_min_ps]
foreach clock [get_clocks *] {
    set name [get_name $clock]
    set pins [all_registers -clock $name -edge_triggered -clock_pins]
    if {![llength $pins]} {
        error "clock $name reaches no flop"
    }
    set late {}
    set early {}
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        set first [get_property $pin arrival_min_rise]
        if {![string is double -strict $arrival] || ![string is double -strict $first]} {
            error "no arrival at [get_full_name $pin]: $arrival $first"
        }
        lappend late $arrival
        lappend early $first
    }
    set late [lsort -real $late]
    set sum 0.0
    foreach arrival $late {
        set sum [expr {$sum + $arrival}]
    }
    set low [lindex $late 0]
    set high [lindex $late end]
    puts $report [format "%-8s %-8s %6d %9.1f %9.1f %9.1f %9.1f %10.1f" $corner $name [llength $pins] \
        $low [expr {$sum / [llength $late]}] $high [expr {$high - $low}] [lindex [lsort -real $early] 0]]
}

if {$estimated} {
    puts $report "\n$corner   parasitics estimated from the placement"
    close $report
    exit
}

# Clock wire: every net from a clock port through buffers, inverters and
# clock gates down to the register pins, routed length from the database.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc passes_clock {inst} {
    set cell [get_lib_cells -quiet [[$inst getMaster] getName]]
    if {$cell eq ""} {
        return 0
    }
    expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]
        || [get_property $cell is_clock_gate]}
}
puts $report [format "\n%-8s %-8s %6s %12s" corner clock nets wire_um]
foreach port {clk_adc pclk} {
    set pending [list [[$block findBTerm $port] getNet]]
    set seen {}
    set length 0
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            error "clock net [$net getName] has no routed wire"
        }
        set length [expr {$length + [$wire getLength]}]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![passes_clock $inst]} {
                continue
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend pending [$out getNet]
                }
            }
        }
    }
    puts $report [format "%-8s %-8s %6d %12.1f" $corner $port [dict size $seen] [expr {double($length) / $dbu}]]
}

# Leaf reach: the longest Manhattan distance in each tree from a leaf
# buffer or inverter's output pin to a register clock pin that it drives.
# Registers hung straight on a clock gate or a port have no leaf.
proc pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        error "pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape"
    }
    list $x $y
}
puts $report [format "\n%-8s %-8s %6s %12s  %s" corner clock leaves leaf_sink_um "farthest leaf and sink"]
foreach clock [get_clocks *] {
    set name [get_name $clock]
    set leaves {}
    set farthest -1
    foreach pin [all_registers -clock $name -edge_triggered -clock_pins] {
        set sink [sta::sta_to_db_pin $pin]
        set net [$sink getNet]
        if {$net eq "NULL"} {
            error "register clock pin [get_full_name $pin] is on no net"
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set cell [lindex [get_lib_cells -quiet [[[$driver getInst] getMaster] getName]] 0]
        if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
            continue
        }
        dict set leaves [$driver getInst] 1
        lassign [pin_point $driver] x0 y0
        lassign [pin_point $sink] x1 y1
        set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$distance > $farthest} {
            set farthest $distance
            set leaf [string map {\\ {}} [[$driver getInst] getName]]
            set far_sink [string map {\\ {}} "[[$sink getInst] getName]/[[$sink getMTerm] getName]"]
        }
    }
    if {![dict size $leaves]} {
        puts $report [format "%-8s %-8s %6d %12s  %s" $corner $name 0 - -]
        continue
    }
    puts $report [format "%-8s %-8s %6d %12.1f  %s to %s" $corner $name [dict size $leaves] \
        [expr {double($farthest) / $dbu}] $leaf $far_sink]
}

# Clock power: the clock network's group of the power report, at the
# constraints' clock rates.
with_output_to_variable power {
    report_power -digits 4
}
if {![regexp -line {^Clock\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $power -> internal switching leakage total]} {
    error "no clock line in the power report"
}
puts $report [format "\n%-8s clock power %.3f mW (internal %.3f, switching %.3f, leakage %.4f)" $corner \
    [expr {1e3 * $total}] [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $leakage}]]

with_output_to_variable skew {
    report_clock_skew -digits 1
}
puts $report "\n[string trim $skew]"

# Clock gating of clk_adc
# Each flop is followed down from the pin with the gates it passes. The
# gates are found by the Liberty clock-gate property, because the repair
# resizes them to other masters. Every corner's report carries these lines,
# although they do not depend on the corner, so that each report stands alone.
set flops {}
foreach pin [all_registers -clock clk_adc -edge_triggered -clock_pins] {
    dict set flops [sta::sta_to_db_pin $pin] 1
}
set pending [list [list [[$block findBTerm clk_adc] getNet] {}]]
set seen {}
set reached 0
set gated 0
set gates {}
while {[llength $pending]} {
    lassign [lindex $pending 0] net above
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[dict exists $flops $iterm]} {
            incr reached
            if {[llength $above]} {
                incr gated
            }
            foreach gate $above {
                dict incr gates $gate
            }
            continue
        }
        if {![$iterm isInputSignal] || ![passes_clock $inst]} {
            continue
        }
        set below $above
        if {[get_property [get_lib_cells [[$inst getMaster] getName]] is_clock_gate]} {
            lappend below [$inst getName]
            dict incr gates [$inst getName] 0
        }
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend pending [list [$out getNet] $below]
            }
        }
    }
}
if {$reached != [dict size $flops]} {
    error "only $reached of [dict size $flops] clk_adc flops are reached from the pin"
}
if {![dict size $gates]} {
    error "no clock gate on clk_adc"
}

# Functional enable of each gate
# The pin comes from the master's clock_gate_enable_pin attribute, which keeps
# the scan enable apart. Each library file is read once.
set enable_pins {}
set library_texts {}
set enables {}
foreach gate [dict keys $gates] {
    set inst [$block findInst $gate]
    set master [[$inst getMaster] getName]
    if {![dict exists $enable_pins $master]} {
        set library [[lindex [get_lib_cells $master] 0] liberty_library]
        set file_name [$library filename]
        if {![dict exists $library_texts $file_name]} {
            set file [open $file_name]
            if {[string match *.gz $file_name]} {
                zlib push gunzip $file
            }
            dict set library_texts $file_name [read $file]
            close $file
        }
        set text [dict get $library_texts $file_name]
        if {![regexp -indices "\\ycell\\s*\\(\\s*\"?$master\"?\\s*\\)" $text header]} {
            error "no cell $master in $file_name"
        }
        set text [string range $text [lindex $header 1] end]
        if {[regexp -indices {\ycell\s*\(} $text next]} {
            set text [string range $text 0 [lindex $next 0]]
        }
        set found {}
        foreach line [split $text \n] {
            regexp {^\s*pin\s*\(\s*"?([^")\s]+)} $line -> pin
            if {[regexp {clock_gate_enable_pin\s*:\s*"?true} $line]} {
                lappend found $pin
            }
        }
        if {[llength $found] != 1} {
            error "cell $master in $file_name has [llength $found] clock-gate enable pins"
        }
        dict set enable_pins $master [lindex $found 0]
    }
    set iterm [$inst findITerm [dict get $enable_pins $master]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "gate $gate has no net on its enable pin [dict get $enable_pins $master]"
    }
    dict set enables $gate [string map {\\ {}} [[$iterm getNet] getName]]
}

# Enable activity on the workload
# The entries are the simulator's, one a net of the scope, with names escaped
# as in SAIF.
set activity_file $::env(CLOCK_ACTIVITY)
if {![file exists $activity_file] || [file size $activity_file] == 0} {
    error "no activity in $activity_file"
}
set scope [split $::env(CLOCK_ACTIVITY_SCOPE) /]
set path {}
set in_scope 0
set scope_nets 0
set duration ""
set unit_ns ""
set states {}
set file [open $activity_file]
while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {[regexp {^\(TIMESCALE\s+([0-9.]+)\s*(fs|ps|ns|us)\)$} $line -> number unit]} {
        set unit_ns [expr {$number * [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $unit]}]
    } elseif {[regexp {^\(DURATION\s+([0-9.]+)\)$} $line -> duration]} {
    } elseif {[regexp {^\(INSTANCE\s+(\S+)$} $line -> name]} {
        lappend path $name
    } elseif {$line eq "(NET"} {
        set in_scope [expr {$path eq $scope}]
    } elseif {[regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\)} $line -> name low high unknown]} {
        if {$in_scope} {
            incr scope_nets
            dict set states [string map {\\ {}} $name] [list $low $high $unknown]
        }
    } elseif {$line eq ")"} {
        if {$in_scope} {
            set in_scope 0
        } else {
            set path [lrange $path 0 end-1]
        }
    } elseif {![regexp {^\((SAIFILE|SAIFVERSION|DIRECTION|DESIGN|PROGRAM_NAME|VENDOR|VERSION|DIVIDER|DATE)\y} $line]} {
        error "unreadable line in $activity_file: $line"
    }
}
close $file
if {$duration eq "" || $duration <= 0 || $unit_ns eq ""} {
    error "$activity_file gives no duration or time scale"
}
if {!$scope_nets} {
    error "$activity_file holds no net of [join $scope /]"
}

# Duty is the time at 1 over the whole window, and an enable that is unknown
# for part of the window has none.
set missing {}
foreach {gate enable} $enables {
    if {![dict exists $states $enable]} {
        lappend missing "$enable ($gate)"
        continue
    }
    lassign [dict get $states $enable] low high unknown
    if {$low + $high + $unknown != $duration} {
        error "the entry of $enable spans [expr {$low + $high + $unknown}], the window $duration"
    }
    if {$unknown > 0} {
        error "enable $enable of $gate is unknown for $unknown of $duration"
    }
    dict set duties $gate [expr {double($high) / $duration}]
}
if {[llength $missing]} {
    error "no activity in $activity_file for the enables [join $missing {, }]"
}

puts $report [format "\n%-8s %-8s gated flops %d of %d (%.1f%%)" $corner clk_adc $gated [dict size $flops] \
    [expr {100.0 * $gated / [dict size $flops]}]]
puts $report [format "\n%-8s %-48s %6s %11s" corner gate flops enable_duty]
set weighted 0.0
set behind 0
foreach gate [lsort -dictionary [dict keys $gates]] {
    set count [dict get $gates $gate]
    set duty [dict get $duties $gate]
    puts $report [format "%-8s %-48s %6d %11.4f" $corner [string map {\\ {}} $gate] $count $duty]
    set weighted [expr {$weighted + $count * $duty}]
    incr behind $count
}
if {!$behind} {
    error "no flop behind the clk_adc gates"
}
puts $report [format "%-8s %-8s enable duty %.4f weighted by flops, workload over %.1f ns" $corner clk_adc \
    [expr {$weighted / $behind}] [expr {$duration * $unit_ns}]]
close $report
