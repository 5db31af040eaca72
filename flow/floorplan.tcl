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
set block_cells {
    control     {registers.* crossings.* lms.*}
    front       {modulator.* dither.*}
    lane0       {lanes\[0\].combiner.*}
    lane1       {lanes\[1\].combiner.*}
    lane2       {lanes\[2\].combiner.*}
    lane3       {lanes\[3\].combiner.*}
    correlators {gain_correlator.* coupling_correlator.*}
    sinc4       {sinc.*}
    halfband1   {first_half.*}
    halfband2   {second_half.*}
    output      {link.*}
}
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

# Die and core
foreach lib [$db getLibs] {
    set site [$lib findSite $::env(SITE)]
    if {$site ne "NULL"} {
        break
    }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set utilization 0.58
set aspect 5.0
set core_area [expr {$total_area / $utilization}]
set rows [expr {2 * int(ceil(sqrt($core_area / $aspect) / $row_height / 2))}]
set core_height [expr {$rows * $row_height}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $::env(SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(TRACKS_TCL)
set_routing_layers -signal $::env(ROUTING_LAYERS)
puts [format "floorplan: cells %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
    $total_area $core_width $core_height $die_width $die_height]

if {$::env(TAP_CELL) ne ""} {
    tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL)
}

# Regions
# Each block is a fence sized for 65% local utilization. What the fences leave
# free is spread as channels between them for the top-level logic.
set region_utilization 0.65
proc column_width {area height} {
    global region_utilization site_width
    expr {ceil($area / $region_utilization / $height / $site_width) * $site_width}
}
proc snap_row {y} {
    global row_height
    expr {round($y / $row_height) * $row_height}
}
proc snap_site {x} {
    global site_width
    expr {round($x / $site_width) * $site_width}
}
proc make_region {name x0 y0 x1 y1} {
    global block dbu members areas region_boxes margin
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round(($margin + $value) * $dbu)}}]
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    foreach inst [dict get $members $name] {
        $group addInst $inst
    }
    dict set region_boxes $name [list $x0 $y0 $x1 $y1]
    set local [expr {[dict get $areas $name] / (($x1 - $x0) * ($y1 - $y0))}]
    puts [format "region %-12s %8.2f %7.2f %8.2f %7.2f  %5.1f%%" $name $x0 $y0 $x1 $y1 [expr {100 * $local}]]
}

# The band under the mod_ pins has three tiers: the port registers and the
# dither source along the pins, the four lanes side by side, and the
# correlators on top.
set lanes_area 0
set lane_area 0
foreach lane {lane0 lane1 lane2 lane3} {
    set lanes_area [expr {$lanes_area + [dict get $areas $lane]}]
    set lane_area [expr {max($lane_area, [dict get $areas $lane])}]
}
set front_area [dict get $areas front]
set correlators_area [dict get $areas correlators]
set band_area [expr {$front_area + $lanes_area + $correlators_area}]
set front_height [expr {max([snap_row [expr {$core_height * $front_area / $band_area}]], 2 * $row_height)}]
set lane_height [snap_row [expr {$core_height * $lanes_area / $band_area}]]
set correlators_height [expr {$core_height - $front_height - $lane_height}]
set band_width [expr {max([column_width $front_area $front_height], \
    4 * [column_width $lane_area $lane_height], \
    [column_width $correlators_area $correlators_height])}]
set lane_width [expr {ceil($band_width / 4 / $site_width) * $site_width}]
set widths [dict create \
    control [column_width [dict get $areas control] $core_height] \
    band [expr {4 * $lane_width}] \
    sinc4 [column_width [dict get $areas sinc4] $core_height] \
    halfband1 [column_width [dict get $areas halfband1] $core_height] \
    halfband2 [column_width [dict get $areas halfband2] $core_height] \
    output [column_width [dict get $areas output] $core_height]]

# The output column ends under the east end of the ddc_ pins, at 95% of the
# length, unless the filters need more room west of it.
set used 0
foreach column {control band sinc4 halfband1 halfband2} {
    set used [expr {$used + [dict get $widths $column]}]
}
set output_width [dict get $widths output]
set output_x [expr {max(0.95 * $core_width - $output_width, $used + 5 * $site_width)}]
set gap [snap_site [expr {($output_x - $used) / 5}]]

set x 0
foreach column {control band sinc4 halfband1 halfband2} {
    set width [dict get $widths $column]
    if {$column eq "band"} {
        make_region front $x 0 [expr {$x + $width}] $front_height
        set y1 [expr {$front_height + $lane_height}]
        for {set lane 0} {$lane < 4} {incr lane} {
            set x0 [expr {$x + $lane * $lane_width}]
            make_region lane$lane $x0 $front_height [expr {$x0 + $lane_width}] $y1
        }
        make_region correlators $x $y1 [expr {$x + $width}] $core_height
    } else {
        make_region $column $x 0 [expr {$x + $width}] $core_height
    }
    set x [expr {$x + $width + $gap}]
}
set output_x [expr {max([snap_site $output_x], $x)}]
make_region output $output_x 0 [expr {$output_x + $output_width}] $core_height

# The netlist's own top-level cells (reset muxes, port logic) stay free of
# the regions, so that the placer puts them between the blocks they join.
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

set band_x [lindex [dict get $region_boxes lane0] 0]
set_io_pin_constraint -pin_names mod_valid -region bottom:[edge_span [expr {$band_x - $gap}] $band_x]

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
    lassign [dict get $region_boxes lane$lane] x0 y0 x1 y1
    set_io_pin_constraint -pin_names $pins -region bottom:[edge_span $x0 $x1]
    set_io_pin_constraint -pin_names $pins -group -order
}

# The ddc_ pins belong at 85-95% of the length. We ask for a little less,
# since pins snap to tracks.
set ddc_pins [port_names {ddc_*}]
set_io_pin_constraint -pin_names $ddc_pins \
    -region top:[edge_span [expr {0.86 * $core_width}] [expr {0.94 * $core_width}]]

place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL)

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
    # Step east past any tap cell in the way.
    foreach other [$block getInsts] {
        set box [$other getBBox]
        if {[$other isPlaced] && [$box yMin] == $y && [$box xMax] > $x && [$box xMin] < $x + $width} {
            set x [expr {$x + (([$box xMax] - $x + $site_dbu - 1) / $site_dbu) * $site_dbu}]
        }
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict for {name box} $region_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= round(($margin + $x0) * $dbu) && $x < round(($margin + $x1) * $dbu)} {
            [$block findGroup $name] addInst $inst
        }
    }
    incr row_index
}

check_constraints
save_stage
