# ECO 4 on a product's ECO 3 layout: the staged bank and the bank's wait for
# the pclk side's reset

source flow/load.tcl
source $::env(ECO_PATCH)

# The start layout's own parasitics, so that new loads keep off its critical
# nets
foreach corner {slow fast} {
    read_spef -corner $corner $::env(START_SPEF)
}
set margin [expr {0.1 * [::tcl::mathfunc::min {*}[lmap clock [all_clocks] {get_property $clock period}]]}]

# Each new register sits beside the register of the start layout that does
# the same job, takes its clock leaf, scan enable and reset tie, and enters
# the scan chain just ahead of it: a staged bit beside its held bit, the
# staged flag beside bank_pending, the bank's wait beside cfg_settled and its
# synchronizer beside the bank request's.
proc reference {name} {
    global block
    regexp {^([^$]*)} [string map {\\ {}} $name] -> register
    set register [string map {bank_stage_ bank_hold_ bank_staged bank_pending bank_settled cfg_settled
        apb_reset_passed cfg_settled apb_reset_seen_sync bank_request_sync} $register]
    # The database escapes the brackets of bus bits
    set prefix "$register\$"
    foreach inst [$block getInsts] {
        if {[string first $prefix [string map {\\ {}} [$inst getName]]] == 0} {
            return $inst
        }
    }
    error "no register $register for $name"
}

proc find_inst {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name in the layout"
    }
    return $inst
}

proc find_net {kind name} {
    global block new_nets
    if {$kind eq "new"} {
        if {![info exists new_nets($name)]} {
            set new_nets($name) [odb::dbNet_create $block $name]
        }
        return $new_nets($name)
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name in the layout"
    }
    return $net
}

proc pin_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    return $iterm
}

# Nets whose pins change lose their wires, so the router draws them again
set touched {}
proc connect {inst pin net} {
    global touched
    set iterm [pin_of $inst $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        dict set touched [$old getName] 1
    }
    $iterm connect $net
    dict set touched [$net getName] 1
}

proc master {name} {
    set found [[ord::get_db] findMaster $name]
    if {$found eq "NULL"} {
        error "no master $name"
    }
    return $found
}

# A start layout read back from DEF, as the spare ECOs' are, carries no
# supply connection rules, so the new cells get the grid's own
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# Old cells before the change, which stay where they are
remove_fillers
puts "eco: [llength [$block getInsts]] cells in the start layout"

global_route -start_incremental

# Cone gates
set added {}
foreach gate $eco_gates {
    lassign $gate name cell pins
    set inst [odb::dbInst_create $block [master $cell] $name]
    foreach connection $pins {
        lassign $connection pin kind net
        connect $inst $pin [find_net $kind $net]
    }
    lappend added $inst
}

# Registers: scan flops but for synchronizer stages
set registers {}
foreach register $eco_registers {
    lassign $register name cell scan pins
    if {$scan} {
        regsub $::env(SCAN_SWAP_FROM) $cell $::env(SCAN_SWAP_TO) cell
    }
    # Bus bits keep their brackets escaped, as the layout's registers do
    set inst [odb::dbInst_create $block [master $cell] [string map {[ \\[ ] \\]} $name]]
    foreach connection $pins {
        lassign $connection pin kind net
        connect $inst $pin [find_net $kind $net]
    }
    lappend added $inst
    lappend registers [list $inst $scan]
}

# Changed registers
foreach register $eco_changed {
    lassign $register name pins
    set inst [find_inst $name]
    foreach connection $pins {
        lassign $connection pin kind net
        connect $inst $pin [find_net $kind $net]
    }
}

# Gates that fed only the old inputs, and their output nets. A spare that an
# earlier ECO wired in is held; it goes back to its cluster's tie, as the
# unused spares are, and keeps its place.
set swept 0
set returned 0
foreach name $eco_swept {
    set inst [find_inst $name]
    set spare_tie ""
    if {[$inst isDoNotTouch]} {
        if {![regexp {^(.*)_[^_]+_[0-9]+$} $name -> cluster]
            || [set spare_tie [$block findNet ${cluster}_tie]] eq "NULL"} {
            error "swept cell $name is held and has no spare tie"
        }
        $inst setDoNotTouch 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        $iterm disconnect
        dict set touched [$net getName] 1
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            dict unset touched [$net getName]
            odb::dbNet_destroy $net
        }
    }
    if {$spare_tie ne ""} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                connect $inst [[$iterm getMTerm] getName] $spare_tie
            }
        }
        $inst setDoNotTouch 1
        incr returned
        continue
    }
    odb::dbInst_destroy $inst
    incr swept
}
puts "eco: [llength $added] cells added, $swept swept, $returned spares returned to their ties"

# Clock leaves
# The reference's own clock net takes the new register while its fanout stays
# within the tree's bound, so that the two see the same edge and the scan
# path between them has no skew.
proc clock_path {net} {
    set path [list $net]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return $path
        }
        set cell [lindex [get_lib_cells -quiet */[[[$driver getInst] getMaster] getName]] 0]
        if {$cell eq "" || !([$cell is_buffer] || [$cell is_inverter])} {
            return $path
        }
        set input [lindex [lmap iterm [[$driver getInst] getITerms] {
            if {![$iterm isInputSignal]} continue
            set iterm
        }] 0]
        set net [$input getNet]
        lappend path $net
    }
}

proc driver_pin {iterm} {
    get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc sink_count {net} {
    llength [lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
    }]
}

# A leaf drives clock pins of registers and clock gates only, which both kits
# name CLK
proc is_leaf {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
            return 0
        }
    }
    return 1
}

# Flops of both kits name their clock pin CLK
# Where no leaf of the root has room within the tolerance, as on IHP, whose
# leaves hold the Liberty fanout limit of eight, the register takes the
# nearest leaf that this ECO added with room, and else a new one: a buffer of
# the full leaf's own master on the nearest net of the level above with room.
# The sinks of an added leaf are new registers beside their references.
set new_leaves {}
set leaf_anchor {}
proc nearest_new_leaf {reference} {
    global new_leaves leaf_anchor leaf_limit
    lassign [$reference getLocation] x y
    set best ""
    set nearest 1e18
    foreach net $new_leaves {
        lassign [dict get $leaf_anchor [$net getName]] ax ay
        set distance [expr {abs($ax - $x) + abs($ay - $y)}]
        if {[sink_count $net] < $leaf_limit && $distance < $nearest} {
            set best $net
            set nearest $distance
        }
    }
    return $best
}

proc leaf_input {net} {
    set driver [[$net getFirstOutput] getInst]
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    error "clock leaf [$net getName] has a driver without an input"
}

proc add_leaf {leaf reference} {
    global block new_leaves leaf_anchor leaf_limit added
    set driver [[$leaf getFirstOutput] getInst]
    set root [lindex [clock_path $leaf] end]
    lassign [$reference getLocation] x y
    set parent ""
    set nearest 1e18
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || ![is_leaf $net] || [$net getFirstOutput] eq "NULL"
            || [lsearch -exact $new_leaves $net] >= 0 || [lindex [clock_path $net] end] ne $root} {
            continue
        }
        set above [leaf_input $net]
        if {[sink_count $above] >= $leaf_limit} {
            continue
        }
        lassign [[[$net getFirstOutput] getInst] getLocation] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance < $nearest} {
            set parent $above
            set nearest $distance
        }
    }
    if {$parent eq ""} {
        error "no net above the leaves of [$root getName] has room for another leaf"
    }
    # Named as the tree builder names its leaves, after the clock's root
    set suffix "[llength $new_leaves]_[$root getName]"
    set buffer [odb::dbInst_create $block [$driver getMaster] "eco4_clkbuf_leaf_$suffix"]
    set net [odb::dbNet_create $block "eco4_clknet_leaf_$suffix"]
    set name [$net getName]
    $net setSigType CLOCK
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
            connect $buffer [[$iterm getMTerm] getName] $parent
        } elseif {[$iterm isOutputSignal]} {
            connect $buffer [[$iterm getMTerm] getName] $net
        }
    }
    lappend added $buffer
    lappend new_leaves $net
    dict set leaf_anchor $name [$reference getLocation]
    puts "eco: new clock leaf [$buffer getName] on [$parent getName], beside [$reference getName]"
    return $net
}

set leaf_limit $::env(CTS_CLUSTER_SIZE)
foreach entry $registers {
    lassign $entry inst scan
    set reference [reference [$inst getName]]
    set clock_pin [pin_of $reference CLK]
    set leaf [$clock_pin getNet]
    if {[sink_count $leaf] >= $leaf_limit} {
        # The nearest leaf of the same clock root whose latest sink sees the
        # edge within a hundredth of the period of the reference, first among
        # leaves at most half full, whose edge moves little with one more
        # sink, then among any with room
        set path [clock_path $leaf]
        set own [get_property [get_pins -quiet "[$reference getName]/CLK"] arrival_max]
        lassign [[[$leaf getFirstOutput] getInst] getLocation] x y
        set candidates {}
        foreach net [$block getNets] {
            if {[$net getSigType] ne "CLOCK" || [sink_count $net] >= $leaf_limit || ![is_leaf $net]
                || [lsearch -exact $new_leaves $net] >= 0 || [lindex [clock_path $net] end] ne [lindex $path end]} {
                continue
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                continue
            }
            set latest -1e18
            foreach sink [$net getITerms] {
                if {[$sink isInputSignal]} {
                    set latest [expr {max($latest, [get_property [driver_pin $sink] arrival_max])}]
                }
            }
            lassign [[$driver getInst] getLocation] dx dy
            lappend candidates [list $net [expr {abs($dx - $x) + abs($dy - $y)}] [expr {$latest - $own}]]
        }
        set clock [lindex [get_property [get_pins -quiet "[$reference getName]/CLK"] clocks] 0]
        set tolerance [expr {0.01 * [get_property $clock period]}]
        set best ""
        # Synchronizer stages take the nearest leaf with room at once, so that
        # the two stages stay close together.
        set tiers [list [expr {$leaf_limit / 2}] [expr {$leaf_limit - 1}]]
        if {!$scan} {
            set tiers [lrange $tiers end end]
        }
        foreach most $tiers {
            set nearest 1e18
            foreach candidate $candidates {
                lassign $candidate net distance difference
                if {[sink_count $net] <= $most && abs($difference) <= $tolerance && $distance < $nearest} {
                    set best $net
                    set nearest $distance
                }
            }
            if {$best ne ""} {
                break
            }
        }
        if {$best eq ""} {
            set leaf [nearest_new_leaf $reference]
            if {$leaf eq ""} {
                set leaf [add_leaf [$clock_pin getNet] $reference]
            }
        } else {
            set leaf $best

            # The register then stands among the leaf's own sinks, so that its
            # clock wire is as short as theirs and only its data wires grow
            set xs {}
            set ys {}
            foreach iterm [$leaf getITerms] {
                if {[$iterm isInputSignal]} {
                    lassign [[$iterm getInst] getLocation] sx sy
                    lappend xs $sx
                    lappend ys $sy
                }
            }
            set home($inst) [list [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]] \
                [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]]
        }
    }
    connect $inst [[$clock_pin getMTerm] getName] $leaf
    puts "eco: [$inst getName] on [$leaf getName] ([sink_count $leaf] sinks)"

    # Pins that the patch leaves open take the reference's nets (reset ties)
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" || ![$iterm isInputSignal]} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        if {$pin in [list $::env(SCAN_IN_PIN) $::env(SCAN_ENABLE_PIN)]} {
            continue
        }
        set net [[pin_of $reference $pin] getNet]
        connect $inst $pin $net
    }

    # Scan: the new flop shifts just ahead of its reference
    if {$scan} {
        set reference_in [pin_of $reference $::env(SCAN_IN_PIN)]
        set chain_net [$reference_in getNet]
        set out_net [[pin_of $inst $::env(SCAN_OUT_PIN)] getNet]
        connect $inst $::env(SCAN_IN_PIN) $chain_net
        connect $reference $::env(SCAN_IN_PIN) $out_net
        connect $inst $::env(SCAN_ENABLE_PIN) [[pin_of $reference $::env(SCAN_ENABLE_PIN)] getNet]
    }
}

# Placement
# New registers start on their references, or among the sinks of a leaf
# found elsewhere, and gates at the median of what
# they connect to, so that one far pin does not pull a gate away from the
# rest; the legalizer then moves only new cells.
foreach entry $registers {
    set inst [lindex $entry 0]
    if {[info exists home($inst)]} {
        $inst setLocation {*}$home($inst)
    } else {
        $inst setLocation {*}[[reference [$inst getName]] getLocation]
    }
    $inst setPlacementStatus PLACED
}

# A new leaf buffer starts at the median of its sinks
foreach net $new_leaves {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    set buffer [[$net getFirstOutput] getInst]
    $buffer setLocation [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]] \
        [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
    $buffer setPlacementStatus PLACED
}

set pending {}
foreach inst $added {
    if {![$inst isPlaced]} {
        lappend pending $inst
    }
}
for {set pass 0} {$pass < 10 && [llength $pending]} {incr pass} {
    set left {}
    foreach inst $pending {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {$cell ne $inst && [$cell isPlaced]} {
                    lassign [$cell getLocation] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
            foreach bterm [$net getBTerms] {
                foreach pin [$bterm getBPins] {
                    set box [$pin getBBox]
                    lappend xs [$box xMin]
                    lappend ys [$box yMin]
                }
            }
        }
        if {[llength $xs] == 0} {
            lappend left $inst
            continue
        }
        set x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
        set y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    set pending $left
}
if {[llength $pending]} {
    error "[llength $pending] new cells have no placed neighbour"
}
set old_cells {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] < 0} {
        lappend old_cells $inst
    }
}
proc legalize_new {} {
    global old_cells
    set status {}
    foreach inst $old_cells {
        dict set status $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
    set failed [catch {detailed_placement} message]
    foreach inst $old_cells {
        $inst setPlacementStatus [dict get $status $inst]
    }
    if {$failed} {
        error $message
    }
}

# A register sent to a far leaf is legalized alone first, with every other
# cell held. If its region has no room there it goes back beside its
# reference, and its clock wire runs to the leaf.
adopt_by_place
foreach entry $registers {
    set inst [lindex $entry 0]
    if {![info exists home($inst)]} {
        continue
    }
    set status {}
    foreach other [$block getInsts] {
        if {$other ne $inst} {
            dict set status $other [$other getPlacementStatus]
            $other setPlacementStatus LOCKED
        }
    }
    set failed [catch {detailed_placement}]
    dict for {other placed} $status {
        $other setPlacementStatus $placed
    }
    if {$failed} {
        puts "eco: [$inst getName] finds no room among its leaf's sinks and stays beside its reference"
        if {[$inst getGroup] ne "NULL"} {
            [$inst getGroup] removeInst $inst
        }
        $inst setLocation {*}[[reference [$inst getName]] getLocation]
        adopt_by_place
    }
}
legalize_new

# A new load on a net that the fanout limit already fills moves to another
# net of the same buffer tree with room, the nearest one, instead of getting
# a buffer of its own.
proc buffer_tree {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set cell [lindex [get_lib_cells -quiet */[[[$driver getInst] getMaster] getName]] 0]
        if {$cell eq "" || ![$cell is_buffer]} {
            break
        }
        set net [[lindex [lmap iterm [[$driver getInst] getITerms] {
            if {![$iterm isInputSignal]} continue
            set iterm
        }] 0] getNet]
    }
    # Every tie cell of one master gives the same constant
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [llength [lmap iterm [[$driver getInst] getITerms] {
            if {![$iterm isInputSignal]} continue
            set iterm
        }]] == 0} {
        global block
        set master [[$driver getInst] getMaster]
        set nets {}
        foreach inst [$block getInsts] {
            if {[$inst getMaster] eq $master} {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                        lappend nets [$iterm getNet]
                    }
                }
            }
        }
        return $nets
    }

    set nets {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set cell [lindex [get_lib_cells -quiet */[[[$iterm getInst] getMaster] getName]] 0]
            if {$cell ne "" && [$cell is_buffer]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return $nets
}

# Fanout violators from the report's text. A line that is neither a violator
# nor part of the table's frame stops the ECO, so that a changed report
# format cannot leave a full net unnoticed.
proc fanout_violators {report} {
    set violators {}
    foreach line [split $report \n] {
        if {[string trim $line] eq "" || $line eq "max fanout" || [regexp {^-+$} $line]
            || [regexp {^Pin +Limit +Fanout +Slack$} $line]} {
            continue
        }
        if {![regexp {^(\S+) +(\d+) +(\d+) +-\d+ \(VIOLATED\)$} $line -> pin limit fanout]} {
            error "fanout report line not understood: $line"
        }
        lappend violators [list $pin $limit $fanout]
    }
    return $violators
}

proc spread_loads {} {
    global block added
    with_output_to_variable report {
        report_check_types -max_fanout -violators
    }
    set moved 0
    foreach violator [fanout_violators $report] {
        lassign $violator pin limit fanout
        set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
        set extra [expr {$fanout - $limit}]
        foreach iterm [$net getITerms] {
            if {$extra <= 0} {
                break
            }
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [lsearch -exact $added $inst] < 0} {
                continue
            }
            lassign [$inst getLocation] x y
            set best ""
            set nearest 1e18
            foreach other [buffer_tree $net] {
                if {$other eq $net || [sink_count $other] >= $limit} {
                    continue
                }
                set driver [$other getFirstOutput]
                if {$driver eq "NULL"} {
                    continue
                }
                lassign [[$driver getInst] getLocation] dx dy
                set distance [expr {abs($dx - $x) + abs($dy - $y)}]
                if {$distance < $nearest} {
                    set best $other
                    set nearest $distance
                }
            }
            if {$best ne ""} {
                connect $inst [[$iterm getMTerm] getName] $best
                incr moved
                incr extra -1
            } else {
                puts "eco: no room near [$inst getName] on the tree of [$net getName]"
            }
        }
    }
    puts "eco: $moved new loads moved to nets of the same buffer tree with room"
}
# A new load on a buffered release net takes the nearest branch of its tree
# that has a tenth of a period of slack to spare. That keeps long wires and
# loads off the release's critical nets (the reset into the port gates) and
# keeps input ports behind their buffers for hold.
proc driver_slack {net} {
    set driver [$net getFirstOutput]
    set pin [get_pins -quiet "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    if {$pin eq ""} {
        return 0
    }
    return [get_property $pin slack_max]
}

proc nearest_branches {} {
    global added new_nets margin
    set moved 0
    foreach inst $added {
        lassign [$inst getLocation] x y
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
                || [info exists new_nets([$net getName])]} {
                continue
            }
            # Nearest branch with slack to spare, else the one with most
            set best $net
            set nearest 1e18
            set most -1e18
            foreach other [buffer_tree $net] {
                set driver [$other getFirstOutput]
                if {$driver eq "NULL"} {
                    continue
                }
                set slack [driver_slack $other]
                lassign [[$driver getInst] getLocation] dx dy
                set distance [expr {abs($dx - $x) + abs($dy - $y)}]
                if {$slack >= $margin && $distance < $nearest} {
                    set best $other
                    set nearest $distance
                } elseif {$nearest == 1e18 && $slack > $most} {
                    set best $other
                    set most $slack
                }
            }
            if {$best ne $net} {
                connect $inst [[$iterm getMTerm] getName] $best
                incr moved
            }
        }
    }
    puts "eco: $moved new loads moved to the nearest branch of their net"
}
nearest_branches
estimate_parasitics -placement
spread_loads

# Loads that found no room, and the long nets of the patch, get
# buffers. Only nets that break a limit are repaired, and before the patch
# there were none.
# Repairs change only what the patch added or touched. Release cells keep
# their masters, so a full net gets a buffer instead of a stronger driver.
# Some release nets exceed the Liberty fanout default, which sign-off does
# not judge, and they stay as they are.
# Old cells are also locked in place while the repairs run, since the
# repair's own legalization otherwise shifts a held cell by a site, and each
# keeps the hold it had before (the spares keep theirs).
proc hold_release {hold} {
    global block old_cells touched new_nets held old_state
    if {$hold} {
        set held {}
        foreach net [$block getNets] {
            if {[$net getSigType] eq "SIGNAL" && ![dict exists $touched [$net getName]]
                && ![info exists new_nets([$net getName])]} {
                lappend held $net
            }
        }
        set old_state {}
        foreach inst $old_cells {
            dict set old_state $inst [list [$inst isDoNotTouch] [$inst getPlacementStatus]]
            $inst setDoNotTouch 1
            if {[$inst getPlacementStatus] ni {FIXED LOCKED FIRM COVER}} {
                $inst setPlacementStatus LOCKED
            }
        }
    } else {
        dict for {inst state} $old_state {
            lassign $state touch status
            $inst setDoNotTouch $touch
            $inst setPlacementStatus $status
        }
    }
    foreach net $held {
        $net setDoNotTouch $hold
    }
}

proc masters {} {
    global block
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# Repair buffers and resized cells change their nets' pins too
proc collect_repairs {masters} {
    global block added touched
    set repaired 0
    set resized 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            continue
        }
        if {[dict exists $masters $name]} {
            incr resized
        } else {
            incr repaired
            lappend added $inst
            set input [lindex [lmap iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                $iterm getNet
            }] 0]
            puts "eco: repair buffer [$inst getName] on [$input getName]"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set touched [$net getName] 1
            }
        }
    }
    puts "eco: $repaired repair buffers, $resized cells resized"
}

set before [masters]
hold_release 1
estimate_parasitics -placement
repair_design
hold_release 0
adopt_by_place
legalize_new
collect_repairs $before
check_placement -verbose
global_connect

# Routing of the touched and new nets
proc route_touched {} {
    global block touched
    set rerouted 0
    dict for {name _} $touched {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
    puts "eco: $rerouted routed nets lose their wires, [dict size $touched] nets touched"
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORT_DIR)/eco4_drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1
}
route_touched
check_supplies
read_extracted $::env(STAGE_OUT).spef
read_constraints
report_timing_summary eco4_routed

# One round of timing repair on the extracted wires, with the release's own
# margins, since sign-off's extraction differs from ours by a few ps
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $::env(HOLD_MARGIN)
    || [sta::time_sta_ui [sta::worst_slack_cmd max]] < $::env(SETUP_MARGIN)} {
    global_route -start_incremental
    set before [masters]
    hold_release 1
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)
    hold_release 0
    adopt_by_place
    legalize_new
    collect_repairs $before
    check_placement -verbose
    global_connect
    route_touched
    check_supplies
    read_extracted $::env(STAGE_OUT).spef
    read_constraints
}
report_timing_summary eco4
if {![timing_met]} {
    error "the ECO layout misses timing"
}

save_stage
