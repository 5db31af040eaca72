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

with_output_to_variable skew {
    report_clock_skew -digits 1
}
puts $report "\n[string trim $skew]"
close $report
