# Worst setup path of each critical class at the slow corner, with its cell
# and wire delay
#   PATHS_SPEF  parasitics of a routed database, or empty for the global routes
#   PATHS_OUT   report file

source [file join [file dirname [info script]] .. flow load.tcl]
if {$::env(PATHS_SPEF) ne ""} {
    read_spef -corner slow $::env(PATHS_SPEF)
    set wires "parasitics $::env(PATHS_SPEF)"
} else {
    estimate_parasitics -global_routing
    set wires "wires estimated from the global routes"
}
read_constraints

# Classes
# Each is a list of find_timing_paths options. Names are the registers of the
# flat netlist.
set classes {
    "correlator accumulate and dump" {-to {gain_correlator.accumulator.* coupling_correlator.accumulator.*}}
    "correlator term pre-sum" {-to {gain_correlator.term* coupling_correlator.term*}}
    "coefficient update into the lane copies" {-from {lms.gain_state* lms.coupling_state*} -to {lms.lane_g* lms.lane_c*}}
    "coefficient broadcast to the lanes" {-from {lms.lane_g* lms.lane_c*}}
    "cross-lane fine code" {-from {modulator.word_fine[18]* modulator.word_fine[19]* modulator.word_fine[20]*
        modulator.word_fine[21]* modulator.word_fine[22]* modulator.word_fine[23]* modulator.fine_last*}
        -to {modulator.fine_last* lanes[0].combiner.*}}
    "combiner lanes" {-to {lanes[*].combiner.*}}
    "half-band tap lines" {-to {first_half.* second_half.*}}
    "sinc4" {-to {sinc.*}}
    "modulator port to its registers" {-from {mod_valid mod_coarse[*] mod_fine[*]}}
    "dither output port" {-to {mod_dither[*]}}
    "output port" {-to {ddc_valid ddc_data[*]}}
    "ready input port" {-from {ddc_ready}}
}

proc resolve {options} {
    set resolved {}
    foreach {option patterns} $options {
        set objects {}
        foreach pattern $patterns {
            if {[string match {*\.*} $pattern]} {
                set found [get_cells -quiet $pattern]
                if {![llength $found]} {
                    error "no cell matches $pattern"
                }
            } else {
                set found [get_ports -quiet $pattern]
                if {![llength $found]} {
                    error "no port matches $pattern"
                }
            }
            lappend objects {*}$found
        }
        lappend resolved $option $objects
    }
    return $resolved
}

# Walk a path: the step into a driver pin is cell delay, the step into a load
# pin or an output port is wire delay.
proc split_delay {path_end} {
    set cell 0.0
    set wire 0.0
    set stages 0
    set points [get_property $path_end points]
    set previous ""
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne ""} {
            set step [expr {$arrival - $previous}]
            set is_port [get_property $pin is_port]
            set direction [get_property $pin direction]
            if {(!$is_port && $direction eq "output") || ($is_port && $direction eq "input")} {
                set cell [expr {$cell + $step}]
                incr stages
            } else {
                set wire [expr {$wire + $step}]
            }
        }
        set previous $arrival
    }
    set first [get_property [lindex $points 0] arrival]
    list $cell $wire $stages $first
}

set out [open $::env(PATHS_OUT) w]
set period [get_property [get_clocks clk_adc] period]
puts $out [format "clk_adc period %.1f ps, slow corner, %s" $period $wires]
puts $out ""
puts $out [format "%-42s %8s %8s %8s %8s %6s  %s" class slack launch cell wire stages "start -> end"]
foreach {name options} $classes {
    set found [find_timing_paths {*}[resolve $options] -path_delay max -group_path_count 1 \
        -sort_by_slack -corner slow]
    if {![llength $found]} {
        error "no timed path in class $name"
    }
    set path_end [lindex $found 0]
    lassign [split_delay $path_end] cell wire stages launch
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    puts $out [format "%-42s %8.1f %8.1f %8.1f %8.1f %6d  %s -> %s" $name [get_property $path_end slack] \
        $launch $cell $wire $stages $start $end]
}
puts $out ""
puts $out "slack, launch clock arrival, cell and wire delay in ps; stages are driver pins on the path"
close $out
puts [read [set file [open $::env(PATHS_OUT)]]][close $file]
