# Latency balance of the roots. The tree builder balances each root's tree on
# its own, so a small region or gate comes out early. Each early root is
# delayed by the cells ahead of it: delay cells where its own driver cannot
# make up the lag, and the master of every such cell and of the driver picked
# from a list, so that the root's arrival comes as close to the latest root's
# as the lists allow.

proc is_gate {inst} {
    get_property [lindex [get_lib_cells [[$inst getMaster] getName]] 0] is_clock_gate
}

proc leaf_root {iterm} {
    global root_nets
    set net [$iterm getNet]
    for {set level 0} {$level < 32} {incr level} {
        if {[dict exists $root_nets [$net getName]]} {
            return [$net getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[is_gate $inst]} {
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

# The clock input of a root's driver: a tap's input or a gate's clock pin.
proc root_input {root} {
    global block
    set inst [[[$block findNet $root] getFirstOutput] getInst]
    if {[is_gate $inst]} {
        return [$inst findITerm $::env(CLOCK_GATE_CLOCK_PIN)]
    }
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
            return $term
        }
    }
    error "no input on the driver of $root"
}

delete_clock [get_clocks $::clock_root_clocks]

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
                lappend loads [list [lindex [[$iterm getInst] getLocation] 0] [sta::db_to_sta_pin $iterm]]
            }
        }
        if {[llength $loads] <= $limit} {
            continue
        }
        set loads [lsort -integer -index 0 $loads]
        set groups [expr {($limit + [llength $loads] - 1) / $limit}]
        if {$groups > $limit} {
            error "clock root $name has [llength $loads] loads, more than one level of $limit buffers can take"
        }
        set size [expr {([llength $loads] + $groups - 1) / $groups}]
        for {set first 0} {$first < [llength $loads]} {incr first $size} {
            set pins [lmap load [lrange $loads $first [expr {$first + $size - 1}]] {lindex $load 1}]
            insert_buffer -buffer_cell $::env(CLOCK_TAP_BUFFER) -load_pins $pins \
                -buffer_name clock_split -net_name ${name}_split
        }
        puts "clock root fanout: $name had [llength $loads] loads, now $groups buffers"
    }
    adopt_by_place
    detailed_placement
}

# Registers of each root
set root_nets {}
foreach name $::clock_tap_nets {
    dict set root_nets $name 1
}
set members {}
foreach pin [all_registers -clock clk_adc -edge_triggered -clock_pins] {
    set root [leaf_root [sta::sta_to_db_pin $pin]]
    if {$root eq ""} {
        error "register clock pin [get_full_name $pin] hangs on no clock root"
    }
    dict lappend members $root $pin
}

# A root is judged by the middle of its registers' arrivals, so that equal
# middles leave the whole spread at that of the widest root.
proc middle_arrival {pins} {
    set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
    expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2.0}
}

# Kit cells for a root's driver: the tap list for a tap, the gate list for a
# clock gate. The gate list is not in order of delay, and may be empty.
proc driver_cells {root} {
    global drivers
    lassign [dict get $drivers $root] inst kind
    expr {$kind eq "tap" ? $::env(CLOCK_TAP_CELLS) : $::env(CLOCK_GATE_CELLS)}
}

# A kit's pattern that bars latches from placement (sg13g2_dl*) also bars its
# delay gates, which the balance uses.
unset_dont_use [concat $::env(CLOCK_TAP_CELLS) $::env(CLOCK_DELAY_CELLS) $::env(CLOCK_GATE_CELLS)]

# Every root starts with no delay cells.
estimate_parasitics -placement
set drivers {}
set chains {}
dict for {root pins} $members {
    set driver [[root_input $root] getInst]
    set kind [expr {[is_gate $driver] ? "gate" : "tap"}]
    dict set drivers $root [list [get_full_name [sta::db_to_sta_inst $driver]] $kind]
    dict set chains $root {}
}
foreach {root middle} [lsort -real -stride 2 -index 1 [dict map {root pins} $members {middle_arrival $pins}]] {
    puts [format "clock root %-40s %5d registers, middle %.4f" $root [llength [dict get $members $root]] $middle]
}

proc output_slew {inst} {
    set slew 0.0
    foreach pin [get_pins -of_objects [get_cells $inst] -filter "direction == output"] {
        set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    return $slew
}

# All the cells ahead of a root at the first or the last cell of their lists.
# The driver's last cell is the slowest whose output slew stays within
# CLOCK_ROOT_MAX_SLEW.
proc set_chain {root end} {
    global chains drivers
    foreach delay [dict get $chains $root] {
        replace_cell $delay [lindex $::env(CLOCK_DELAY_CELLS) $end]
    }
    lassign [dict get $drivers $root] driver kind
    set cells [driver_cells $root]
    if {$kind ne "tap" || ![llength $cells]} {
        return
    }
    if {$end eq "end"} {
        foreach cell [lreverse $cells] {
            replace_cell $driver $cell
            if {[output_slew $driver] <= $::env(CLOCK_ROOT_MAX_SLEW)} {
                return
            }
        }
    }
    replace_cell $driver [lindex $cells 0]
}

# Each new cell is legalized at once: the placer can move it several microns
# in a full row, which changes its root's arrival by more than a balance step.
proc legalize {} {
    set_dont_use $::env(PNR_DONT_USE)
    adopt_new_cells
    detailed_placement
    estimate_parasitics -placement
    unset_dont_use [concat $::env(CLOCK_TAP_CELLS) $::env(CLOCK_DELAY_CELLS) $::env(CLOCK_GATE_CELLS)]
}

proc add_delay {root} {
    global chains block
    set dbu [$block getDbUnitsPerMicron]
    set input [root_input $root]
    lassign [[$input getInst] getLocation] x y
    set buffer [insert_buffer -buffer_cell [lindex $::env(CLOCK_DELAY_CELLS) end] \
        -load_pins [sta::db_to_sta_pin $input] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clock_delay -net_name clk_adc_delayed]
    dict lappend chains $root [get_full_name $buffer]
    legalize
}

# remove_buffers with no instance strips every buffer of the design, so it
# gets exactly one, by name.
proc drop_delay {root} {
    global chains
    set delay [lindex [dict get $chains $root] end]
    if {[llength [get_cells -quiet $delay]] != 1} {
        error "no delay cell $delay ahead of $root"
    }
    remove_buffers [get_cells $delay]
    dict set chains $root [lrange [dict get $chains $root] 0 end-1]
    estimate_parasitics -placement
}

# Tries every set of cells on the root's last two delay cells and its
# driver, and keeps the one that brings the root's middle arrival nearest the
# aim. The earlier delay cells of a long chain keep the slowest cell. A driver
# cell whose output slew exceeds CLOCK_ROOT_MAX_SLEW is passed over, so that
# a weak tap cannot starve its tree.
proc pick_cells {root} {
    global members chains drivers aim
    set pins [dict get $members $root]
    lassign [dict get $drivers $root] driver kind
    set chain [dict get $chains $root]
    foreach other [lrange $chain 0 end-2] {
        replace_cell $other [lindex $::env(CLOCK_DELAY_CELLS) end]
    }
    set last [lindex $chain end]
    set next_last [expr {[llength $chain] > 1 ? [lindex $chain end-1] : ""}]
    set last_cells [expr {$last eq "" ? {{}} : $::env(CLOCK_DELAY_CELLS)}]
    set next_cells [expr {$next_last eq "" ? {{}} : $::env(CLOCK_DELAY_CELLS)}]
    set driver_cells [driver_cells $root]
    if {![llength $driver_cells]} {
        set driver_cells {{}}
    }
    set best ""
    foreach next_cell $next_cells {
        if {$next_cell ne ""} {
            replace_cell $next_last $next_cell
        }
        foreach last_cell $last_cells {
            if {$last_cell ne ""} {
                replace_cell $last $last_cell
            }
            foreach driver_cell $driver_cells {
                if {$driver_cell ne ""} {
                    replace_cell $driver $driver_cell
                }
                if {[llength $driver_cells] > 1 && [output_slew $driver] > $::env(CLOCK_ROOT_MAX_SLEW)} {
                    continue
                }
                set error [expr {abs([middle_arrival $pins] - $aim)}]
                if {$best eq "" || $error < $best_error} {
                    set best [list $next_cell $last_cell $driver_cell]
                    set best_error $error
                }
            }
        }
    }
    if {$best eq ""} {
        error "no cell on the driver of $root keeps its output slew under $::env(CLOCK_ROOT_MAX_SLEW)"
    }
    foreach instance [list $next_last $last $driver] cell $best {
        if {$cell ne ""} {
            replace_cell $instance $cell
        }
    }
    return $best
}


# The earliest that a root without delay cells can be, with the driver cell
# that makes it so. The driver keeps that cell.
proc make_earliest {root} {
    global drivers members
    set pins [dict get $members $root]
    if {![llength [driver_cells $root]]} {
        return [middle_arrival $pins]
    }
    set driver [lindex [dict get $drivers $root] 0]
    set best ""
    foreach cell [driver_cells $root] {
        replace_cell $driver $cell
        set middle [middle_arrival $pins]
        if {$best eq "" || $middle < $earliest} {
            set best $cell
            set earliest $middle
        }
    }
    replace_cell $driver $best
    return $earliest
}

# Passes: the aim is the middle arrival of the latest root, which gets no
# delay cells and keeps the driver cell that made it earliest. It is measured
# again at each pass, since every change moves the loads on the spine nets
# and with them the other roots. A root that is early even
# with every cell at the slowest gets delay cells, one that is late even at
# the fastest loses them, and then the pair of cells nearest the aim is
# picked. The passes repeat until no chain changes and the roots agree.
# A root whose chain has grown and shrunk again is frozen at its length, since
# one delay cell can be a larger step than the tolerance, until the aim moves.
set tolerance [expr {$::env(CLOCK_BALANCE_TOLERANCE) / 2.0}]
set added {}
set dropped {}
set frozen {}
set aim_root ""
dict for {root pins} $members {
    set earliest [make_earliest $root]
    if {$aim_root eq "" || $earliest > $latest} {
        set aim_root $root
        set latest $earliest
    }
}
for {set pass 1} {$pass <= 8} {incr pass} {
    set latest [middle_arrival [dict get $members $aim_root]]
    dict for {root delays} $chains {
        if {$root ne $aim_root && ![llength $delays]} {
            set save [get_property [get_cells [lindex [dict get $drivers $root] 0]] ref_name]
            if {[make_earliest $root] > $latest + $tolerance} {
                set aim_root $root
                set latest [make_earliest $root]
            } else {
                replace_cell [lindex [dict get $drivers $root] 0] $save
            }
        }
    }
    legalize
    set aim [middle_arrival [dict get $members $aim_root]]
    dict for {root frozen_aim} $frozen {
        if {abs($frozen_aim - $aim) > $tolerance} {
            dict unset frozen $root
            dict unset added $root
            dict unset dropped $root
        }
    }
    set changes 0
    dict for {root pins} $members {
        if {$root eq $aim_root} {
            continue
        }
        set_chain $root end
        while {[middle_arrival $pins] < $aim - $tolerance && ![dict exists $frozen $root]} {
            if {[llength [dict get $chains $root]] == 8} {
                error "clock root $root is still early after eight delay cells"
            }
            add_delay $root
            incr changes
            if {[dict exists $dropped $root]} {
                dict set frozen $root $aim
            }
            dict set added $root 1
        }
        # A delay cell goes only where that brings the root nearer the aim.
        set_chain $root 0
        while {[llength [dict get $chains $root]] && [middle_arrival $pins] > $aim + $tolerance
                && ![dict exists $frozen $root]} {
            set before [expr {[middle_arrival $pins] - $aim}]
            drop_delay $root
            set_chain $root 0
            if {abs([middle_arrival $pins] - $aim) >= $before} {
                add_delay $root
                set_chain $root 0
                break
            }
            incr changes
            if {[dict exists $added $root]} {
                dict set frozen $root $aim
            }
            dict set dropped $root 1
        }
        pick_cells $root
    }
    legalize
    set middles [lmap {root pins} $members {middle_arrival $pins}]
    set spread [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]
    puts [format "clock balance pass %d: aim %.4f (%s), %d chain changes, root middles %.4f to %.4f" $pass \
        [middle_arrival [dict get $members $aim_root]] $aim_root $changes \
        [tcl::mathfunc::min {*}$middles] [tcl::mathfunc::max {*}$middles]]
    if {!$changes && $spread <= $::env(CLOCK_BALANCE_TOLERANCE)} {
        break
    }
}

# Legalization moves the new and resized cells, and with them the roots'
# arrivals, so the cells are picked again on each new placement until the
# roots agree.
for {set round 1} {$round <= 4} {incr round} {
    set aim [middle_arrival [dict get $members $aim_root]]
    dict for {root pins} $members {
        if {$root ne $aim_root} {
            pick_cells $root
        }
    }
    legalize
    set middles [lmap {root pins} $members {middle_arrival $pins}]
    set spread [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]
    puts [format "clock balance round %d: root middles %.4f to %.4f" $round \
        [tcl::mathfunc::min {*}$middles] [tcl::mathfunc::max {*}$middles]]
    if {$spread <= $::env(CLOCK_BALANCE_TOLERANCE)} {
        break
    }
}
# Trim
# Every change above also moves the loads of a spine net, and with them the
# other roots on it, so a whole pass can leave the roots further apart than it
# found them. Where CLOCK_BALANCE_TRIM allows, the root furthest from the aim
# is then put right alone, against the aim as it stands after the last change.
# It tries its chain as it is, one delay cell longer and one shorter, with the
# best cells for each, and keeps the length that ends nearest the aim. A root
# that comes no nearer is left as it is.
proc live_error {root} {
    global members aim_root aim
    set aim [middle_arrival [dict get $members $aim_root]]
    expr {abs([middle_arrival [dict get $members $root]] - $aim)}
}
proc trim_length {root} {
    pick_cells $root
    legalize
    live_error $root
}
set trim [expr {[info exists ::env(CLOCK_BALANCE_TRIM)] ? $::env(CLOCK_BALANCE_TRIM) : 0}]
set settled {}
for {set step 1} {$step <= $trim} {incr step} {
    set middles [lmap {root pins} $members {middle_arrival $pins}]
    set spread [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]
    if {$spread <= $::env(CLOCK_BALANCE_TOLERANCE)} {
        break
    }
    set furthest ""
    dict for {root pins} $members {
        if {$root eq $aim_root || [dict exists $settled $root]} {
            continue
        }
        set error [live_error $root]
        if {$furthest eq "" || $error > $furthest_error} {
            set furthest $root
            set furthest_error $error
        }
    }
    if {$furthest eq "" || $furthest_error <= $tolerance} {
        break
    }
    set error [trim_length $furthest]
    add_delay $furthest
    set longer [trim_length $furthest]
    if {$longer < $error} {
        set error $longer
    } else {
        drop_delay $furthest
        set error [trim_length $furthest]
        if {[llength [dict get $chains $furthest]]} {
            drop_delay $furthest
            set shorter [trim_length $furthest]
            if {$shorter < $error} {
                set error $shorter
            } else {
                add_delay $furthest
                set error [trim_length $furthest]
            }
        }
    }
    if {$error >= $furthest_error - 0.5} {
        dict set settled $furthest 1
    }
    puts [format "clock balance trim %d: %s from %.4f to %.4f off the aim %.4f, %d delay cells" $step \
        $furthest $furthest_error $error $aim [llength [dict get $chains $furthest]]]
}

set_dont_use $::env(PNR_DONT_USE)
dict for {root pins} $members {
    puts [format "clock balance %-40s %5d registers, %d delay cells, middle %.4f" $root \
        [llength $pins] [llength [dict get $chains $root]] [middle_arrival $pins]]
}

# The roots' middles must end within CLOCK_BALANCE_TOLERANCE of each other.
set middles [lmap {root pins} $members {middle_arrival $pins}]
set spread [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]
set inserted [llength [concat {*}[dict values $chains]]]
puts [format "clock balance: %d delay cells, root middles %.4f to %.4f" $inserted \
    [tcl::mathfunc::min {*}$middles] [tcl::mathfunc::max {*}$middles]]
if {$spread > $::env(CLOCK_BALANCE_TOLERANCE)} {
    error "clock root middles spread by $spread, more than $::env(CLOCK_BALANCE_TOLERANCE)"
}

# The repair that follows must not resize the structure's cells, since each
# root's latency now rests on them.
set structure [get_cells -quiet {clock_spine_* clock_tap_* clock_delay*}]
dict for {root value} $drivers {
    lappend structure [get_cells [lindex $value 0]]
}
set_dont_touch $structure
