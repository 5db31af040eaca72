# Usage: HANDOFF_FINAL=build/KIT/final/raisin_dec HANDOFF_SDC=file.sdc HANDOFF_CORNER=slow
#        HANDOFF_LIB_FILES="..." HANDOFF_WORK=folder sta -no_splash -exit scripts/handoff_flat.tcl
# Writes netlist_ports.tsv and, for the corner, flat_, clocks_ and cell_ files to HANDOFF_WORK.

sta::set_thread_count 1
source [file join [file dirname [info script]] handoff_slack.tcl]
set final $::env(HANDOFF_FINAL)
set corner $::env(HANDOFF_CORNER)
set work $::env(HANDOFF_WORK)

foreach name [list $final.v $final.spef $::env(HANDOFF_SDC)] {
    if {![file readable $name]} {
        error "missing $name"
    }
}
foreach lib $::env(HANDOFF_LIB_FILES) {
    read_liberty $lib
}
read_verilog $final.v
link_design raisin_dec
read_constraints $::env(HANDOFF_SDC)
read_spef $final.spef

# Netlist ports
set file [open [file join $work netlist_ports.tsv] w]
foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
    puts $file "$port\t[get_property [get_ports $port] direction]"
}
close $file

# Port budgets for the block as a cell
# The budgets count from the clock's arrival at a reference register, which
# the cell does not have. That arrival, late for max and early for min as the
# timer takes it, moves each input's launch later and each output's capture
# later, so that the cell and the flat netlist see the same edges at the
# pins. The derates stay, because the model's clock-to-output delays are
# written without them. The arrivals need the timing updated first.
sta::worst_slack_cmd max
set file [open $::env(HANDOFF_SDC)]
set lines [split [read $file] \n]
close $file
set cell_sdc [open [file join $work cell_$corner.sdc] w]
foreach line $lines {
    if {[regexp {^current_design} $line]} {
        continue
    }
    set pattern {^(set_(?:input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$}
    if {[regexp $pattern $line -> command value options reference rest]} {
        set both [expr {![regexp {(^| )-(max|min)( |$)} $options]}]
        foreach {delay property} {max arrival_max_rise min arrival_min_rise} {
            if {!$both && ![regexp "(^| )-${delay}( |\$)" $options]} {
                continue
            }
            set arrival [get_property [get_pins $reference] $property]
            if {![string is double -strict $arrival]} {
                error "no clock arrival at $reference"
            }
            set budget [expr {$command eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
            puts $cell_sdc [format "%s %.4f %s%s %s" $command $budget $options [expr {$both ? " -$delay" : ""}] $rest]
        }
        continue
    }
    if {[string match "*-reference_pin*" $line]} {
        error "unparsed reference pin: $line"
    }
    puts $cell_sdc $line
}
close $cell_sdc

# Slacks in ps, once the budgets are written in the constraints' own unit
set_cmd_units -time ps
set file [open [file join $work flat_$corner.tsv] w]
puts $file "port\tdirection\tsetup\thold"
foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
    puts $file "$port\t[get_property [get_ports $port] direction]\t[worst_slack $port max]\t[worst_slack $port min]"
}
close $file

# Latest clock arrival at any register, for ports that the constraints time
# without the clock's latency
set file [open [file join $work clocks_$corner.tsv] w]
foreach clock [all_clocks] {
    set latest 0.0
    foreach pin [all_registers -clock [get_name $clock] -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && $arrival > $latest} {
            set latest $arrival
        }
    }
    puts $file "[get_name $clock]\t$latest"
}
close $file
