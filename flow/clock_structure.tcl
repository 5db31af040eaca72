# clk_adc structure: spine drivers at the pin, spine nets along the strip's
# centre line, one tap buffer in every region and the large clock gates hung
# on the spine as roots of their own. The tree builder then makes a tree from
# each root, and the roots are balanced against each other afterwards.

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]

proc find_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "no cell $name"
    }
    return $master
}
proc pin_of {master direction} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq $direction} {
            return [$mterm getName]
        }
    }
    error "[$master getName] has no $direction pin"
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# A moved or new cell stands on the nearest row, centred on the point, so
# that legalization moves it little.
proc place_on_row {inst x y} {
    global block
    set best ""
    foreach row [$block getRows] {
        set distance [expr {abs([lindex [$row getOrigin] 1] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $row
            set best_distance $distance
        }
    }
    set site [[$best getSite] getWidth]
    set x0 [lindex [$best getOrigin] 0]
    set x [expr {$x0 + (($x - [[$inst getMaster] getWidth] / 2 - $x0) / $site) * $site}]
    $inst setOrient [$best getOrient]
    $inst setLocation $x [lindex [$best getOrigin] 1]
    $inst setPlacementStatus PLACED
}

proc add_buffer {name master_name x y net_in net_out group} {
    global block
    set master [find_master $master_name]
    set inst [odb::dbInst_create $block $master $name]
    [$inst findITerm [pin_of $master INPUT]] connect $net_in
    [$inst findITerm [pin_of $master OUTPUT]] connect $net_out
    [$inst findITerm VDD] connect [$block findNet VDD]
    [$inst findITerm VSS] connect [$block findNet VSS]
    place_on_row $inst $x $y
    if {$group ne ""} {
        $group addInst $inst
    }
    return $inst
}

# Clock gates
# The placer puts a clock gate beside the logic of its enable, which can be
# hundreds of microns from the registers it gates. Each gate moves to the
# centre of its registers, so that its tree starts where its sinks are.
set moved 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(CLOCK_GATE_CELL)} {
        continue
    }
    set gated [[$inst findITerm $::env(CLOCK_GATE_OUTPUT_PIN)] getNet]
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    if {!$count} {
        error "clock gate [$inst getName] gates no register"
    }
    place_on_row $inst [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    incr moved
}
puts "clock gates: $moved moved to the centre of their registers"

# Region boxes; a region of several boxes takes its tap in the largest.
set regions {}
foreach region [$block getRegions] {
    set largest ""
    foreach box [$region getBoundaries] {
        set area [expr {double([$box dx]) * [$box dy]}]
        if {$largest eq "" || $area > $largest_area} {
            set largest $box
            set largest_area $area
        }
    }
    dict set regions [$region getName] [list [$largest xMin] [$largest yMin] [$largest xMax] [$largest yMax]]
}
if {![dict size $regions]} {
    error "the floorplan has no regions"
}

# Sinks by region: a cell in a group belongs to its region, any other to the
# region whose box is nearest.
set port [$block findBTerm clk_adc]
set clock_net [$port getNet]
set pin_box [[lindex [$port getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set sinks {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    set group [$inst getGroup]
    if {$group ne "NULL"} {
        set name [$group getName]
    } else {
        lassign [$inst getLocation] x y
        set name ""
        dict for {region box} $regions {
            lassign $box x0 y0 x1 y1
            set dx [expr {max($x0 - $x, 0, $x - $x1)}]
            set dy [expr {max($y0 - $y, 0, $y - $y1)}]
            set distance [expr {hypot($dx, $dy)}]
            if {$name eq "" || $distance < $nearest} {
                set name $region
                set nearest $distance
            }
        }
    }
    dict lappend sinks $name $iterm
}

# Gate roots
# A clock gate with many registers would sit a tap and often a tree level
# below the spine, which makes it the region's slowest branch. Such a gate
# leaves its region and hangs on the spine itself, and its tree starts at its
# output. It takes the kit's CLOCK_GATE_ROOT_CELL, a size that drives the top
# of a tree.
set gate_roots {}
if {$::env(CLOCK_GATE_ROOT_MIN) ne ""} {
    foreach iterm [$clock_net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ne $::env(CLOCK_GATE_CELL)} {
            continue
        }
        set gated [[$inst findITerm $::env(CLOCK_GATE_OUTPUT_PIN)] getNet]
        if {[load_count $gated] <= $::env(CLOCK_GATE_ROOT_MIN)} {
            continue
        }
        dict for {name members} $sinks {
            dict set sinks $name [lsearch -all -inline -not -exact $members $iterm]
        }
        $inst swapMaster [find_master $::env(CLOCK_GATE_ROOT_CELL)]
        lappend gate_roots $iterm
    }
}

# Spine: the roots on each side of the pin, nearest first, share spine nets
# of at most CLOCK_SPINE_FANOUT loads, each with its own driver at the pin.
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set roots {}
dict for {name box} $regions {
    if {[dict exists $sinks $name] && [llength [dict get $sinks $name]]} {
        lassign $box x0 y0 x1 y1
        lappend roots [list tap $name [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    }
}
foreach iterm $gate_roots {
    lassign [[$iterm getInst] getLocation] x y
    lappend roots [list gate $iterm $x $y]
}
set spine_nets {}
set root_spine {}
foreach side {west east} {
    set members [lmap root $roots {
        set west [expr {[lindex $root 2] < $pin_x}]
        expr {($side eq "west") == $west ? $root : [continue]}
    }]
    set members [lsort -command [list apply {{pin_x a b} {
        expr {abs([lindex $a 2] - $pin_x) - abs([lindex $b 2] - $pin_x)}
    }} $pin_x] $members]
    set offset [expr {$side eq "west" ? -2 : 2}]
    for {set first 0} {$first < [llength $members]} {incr first $::env(CLOCK_SPINE_FANOUT)} {
        set index [llength $spine_nets]
        set net [odb::dbNet_create $block clk_adc_spine_${side}_$index]
        $net setSigType CLOCK
        add_buffer clock_spine_${side}_$index $::env(CLOCK_SPINE_BUFFER) \
            [expr {$pin_x + $offset * ($index + 1) * $dbu}] $pin_y $clock_net $net ""
        lappend spine_nets $net
        foreach root [lrange $members $first [expr {$first + $::env(CLOCK_SPINE_FANOUT) - 1}]] {
            dict set root_spine [lindex $root 1] $net
        }
    }
}

# Taps: each region's sinks move from the port's net to their tap's net.
set tap_nets {}
set root_pins {}
foreach root $roots {
    lassign $root kind key x y
    set spine [dict get $root_spine $key]
    if {$kind eq "gate"} {
        $key disconnect
        $key connect $spine
        set inst [$key getInst]
        set output [$inst findITerm $::env(CLOCK_GATE_OUTPUT_PIN)]
        lappend tap_nets [[$output getNet] getName]
        lappend root_pins $output
        puts [format "clock gate root %-40s %5d registers at %.2f %.2f um" [$inst getName] \
            [load_count [$output getNet]] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        continue
    }
    set net [odb::dbNet_create $block clk_adc_tap_$key]
    $net setSigType CLOCK
    set tap [add_buffer clock_tap_$key $::env(CLOCK_TAP_BUFFER) $x $y $spine $net [$block findGroup $key]]
    foreach iterm [dict get $sinks $key] {
        $iterm disconnect
        $iterm connect $net
    }
    lappend tap_nets [$net getName]
    lappend root_pins [$tap findITerm [pin_of [$tap getMaster] OUTPUT]]
    puts [format "clock tap %-12s %5d sinks at %.2f %.2f um" $key [llength [dict get $sinks $key]] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts "clock spine: [llength $spine_nets] nets, [llength $roots] roots"

# The spine nets run on the upper signal layers at twice the spacing, and at
# twice the width where the layers' width table allows it, to keep their
# coupling and resistance low.
create_ndr -name clock_spine -width *$::env(CLOCK_SPINE_WIDTH) -spacing *2
foreach net $spine_nets {
    assign_ndr -ndr clock_spine -net [$net getName]
}

# Region trees
# Each root's output carries a clock of its own while the trees are built, so
# that the builder takes it as a root and balances a region's gated
# branches against the rest. These clocks are deleted once the trees stand.
# pclk keeps a plain tree from its pin, because its 150 or so registers all
# sit in the control region at the west end, next to that pin.
set period [get_property [get_clocks clk_adc] period]
set clock_names {}
foreach pin $root_pins {
    set name clock_root_[llength $clock_names]
    create_clock -name $name -period $period [sta::db_to_sta_pin $pin]
    lappend clock_names $name
}
set ::clock_tap_nets $tap_nets
set ::clock_root_clocks $clock_names
set ::clock_structure_nets [concat [list [$clock_net getName]] [lmap net $spine_nets {$net getName}]]
puts "clock structure: [llength $tap_nets] roots"
