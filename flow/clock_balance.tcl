# Latency balance of the region trees. The tree builder balances each
# region's tree on its own, so a region with few registers comes out early.
# Delay buffers go ahead of every tap whose registers' mean arrival lies a
# step or more before the latest one.

proc leaf_root {iterm} {
    global tap_net_names
    set net [$iterm getNet]
    for {set level 0} {$level < 32} {incr level} {
        if {[dict exists $tap_net_names [$net getName]]} {
            return [$net getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] eq $::env(CLOCK_GATE_CELL)} {
            set inputs [list [$inst findITerm $::env(CLOCK_GATE_CLOCK_PIN)]]
        } else {
            set inputs [lmap term [$inst getITerms] {
                expr {[$term isInputSignal] && [$term getNet] ne "NULL" ? $term : [continue]}
            }]
        }
        if {[llength $inputs] != 1} {
            return ""
        }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

# The pin that takes the delay: the tap buffer's input.
proc delay_pin {root} {
    global block
    set inst [[[$block findNet $root] getFirstOutput] getInst]
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
            return "[$inst getName]/[[$term getMTerm] getName]"
        }
    }
    error "no input on the tap of $root"
}

delete_clock [get_clocks $::clock_tap_nets]

# Tap fanout
# The builder hangs a region's first level straight on the tap, which can
# exceed the library's fanout limit (19 loads on an IHP tap, limit 8). Such a
# tap gets a level of its own buffers, each driving loads that lie together
# in x.
if {$::env(CLOCK_MAX_FANOUT) ne ""} {
    set limit $::env(CLOCK_MAX_FANOUT)
    foreach name $::clock_tap_nets {
        set loads {}
        foreach iterm [[$block findNet $name] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [list [lindex [[$iterm getInst] getLocation] 0] \
                    "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            }
        }
        if {[llength $loads] <= $limit} {
            continue
        }
        set loads [lsort -integer -index 0 $loads]
        set groups [expr {($limit + [llength $loads] - 1) / $limit}]
        if {$groups > $limit} {
            error "clock tap $name has [llength $loads] loads, more than one level of $limit buffers can take"
        }
        set size [expr {([llength $loads] + $groups - 1) / $groups}]
        for {set first 0} {$first < [llength $loads]} {incr first $size} {
            set pins [lmap load [lrange $loads $first [expr {$first + $size - 1}]] {get_pins [lindex $load 1]}]
            insert_buffer -buffer_cell $::env(CLOCK_TAP_BUFFER) -load_pins $pins \
                -buffer_name clock_split -net_name ${name}_split
        }
        puts "clock tap fanout: $name had [llength $loads] loads, now $groups buffers"
    }
    adopt_by_place
    detailed_placement
}
set tap_net_names {}
foreach name $::clock_tap_nets {
    dict set tap_net_names $name 1
}
# Each delay buffer adds about one step, so a root gets the whole number of
# steps nearest its lag, and the latest root found first stays the aim.
set step $::env(CLOCK_DELAY_STEP)
set inserted 0
set aim ""
for {set round 1} {$round <= 4} {incr round} {
    estimate_parasitics -placement
    set arrivals {}
    foreach pin [all_registers -clock clk_adc -edge_triggered -clock_pins] {
        set root [leaf_root [sta::sta_to_db_pin $pin]]
        if {$root ne ""} {
            dict lappend arrivals $root [get_property $pin arrival_max_rise]
        }
    }
    set means {}
    dict for {root values} $arrivals {
        set sum 0.0
        foreach value $values {
            set sum [expr {$sum + $value}]
        }
        dict set means $root [expr {$sum / [llength $values]}]
    }
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    if {$aim eq ""} {
        set aim $latest
    }
    set lags {}
    dict for {root mean} $means {
        set count [expr {round(($aim - $mean) / $step)}]
        if {$count > 0} {
            dict set lags $root $count
        }
    }
    puts [format "clock balance round %d: aim %.4f, means %.4f to %.4f, %d roots lag" $round $aim \
        [tcl::mathfunc::min {*}[dict values $means]] $latest [dict size $lags]]
    if {![dict size $lags]} {
        break
    }
    set dbu [$block getDbUnitsPerMicron]
    dict for {root count} $lags {
        set pin [delay_pin $root]
        set inst [[sta::sta_to_db_pin [get_pins $pin]] getInst]
        lassign [$inst getLocation] x y
        set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        for {set buffer 0} {$buffer < $count} {incr buffer} {
            insert_buffer -buffer_cell $::env(CLOCK_DELAY_BUFFER) -load_pins [get_pins $pin] \
                -location $location -buffer_name clock_delay -net_name clk_adc_delayed
            incr inserted
        }
    }
    adopt_new_cells
    detailed_placement
}
puts "clock balance: $inserted delay buffers"
