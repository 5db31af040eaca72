# Floorplan: a 5:1 strip with the data flowing from west to east

source [file join [file dirname [info script]] load.tcl]

set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Cell areas
# Every flop is counted at the size of its scan twin, which replaces it after
# the floorplan.
proc cell_area {inst} {
    global db
    set master [$inst getMaster]
    set twin [$master getName]
    if {[regsub -- $::env(SCAN_SWAP_FROM) $twin $::env(SCAN_SWAP_TO) twin]} {
        set master [$db findMaster $twin]
        if {$master eq "NULL"} {
            error "no scan twin $twin for [$inst getName]"
        }
    }
    expr {[$master getWidth] * [$master getHeight]}
}

# Blocks and the cells of each, by instance path
# The LMS unit sits with the register bus unless LMS_BLOCK names the
# correlators' tier.
set lms_block [expr {[info exists ::env(LMS_BLOCK)] ? $::env(LMS_BLOCK) : "control"}]
if {$lms_block ni {control correlators}} {
    error "LMS_BLOCK is $lms_block, not control or correlators"
}
set block_cells [list \
    control     [concat {registers.* crossings.*} [expr {$lms_block eq "control" ? "lms.*" : ""}]] \
    front       {modulator.* dither.*} \
    lane0       {lanes\[0\].combiner.*} \
    lane1       {lanes\[1\].combiner.*} \
    lane2       {lanes\[2\].combiner.*} \
    lane3       {lanes\[3\].combiner.*} \
    correlators [concat {gain_correlator.* coupling_correlator.*} [expr {$lms_block eq "correlators" ? "lms.*" : ""}]] \
    sinc4       {sinc.*} \
    halfband1   {first_half.*} \
    halfband2   {second_half.*} \
    output      {link.*} \
]
set total_area 0
foreach inst [$block getInsts] {
    set total_area [expr {$total_area + [cell_area $inst]}]
}
foreach {name patterns} $block_cells {
    set insts {}
    foreach pattern $patterns {
        set cells [get_cells -quiet $pattern]
        if {![llength $cells]} {
            error "no cells match $pattern for block $name"
        }
        foreach cell $cells {
            lappend insts [sta::sta_to_db_inst $cell]
        }
    }
    set area 0
    foreach inst $insts {
        set area [expr {$area + [cell_area $inst]}]
    }
    dict set members $name $insts
    dict set areas $name [expr {double($area) / $dbu / $dbu}]
}
set total_area [expr {double($total_area) / $dbu / $dbu}]

# Registers that feed one lane alone can stand in that lane (LANE_REGISTERS):
# the LMS unit's copies of the lane's coefficients, whose bits each load the
# lane's products, and for lane 0 the last fine code of the previous word,
# which lane 3's pins deliver. The long wire is then a path from register to
# register.
if {[info exists ::env(LANE_REGISTERS)] && $::env(LANE_REGISTERS)} {
    set claimed {}
    for {set lane 0} {$lane < 4} {incr lane} {
        set patterns {}
        for {set bit 0} {$bit < 18} {incr bit} {
            lappend patterns "lms.lane_g\\\[[expr {18 * $lane + $bit}]\\\]*"
        }
        for {set bit 0} {$bit < 16} {incr bit} {
            lappend patterns "lms.lane_c\\\[[expr {16 * $lane + $bit}]\\\]*"
        }
        if {$lane == 0} {
            lappend patterns "modulator.fine_last*"
        }
        foreach pattern $patterns {
            set cells [get_cells -quiet $pattern]
            if {![llength $cells]} {
                error "no cells match $pattern for lane $lane"
            }
            foreach cell $cells {
                dict set claimed [sta::sta_to_db_inst $cell] lane$lane
            }
        }
    }
    dict for {name insts} $members {
        set kept {}
        foreach inst $insts {
            if {![dict exists $claimed $inst]} {
                lappend kept $inst
            }
        }
        dict set members $name $kept
    }
    dict for {inst name} $claimed {
        dict lappend members $name $inst
    }
    dict for {name insts} $members {
        set area 0
        foreach inst $insts {
            set area [expr {$area + [cell_area $inst]}]
        }
        dict set areas $name [expr {double($area) / $dbu / $dbu}]
    }
    puts "lanes: [dict size $claimed] registers of the LMS unit and the port stand in their lanes"
}

# Die and core
# The die is the outline that the chip places, so the die is 5:1. The core
# lies inside it by the margin that the pins need, and its height is the
# whole number of rows that brings the die nearest 5:1 with the core at the
# starting utilization (58% unless FLOORPLAN_UTILIZATION says otherwise).
foreach lib [$db getLibs] {
    set site [$lib findSite $::env(SITE)]
    if {$site ne "NULL"} {
        break
    }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set utilization [expr {[info exists ::env(FLOORPLAN_UTILIZATION)] ? $::env(FLOORPLAN_UTILIZATION) : 0.58}]
set aspect 5.0
set margin $::env(CORE_MARGIN)

# Where the layout has spare cells and a width step, the utilization counts
# the spares and the taps too, and the core's width is the whole number of
# steps (the power grid's strap pitch) that keeps it at or above that
# utilization.
set fixed_area 0.0
set tap_area 0.0
set width_step $site_width
set cluster_width 0.0
if {[info exists ::env(FLOORPLAN_WIDTH_STEP)] && $::env(FLOORPLAN_WIDTH_STEP) ne ""} {
    set width_step $::env(FLOORPLAN_WIDTH_STEP)
    foreach name [concat $::env(SPARE_CELLS) $::env(SPARE_TIE_LOW)] {
        set master [$db findMaster $name]
        set fixed_area [expr {$fixed_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set cluster_width [expr {$cluster_width + double([$master getWidth]) / $dbu}]
    }
    set fixed_area [expr {$fixed_area * ($::env(SPARE_CLUSTERS) + 1)}]
    set tap [$db findMaster $::env(TAP_CELL)]
    set tap_area [expr {double([$tap getWidth]) * [$tap getHeight] / $dbu / $dbu}]
}
set core_area [expr {($total_area + $fixed_area) / $utilization}]
set best_error 1.0
for {set rows 4} {$rows * $row_height < sqrt($core_area)} {incr rows} {
    set height [expr {$rows * $row_height}]
    # Taps: an end cap at each end of every row and a tap every
    # TAP_DISTANCE in every other row
    set needed $core_area
    if {$tap_area > 0} {
        set taps [expr {$rows * 2 + ceil($rows / 2.0) * floor($core_area / $height / $::env(TAP_DISTANCE))}]
        set needed [expr {$core_area + $taps * $tap_area / $utilization}]
    }
    if {$width_step == $site_width} {
        set width [expr {ceil($needed / $height / $width_step) * $width_step}]
    } else {
        set width [expr {floor($needed / $height / $width_step) * $width_step}]
    }
    set error [expr {abs(($width + 2 * $margin) / ($height + 2 * $margin) / $aspect - 1)}]
    if {$error < $best_error} {
        set best_error $error
        set core_height $height
        set core_width $width
    }
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

# A speed grade that must fit another's slot takes that layout's floorplan:
# its die, its regions and its signal pins, from the DEF that
# FLOORPLAN_REFERENCE_DEF names.
set reference ""
if {[info exists ::env(FLOORPLAN_REFERENCE_DEF)] && $::env(FLOORPLAN_REFERENCE_DEF) ne ""} {
    set file [open $::env(FLOORPLAN_REFERENCE_DEF)]
    set reference [read $file]
    close $file
    if {![regexp {\nDIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;} $reference -> width height]} {
        error "no DIEAREA from the origin in $::env(FLOORPLAN_REFERENCE_DEF)"
    }
    set die_width [expr {double($width) / $dbu}]
    set die_height [expr {double($height) / $dbu}]
    set core_height [expr {floor(($die_height - 2 * $margin) / $row_height + 1e-6) * $row_height}]
    set core_width [expr {floor(($die_width - 2 * $margin) / $site_width + 1e-6) * $site_width}]
}
initialize_floorplan -site $::env(SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(TRACKS_TCL)
set_routing_layers -signal $::env(ROUTING_LAYERS)
puts [format "floorplan: cells %.1f um2, core %.3f x %.3f um (%.1f%%), die %.3f x %.3f um (%.3f:1)" \
    $total_area $core_width $core_height [expr {100 * $total_area / $core_width / $core_height}] \
    $die_width $die_height [expr {$die_width / $die_height}]]

if {$::env(TAP_CELL) ne ""} {
    tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL)
}

# Regions
# Each block gets a region whose area follows what it holds at the end of the
# flow: its synthesized cells times the growth that the clock tree, hold and
# repair buffers gave it in the last full run (REGION_GROWTH). The regions
# fill the core but for narrow channels between the columns, so every region
# ends at about the same local utilization. A block's cells must stay inside
# its region, while other cells may stand anywhere: with fences closed to
# them, the tree builder found room for its buffers only in the channels.
set growth [dict create]
foreach name [dict keys $areas] {
    dict set growth $name $::env(REGION_GROWTH_DEFAULT)
}
foreach {name factor} $::env(REGION_GROWTH) {
    if {![dict exists $areas $name]} {
        error "REGION_GROWTH names $name, which is no block"
    }
    dict set growth $name $factor
}
set final_area 0
dict for {name area} $areas {
    set final_area [expr {$final_area + $area * [dict get $growth $name]}]
}
set channel [expr {round($::env(CHANNEL_WIDTH) / $site_width) * $site_width}]
set fenced_area [expr {($core_width - 4 * $channel) * $core_height}]
set final_utilization [expr {$final_area / $fenced_area}]

# A column held to a spare cluster's width takes more than its share, and
# the others share what is left.
foreach column {control sinc4 halfband1} {
    set content [expr {[dict get $areas $column] * [dict get $growth $column]}]
    if {$content / $final_utilization / $core_height < $cluster_width + 1.0} {
        set column_area [expr {($cluster_width + 1.0) * $core_height}]
        set final_utilization [expr {($final_area - $content) / ($fenced_area - $column_area)}]
    }
}
puts [format "regions: %.1f%% planned at the end of the flow, channels %.3f um" \
    [expr {100 * $final_utilization}] $channel]

proc box_area {name} {
    global areas growth final_utilization
    expr {[dict get $areas $name] * [dict get $growth $name] / $final_utilization}
}
proc snap_row {y} {
    global row_height
    expr {round($y / $row_height) * $row_height}
}
proc snap_site {x} {
    global site_width
    expr {round($x / $site_width) * $site_width}
}
proc make_region {name boxes} {
    global block dbu members areas region_boxes margin
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    set box_area 0
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $region {*}[lmap value $box {expr {round(($margin + $value) * $dbu)}}]
        set box_area [expr {$box_area + ($x1 - $x0) * ($y1 - $y0)}]
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst [dict get $members $name] {
        $group addInst $inst
    }
    dict set region_boxes $name $boxes
    puts [format "region %-12s %s  %5.1f%% planned" $name [lmap box $boxes {lmap value $box {format %.3f $value}}] \
        [expr {100 * [dict get $areas $name] / $box_area}]]
}

# The band under the mod_ pins has three tiers: the port registers and the
# dither source along the pins, the four lanes side by side, and the
# correlators on top. Tier heights follow their areas.
set lanes_area 0
foreach lane {lane0 lane1 lane2 lane3} {
    set lanes_area [expr {$lanes_area + [box_area $lane]}]
}
set band_area [expr {[box_area front] + $lanes_area + [box_area correlators]}]
set band_width [expr {ceil($band_area / $core_height / $site_width / 4) * $site_width * 4}]
set lane_width [expr {$band_width / 4}]
set front_rows [expr {[info exists ::env(FRONT_MIN_ROWS)] ? $::env(FRONT_MIN_ROWS) : 2}]
set front_height [expr {max([snap_row [expr {$core_height * [box_area front] / $band_area}]], $front_rows * $row_height)}]
set lane_height [snap_row [expr {$core_height * $lanes_area / $band_area}]]

# The output block takes the north-east corner under the ddc_ pins, from 85%
# of the length to the east end, and half-band 2 wraps under it to the east
# edge, so that no band of the core is left without a use.
set output_x [snap_site [expr {0.85 * $core_width}]]
set output_height [expr {max([snap_row [expr {[box_area output] / ($core_width - $output_x)}]], 2 * $row_height)}]
set output_y [expr {$core_height - $output_height}]

if {$reference ne ""} {
    if {![regexp {\nREGIONS \d+ ;\n(.*?)\nEND REGIONS} $reference -> regions_text]} {
        error "no REGIONS in $::env(FLOORPLAN_REFERENCE_DEF)"
    }
    foreach line [split $regions_text \n] {
        if {![regexp {^\s+- (\S+) (.*) ;$} $line -> name corners]} {
            error "region line not understood: $line"
        }
        set values [regexp -all -inline -- {-?\d+} $corners]
        set boxes {}
        foreach {x0 y0 x1 y1} $values {
            lappend boxes [lmap value [list $x0 $y0 $x1 $y1] {expr {double($value) / $dbu - $margin}}]
        }
        make_region $name $boxes
    }
    if {[dict size $region_boxes] != [dict size $areas]} {
        error "[dict size $region_boxes] regions copied for [dict size $areas] blocks"
    }
} else {
    set x 0
    foreach column {control band sinc4 halfband1} {
        if {$column eq "band"} {
            set width $band_width
            set y1 [expr {$front_height + $lane_height}]
            make_region front [list [list $x 0 [expr {$x + $width}] $front_height]]
            for {set lane 0} {$lane < 4} {incr lane} {
                set x0 [expr {$x + $lane * $lane_width}]
                make_region lane$lane [list [list $x0 $front_height [expr {$x0 + $lane_width}] $y1]]
            }
            make_region correlators [list [list $x $y1 [expr {$x + $width}] $core_height]]
        } else {
            # A column is at least a spare cluster and a tap wide, so that a
            # cluster fits in one of its rows.
            set width [snap_site [expr {max([box_area $column] / $core_height, $cluster_width + 1.0)}]]
            make_region $column [list [list $x 0 [expr {$x + $width}] $core_height]]
        }
        set x [expr {$x + $width + $channel}]
    }
    if {$x >= $output_x} {
        error "the columns west of half-band 2 end at $x um, past the output block at $output_x um"
    }
    make_region halfband2 [list [list $x 0 $core_width $output_y] [list $x $output_y $output_x $core_height]]
    make_region output [list [list $output_x $output_y $core_width $core_height]]
}

# The netlist's own top-level cells (reset muxes, port logic) stay free of
# the regions, so that the placer puts them near the blocks they join.
foreach inst [$block getInsts] {
    if {[$inst getGroup] eq "NULL" && ![$inst isFixed]} {
        odb::dbBoolProperty_create $inst top_level 1
    }
}

# Pins
proc port_names {patterns} {
    lmap port [get_ports $patterns] {get_full_name $port}
}
set west_pins [port_names {pclk presetn apb_* test_mode scan_en scan_in[*] scan_out[*]}]
set_io_pin_constraint -pin_names $west_pins -region left:*

proc edge_span {x0 x1} {
    global margin
    format "%.3f-%.3f" [expr {$margin + $x0}] [expr {$margin + $x1}]
}
# clk_adc and rst_adc_n share the middle of the south edge, so the clock
# spine and the reset tree both start halfway along the strip.
set middle [expr {$core_width / 2}]
set_io_pin_constraint -pin_names clk_adc -region bottom:[edge_span [expr {$middle - 1}] [expr {$middle + 1}]]
set_io_pin_constraint -pin_names rst_adc_n -region bottom:[edge_span [expr {$middle + 1}] [expr {$middle + 3}]]

set band_x [lindex [dict get $region_boxes lane0] 0 0]
set_io_pin_constraint -pin_names mod_valid -region bottom:[edge_span [expr {$band_x - $channel}] $band_x]

# Each lane's eleven code bits and its dither bit sit together under the lane.
for {set lane 0} {$lane < 4} {incr lane} {
    set pins {}
    for {set bit 0} {$bit < 5} {incr bit} {
        lappend pins "mod_coarse\[[expr {5 * $lane + $bit}]\]"
    }
    for {set bit 0} {$bit < 6} {incr bit} {
        lappend pins "mod_fine\[[expr {6 * $lane + $bit}]\]"
    }
    lappend pins "mod_dither\[$lane\]"
    lassign [lindex [dict get $region_boxes lane$lane] 0] x0 y0 x1 y1
    set_io_pin_constraint -pin_names $pins -region bottom:[edge_span $x0 $x1]
    set_io_pin_constraint -pin_names $pins -group -order
}

# The ddc_ pins belong at 85-95% of the length. We ask for a little less,
# since pins snap to tracks.
set ddc_pins [port_names {ddc_*}]
set_io_pin_constraint -pin_names $ddc_pins \
    -region top:[edge_span [expr {0.86 * $core_width}] [expr {0.94 * $core_width}]]

# A speed grade in another's slot copies that layout's signal pins, shape for
# shape; otherwise the pins follow the constraints above.
if {$reference ne ""} {
    if {![regexp {\nPINS \d+ ;\n(.*?)\nEND PINS} $reference -> pins_text]} {
        error "no PINS section in $::env(FLOORPLAN_REFERENCE_DEF)"
    }
    set copied 0
    foreach entry [lrange [split [string map {"\n    - " "\x01"} "\n$pins_text"] \x01] 1 end] {
        if {[string match "*+ SPECIAL*" $entry]} {
            continue
        }
        if {![regexp {^(\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ PLACED \( (-?\d+) (-?\d+) \) N ;} \
                $entry -> name layer_name x0 y0 x1 y1 x y]} {
            error "pin entry not understood: [string range $entry 0 120]"
        }
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "the reference pin $name is no port of the design"
        }
        set layer [[$db getTech] findLayer $layer_name]
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
        $bpin setPlacementStatus PLACED
        incr copied
    }
    set signal_ports 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            incr signal_ports
        }
    }
    if {$copied != $signal_ports} {
        error "$copied pins copied for $signal_ports signal ports"
    }
    puts "pins: $copied copied from $::env(FLOORPLAN_REFERENCE_DEF)"
} else {
    place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL)
}

# A derivative that keeps another layout's pin order (PIN_ORDER_REFERENCE_DEF)
# takes its west and north pins from that layout, each at the same share of
# the core's height or length, on the same layer and track grid, and at
# least two tracks from the one before. The pins keep their order and spread
# over the shorter edges. The south pins keep theirs through the lanes'
# groups above.
if {[info exists ::env(PIN_ORDER_REFERENCE_DEF)] && $::env(PIN_ORDER_REFERENCE_DEF) ne ""} {
    set file [open $::env(PIN_ORDER_REFERENCE_DEF)]
    set order_text [read $file]
    close $file
    if {![regexp {\nDIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;} $order_text -> reference_width reference_height]} {
        error "no DIEAREA from the origin in $::env(PIN_ORDER_REFERENCE_DEF)"
    }
    if {![regexp {\nPINS \d+ ;\n(.*?)\nEND PINS} $order_text -> pins_text]} {
        error "no PINS section in $::env(PIN_ORDER_REFERENCE_DEF)"
    }
    set margin_dbu [expr {round($margin * $dbu)}]
    set reference_core [list [expr {$reference_width - 2 * $margin_dbu}] [expr {$reference_height - 2 * $margin_dbu}]]
    set core [list [expr {round($core_width * $dbu)}] [expr {round($core_height * $dbu)}]]
    set die_height_dbu [expr {round($die_height * $dbu)}]
    set moved {west {} north {}}
    foreach entry [lrange [split [string map {"\n    - " "\x01"} "\n$pins_text"] \x01] 1 end] {
        if {[string match "*+ SPECIAL*" $entry]} {
            continue
        }
        if {![regexp {^(\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ PLACED \( (-?\d+) (-?\d+) \) N ;} \
                $entry -> name layer_name x0 y0 x1 y1 x y]} {
            error "pin entry not understood: [string range $entry 0 120]"
        }
        if {$name in $west_pins} {
            dict lappend moved west [list $y $name $layer_name $x0 $y0 $x1 $y1 $x]
        } elseif {$name in $ddc_pins} {
            dict lappend moved north [list $x $name $layer_name $x0 $y0 $x1 $y1 $y]
        }
    }
    foreach {edge pins} [list west $west_pins north $ddc_pins] {
        set entries [lsort -integer -index 0 [dict get $moved $edge]]
        if {[llength $entries] != [llength $pins]} {
            error "the reference has [llength $entries] $edge pins, the design [llength $pins]"
        }
        set axis [expr {$edge eq "west" ? 1 : 0}]
        set scale [expr {double([lindex $core $axis]) / [lindex $reference_core $axis]}]
        set pitch [[[$db getTech] findLayer [lindex $entries 0 2]] getPitch]
        set offset [expr {[lindex $entries 0 0] % $pitch}]
        set previous ""
        set first ""
        foreach entry $entries {
            lassign $entry along name layer_name x0 y0 x1 y1 across
            set at [expr {$margin_dbu + round(($along - $margin_dbu) * $scale)}]
            set at [expr {round(double($at - $offset) / $pitch) * $pitch + $offset}]
            if {$previous ne "" && $at < $previous + 2 * $pitch} {
                set at [expr {$previous + 2 * $pitch}]
            }
            set previous $at
            if {$first eq ""} {
                set first $at
            }
            if {$edge eq "north"} {
                set across [expr {$die_height_dbu - ($reference_height - $across)}]
                set point [list $at $across]
            } else {
                set point [list $across $at]
            }
            set bterm [$block findBTerm $name]
            foreach bpin [$bterm getBPins] {
                odb::dbBPin_destroy $bpin
            }
            set bpin [odb::dbBPin_create $bterm]
            lassign $point px py
            odb::dbBox_create $bpin [[$db getTech] findLayer $layer_name] \
                [expr {$px + $x0}] [expr {$py + $y0}] [expr {$px + $x1}] [expr {$py + $y1}]
            $bpin setPlacementStatus PLACED
        }
        puts [format "pins: %d %s pins from %s, %.3f to %.3f um" [llength $entries] $edge \
            $::env(PIN_ORDER_REFERENCE_DEF) [expr {double($first) / $dbu}] [expr {double($previous) / $dbu}]]
    }
}

# Reset synchronizer
# Its flops stand fixed in the first rows above rst_adc_n, so that the reset
# reaches ddc_valid in the east and mod_dither under the lanes over half the
# strip at most. Each joins the region that it stands in.
set reset_pin [[lindex [[$block findBTerm rst_adc_n] getBPins] 0] getBBox]
set reset_x [expr {([$reset_pin xMin] + [$reset_pin xMax]) / 2}]
set site_dbu [$site getWidth]
set core_rows [lsort -integer -index 0 [lmap row [$block getRows] {list [lindex [$row getOrigin] 1] $row}]]
set row_index 1
foreach pattern {adc_reset.meta* adc_reset.held*} {
    set inst [sta::sta_to_db_inst [get_cells $pattern]]
    set row [lindex $core_rows $row_index 1]
    set y [lindex [$row getOrigin] 1]
    set width [[$inst getMaster] getWidth]
    set x [expr {[lindex [$row getOrigin] 0] + ($reset_x - [lindex [$row getOrigin] 0]) / $site_dbu * $site_dbu}]
    # Step east past any tap cell in the way, and past the east edge of a
    # region that the flop would straddle, so that it stands wholly inside a
    # region or in a channel.
    set row_x [lindex [$row getOrigin] 0]
    for {set step 0} {$step < 4} {incr step} {
        foreach other [$block getInsts] {
            set box [$other getBBox]
            if {[$other isPlaced] && [$box yMin] == $y && [$box xMax] > $x && [$box xMin] < $x + $width} {
                set x [expr {$x + (([$box xMax] - $x + $site_dbu - 1) / $site_dbu) * $site_dbu}]
            }
        }
        set straddled 0
        dict for {name boxes} $region_boxes {
            foreach box $boxes {
                lassign [lmap value $box {expr {round(($margin + $value) * $dbu)}}] x0 y0 x1 y1
                if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1 && $x + $width > $x1} {
                    set x [expr {$row_x + (($x1 - $row_x + $site_dbu - 1) / $site_dbu) * $site_dbu}]
                    set straddled 1
                }
            }
        }
        if {!$straddled} {
            break
        }
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict for {name boxes} $region_boxes {
        foreach box $boxes {
            lassign [lmap value $box {expr {round(($margin + $value) * $dbu)}}] x0 y0 x1 y1
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                [$block findGroup $name] addInst $inst
            }
        }
    }
    incr row_index
}

# presetn synchronizers
# Where a grade asks for it, the flops of both, into pclk and into clk_adc,
# stand fixed in the rows at the presetn pin, in the register bus's region at
# the west edge, so that the reset reaches the bus, the apb_pready gate and
# the handshakes over a few microns.
if {[info exists ::env(APB_RESET_AT_PIN)] && $::env(APB_RESET_AT_PIN)} {
    set reset_pin [[lindex [[$block findBTerm presetn] getBPins] 0] getBBox]
    set reset_y [expr {([$reset_pin yMin] + [$reset_pin yMax]) / 2}]
    set row_index 0
    foreach entry $core_rows {
        if {[lindex $entry 0] <= $reset_y} {
            set row_index [lsearch -exact $core_rows $entry]
        }
    }
    foreach pattern {apb_reset.meta* apb_reset.held* cfg_reset.meta* cfg_reset.held*} {
        set inst [sta::sta_to_db_inst [get_cells $pattern]]
        set row [lindex $core_rows $row_index 1]
        set y [lindex [$row getOrigin] 1]
        set width [[$inst getMaster] getWidth]
        set x [lindex [$row getOrigin] 0]
        # Step east past the end cap and any tap cell in the way
        for {set step 0} {$step < 4} {incr step} {
            foreach other [$block getInsts] {
                set box [$other getBBox]
                if {[$other isPlaced] && [$box yMin] == $y && [$box xMax] > $x && [$box xMin] < $x + $width} {
                    set x [expr {$x + (([$box xMax] - $x + $site_dbu - 1) / $site_dbu) * $site_dbu}]
                }
            }
        }
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        [$block findGroup control] addInst $inst
        incr row_index
    }
}

# Spare cells, where the layout asks for them
if {[info exists ::env(SPARE_CLUSTERS)] && $::env(SPARE_CLUSTERS) > 0} {
    source [file join [file dirname [info script]] spares.tcl]
}

check_constraints
save_stage
