# Usage: CLOCK_DB=routed.odb CLOCK_SDC=routed.sdc CLOCK_SPEF=routed.spef CLOCK_CORNER=slow
#        CLOCK_LIB_FILES="..." CLOCK_WORK=folder (layout tool) scripts/clock_report.tcl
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
regsub -all -- {-library \S+ } $constraints {} constraints
set copy [file join $::env(CLOCK_WORK) clock_$corner.sdc]
set file [open $copy w]
puts -nonewline $file $constraints
close $file
read_sdc $copy
read_spef $::env(CLOCK_SPEF)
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
close $report
