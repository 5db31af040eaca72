# Usage: HANDOFF_TECH_LEF=tech.lef HANDOFF_LEF=block.lef HANDOFF_LIB=block_CORNER.lib HANDOFF_CORNER=slow
#        HANDOFF_WORK=folder HANDOFF_OPTIMISM=ps HANDOFF_PESSIMISM=ps openroad -no_splash -exit scripts/handoff_timing.tcl
# HANDOFF_WORK holds what scripts/handoff_flat.tcl wrote for the same corner.

source [file join [file dirname [info script]] handoff_slack.tcl]
set corner $::env(HANDOFF_CORNER)
set work $::env(HANDOFF_WORK)
set optimism $::env(HANDOFF_OPTIMISM)
set pessimism $::env(HANDOFF_PESSIMISM)
set netlist_ports [file join $work netlist_ports.tsv]
set flat_slacks [file join $work flat_$corner.tsv]
set clock_arrivals [file join $work clocks_$corner.tsv]
set cell_sdc [file join $work cell_$corner.sdc]
foreach name [list $::env(HANDOFF_TECH_LEF) $::env(HANDOFF_LEF) $::env(HANDOFF_LIB) $netlist_ports $flat_slacks \
    $clock_arrivals $cell_sdc] {
    if {![file readable $name]} {
        error "missing $name"
    }
}

set faults {}
proc fault {message} {
    global faults
    lappend faults $message
    if {[llength $faults] <= 20} {
        puts "FAULT $message"
    }
}

proc read_table {name} {
    set file [open $name]
    set rows [lmap line [split [string trim [read $file]] \n] {split $line \t}]
    close $file
    return $rows
}

# Views
read_lef $::env(HANDOFF_TECH_LEF)
read_lef $::env(HANDOFF_LEF)
read_liberty $::env(HANDOFF_LIB)
set master [[ord::get_db] findMaster raisin_dec]
if {$master eq "NULL"} {
    error "the LEF has no raisin_dec"
}
set cell [get_lib_cells -quiet */raisin_dec]
if {[llength $cell] != 1} {
    error "the Liberty has no raisin_dec"
}

# Pins and directions
# Signal pins must agree in all three views. Supply pins are in the LEF and
# stand as pg_pin groups in the Liberty, and the netlist has none.
set lef_pins {}
foreach mterm [$master getMTerms] {
    set type [$mterm getSigType]
    set direction [string tolower [$mterm getIoType]]
    if {$type in {POWER GROUND}} {
        set direction [string tolower $type]
    }
    dict set lef_pins [$mterm getName] $direction
}
set lib_pins {}
set iterator [$cell liberty_port_iterator]
while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_bus]} {
        set members [$port member_iterator]
        while {[$members has_next]} {
            set bit [$members next]
            dict set lib_pins [get_name $bit] [get_property $bit direction]
        }
        $members finish
    } else {
        dict set lib_pins [get_name $port] [get_property $port direction]
    }
}
$iterator finish
set netlist_pins {}
foreach row [read_table $netlist_ports] {
    dict set netlist_pins {*}$row
}

dict for {pin direction} $lef_pins {
    if {![dict exists $lib_pins $pin]} {
        fault "$pin: in the LEF, not in the Liberty"
    } elseif {[dict get $lib_pins $pin] ne $direction} {
        fault "$pin: $direction in the LEF, [dict get $lib_pins $pin] in the Liberty"
    }
    if {$direction in {power ground}} {
        continue
    }
    if {![dict exists $netlist_pins $pin]} {
        fault "$pin: in the LEF, not in the netlist"
    } elseif {[dict get $netlist_pins $pin] ne $direction} {
        fault "$pin: $direction in the LEF, [dict get $netlist_pins $pin] in the netlist"
    }
}
foreach {view pins} [list Liberty $lib_pins netlist $netlist_pins] {
    foreach pin [dict keys $pins] {
        if {![dict exists $lef_pins $pin]} {
            fault "$pin: in the $view, not in the LEF"
        }
    }
}
puts "pins: [dict size $lef_pins] in the LEF, [dict size $lib_pins] in the Liberty, [dict size $netlist_pins] in the netlist"

# Arcs
# A port that the flat design times must have the arc that carries it: a
# setup and a hold check for an input, a clock-to-output arc for an output.
set arcs {}
foreach arc_set [$cell timing_arc_sets] {
    set role [$arc_set role]
    switch -glob -- $role {
        setup - recovery {set kind setup}
        hold - removal {set kind hold}
        "Reg Clk to Q" - combinational {set kind out}
        "min clock tree path" {set kind early_insertion}
        "max clock tree path" {set kind late_insertion}
        default {continue}
    }
    set pin [get_name [$arc_set to]]
    if {$kind eq "out"} {
        dict incr arcs $pin,setup
        dict incr arcs $pin,hold
    } else {
        dict incr arcs $pin,$kind
    }
}
set flat {}
foreach row [lrange [read_table $flat_slacks] 1 end] {
    lassign $row pin direction setup hold
    dict set flat $pin [list $setup $hold]
    foreach kind {setup hold} slack [list $setup $hold] {
        if {$slack ne "INF" && ![dict exists $arcs $pin,$kind]} {
            fault "$pin: timed for $kind in the netlist, no arc in the Liberty"
        }
    }
}
puts "arcs: [llength [$cell timing_arc_sets]] arc sets"

# Block as a cell
# Each LEF pin becomes a port of the same name on a wrapper.
set directions {}
set indices {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$mterm getName]
    if {[regexp {^(.+)\[([0-9]+)\]$} $name -> name index]} {
        dict lappend indices $name $index
    }
    dict set directions $name [string tolower [$mterm getIoType]]
}
set wrapper [file join $work wrapper_$corner.v]
set file [open $wrapper w]
puts $file "module handoff_top ([join [dict keys $directions] {, }]);"
dict for {name direction} $directions {
    set range ""
    if {[dict exists $indices $name]} {
        set bits [lsort -integer [dict get $indices $name]]
        set range "\[[lindex $bits end]:[lindex $bits 0]\] "
    }
    puts $file "  $direction $range$name;"
}
puts $file "  raisin_dec block ([join [lmap name [dict keys $directions] {string cat . $name ( $name )}] {, }]);"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design handoff_top

read_constraints $cell_sdc
set_cmd_units -time ps

# A clock pin carries the insertion delay of its tree, early and late.
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        foreach kind {early_insertion late_insertion} {
            if {![dict exists $arcs [get_full_name $source],$kind]} {
                fault "[get_full_name $source]: no [string map {_ " "} $kind] in the Liberty"
            }
        }
    }
}

# A Liberty check counts from the clock pin, so it cannot leave the clock's
# latency out as set_max_delay -ignore_clock_latency does. From such a port
# the model may show up to the latest insertion delay more setup slack.
set file [open $cell_sdc]
set constraints [string map [list \\\n " "] [read $file]]
close $file
set latency_free {}
foreach line [split $constraints \n] {
    if {[regexp {^set_max_delay .*-ignore_clock_latency} $line]
        && [regexp {\s-from\s+(.*?)(\s-to\s|$)} $line -> from]} {
        foreach {-> port} [regexp -all -inline {get_ports \{([^\}]+)\}} $from] {
            dict set latency_free $port 1
        }
    }
}
set insertion 0.0
foreach row [read_table $clock_arrivals] {
    set insertion [expr {max($insertion, [lindex $row 1])}]
}

# Slack against the flat timing, port by port
set table [open [file join $work cell_$corner.tsv] w]
puts $table "port\tkind\tflat\tcell\tdifference"
set largest 0.0
set largest_at ""
set optimistic 0.0
set optimistic_at ""
dict for {pin slacks} $flat {
    if {[llength [get_ports -quiet $pin]] != 1} {
        fault "$pin: a port of the netlist, not of the cell"
        continue
    }
    foreach kind {setup hold} delay {max min} flat_slack $slacks {
        set cell_slack [worst_slack $pin $delay]
        if {$flat_slack eq "INF" && $cell_slack eq "INF"} {
            continue
        }
        if {$flat_slack eq "INF" || $cell_slack eq "INF"} {
            fault "$pin: $kind slack $flat_slack flat, $cell_slack as a cell"
            puts $table "$pin\t$kind\t$flat_slack\t$cell_slack\t-"
            continue
        }
        set difference [expr {$cell_slack - $flat_slack}]
        puts $table [format "%s\t%s\t%.4f\t%.4f\t%.4f" $pin $kind $flat_slack $cell_slack $difference]
        set allowed $optimism
        if {$kind eq "setup" && [dict exists $latency_free $pin]} {
            set allowed [expr {$optimism + $insertion}]
            puts [format "%s: setup slack %+.2f ps as a cell, the latency left out, within %.2f ps" $pin $difference $allowed]
        } else {
            if {abs($difference) > abs($largest)} {
                set largest $difference
                set largest_at "$pin $kind"
            }
            if {$difference > $optimistic} {
                set optimistic $difference
                set optimistic_at "$pin $kind"
            }
        }
        if {$difference > $allowed || $difference < -$pessimism} {
            fault [format "%s: %s slack %.2f ps flat, %.2f ps as a cell, outside %+.2f to %+.2f" \
                $pin $kind $flat_slack $cell_slack -$pessimism $allowed]
        }
    }
}
close $table
puts [format "largest slack difference at %s: %+.2f ps (%s), most optimistic %+.2f ps (%s), allowed %+.2f to %+.2f" \
    $corner $largest $largest_at $optimistic $optimistic_at -$pessimism $optimism]

if {[llength $faults]} {
    error "[llength $faults] faults in the $corner views"
}
puts "HANDOFF TIMING PASS $corner"
