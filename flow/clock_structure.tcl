# clk_adc structure: the trunk from the pin to the strip's centre line, a
# spine along that line to each side, and one tap buffer in every region. The
# tree builder then makes the tree of each region from its tap, clock gates
# included, and the taps are balanced against each other afterwards.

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

# Trunk and spine: two drivers stand at the pin, one for each half of the
# strip. Each drives a net that runs up the middle to the centre line and
# along it to the taps of its half, so the port itself drives only the two
# driver inputs next to it.
set spine_west [odb::dbNet_create $block clk_adc_spine_west]
set spine_east [odb::dbNet_create $block clk_adc_spine_east]
foreach net [list $spine_west $spine_east] {
    $net setSigType CLOCK
}
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
add_buffer clock_spine_west $::env(CLOCK_SPINE_BUFFER) [expr {$pin_x - 2 * $dbu}] $pin_y \
    $clock_net $spine_west ""
add_buffer clock_spine_east $::env(CLOCK_SPINE_BUFFER) [expr {$pin_x + 2 * $dbu}] $pin_y \
    $clock_net $spine_east ""

# Taps: each region's sinks move from the port's net to their tap's net.
set tap_nets {}
dict for {name box} $regions {
    if {![dict exists $sinks $name]} {
        continue
    }
    lassign $box x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set spine [expr {$x < $pin_x ? $spine_west : $spine_east}]
    set net [odb::dbNet_create $block clk_adc_tap_$name]
    $net setSigType CLOCK
    add_buffer clock_tap_$name $::env(CLOCK_TAP_BUFFER) $x $y $spine $net [$block findGroup $name]
    foreach iterm [dict get $sinks $name] {
        $iterm disconnect
        $iterm connect $net
    }
    lappend tap_nets [$net getName]
    puts [format "clock tap %-12s %5d sinks at %.2f %.2f um" $name [llength [dict get $sinks $name]] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# The spine nets run on the upper signal layers at twice the spacing, and at
# twice the width where the layers' width table allows it, to keep their
# coupling and resistance low.
create_ndr -name clock_spine -width *$::env(CLOCK_SPINE_WIDTH) -spacing *2
foreach net [list $spine_west $spine_east] {
    assign_ndr -ndr clock_spine -net [$net getName]
}

# Region trees
# Each tap output carries a clock of its own while the trees are built, so
# that the builder takes it as a root and balances the region's gated
# branches against the rest. These clocks are deleted once the trees stand.
# pclk keeps a plain tree from its pin, because its 150 or so registers all
# sit in the control region at the west end, next to that pin.
set period [get_property [get_clocks clk_adc] period]
set tap_output [pin_of [find_master $::env(CLOCK_TAP_BUFFER)] OUTPUT]
foreach net $tap_nets {
    create_clock -name $net -period $period [get_pins [string map {clk_adc_tap_ clock_tap_} $net]/$tap_output]
}
set ::clock_tap_nets $tap_nets
puts "clock structure: [llength $tap_nets] taps"
