# Spare cells, in clusters spread over the regions

# A cluster is one row segment of the cells in SPARE_CELLS, whose inputs all
# hang on the cluster's own tie-low cell and whose outputs stay open. Each
# region gets clusters in proportion to the registers it holds, at least one,
# on a grid of its box. Spares stand fixed and do-not-touch, so that the
# placer, the repairs and the leakage recovery leave them as drawn, and a
# later change can take them in metal alone.
# Spare flops hang on the tie-low net with their clock, so they stay off the
# clock tree and off the scan chains until a change wires them in.

set spare_cells $::env(SPARE_CELLS)
set spare_tie [[ord::get_db] findMaster $::env(SPARE_TIE_LOW)]
set spare_total $::env(SPARE_CLUSTERS)
set site_width [$site getWidth]
set row_height [$site getHeight]
foreach name $spare_cells {
    if {[[ord::get_db] findMaster $name] eq "NULL"} {
        error "no master $name for the spare cells"
    }
}

# Registers by region
set region_registers {}
set register_total 0
foreach region [$block getRegions] {
    set count 0
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            if {[[$inst getMaster] isSequential]} {
                incr count
            }
        }
    }
    dict set region_registers [$region getName] $count
    incr register_total $count
}

# Occupied spans of each row
set rows {}
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    dict set rows $y [list $row {}]
}
proc occupy {y x0 x1} {
    global rows
    lassign [dict get $rows $y] row spans
    lappend spans [list $x0 $x1]
    dict set rows $y [list $row $spans]
}
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        set box [$inst getBBox]
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
            if {[dict exists $rows $y]} {
                occupy $y [$box xMin] [$box xMax]
            }
        }
    }
}

# The first free span of the given width at or east of x in the row at y,
# inside x0 to x1
proc free_x {y x width x0 x1} {
    global rows site_width
    lassign [dict get $rows $y] row spans
    set origin [lindex [$row getOrigin] 0]
    set x [expr {$origin + (($x - $origin + $site_width - 1) / $site_width) * $site_width}]
    set moved 1
    while {$moved} {
        set moved 0
        foreach span $spans {
            lassign $span start end
            if {$start < $x + $width && $end > $x} {
                set x [expr {$origin + (($end - $origin + $site_width - 1) / $site_width) * $site_width}]
                set moved 1
            }
        }
    }
    if {$x < $x0 || $x + $width > $x1} {
        return ""
    }
    return $x
}

set cluster_width 0
foreach name [concat $::env(SPARE_TIE_LOW) $spare_cells] {
    incr cluster_width [[[ord::get_db] findMaster $name] getWidth]
}

# One cluster at about (x, y) in the box, in the nearest row with room,
# trying rows further away when the nearest is full
proc place_cluster {name group x y box} {
    global block spare_cells spare_tie cluster_width rows row_height
    lassign $box x0 y0 x1 y1
    set tried {}
    while {1} {
        set row_y ""
        foreach row_y_candidate [lsort -integer [dict keys $rows]] {
            if {$row_y_candidate < $y0 || $row_y_candidate + $row_height > $y1 || $row_y_candidate in $tried} {
                continue
            }
            if {$row_y eq "" || abs($row_y_candidate - $y) < abs($row_y - $y)} {
                set row_y $row_y_candidate
            }
        }
        if {$row_y eq ""} {
            error "no row of [$group getName] has room for spare cluster $name"
        }
        lappend tried $row_y
        set start [free_x $row_y [expr {$x - $cluster_width / 2}] $cluster_width $x0 $x1]
        if {$start ne ""} {
            break
        }
    }
    set row [lindex [dict get $rows $row_y] 0]
    set tie_net [odb::dbNet_create $block "${name}_tie"]
    set cells {}
    set tie [odb::dbInst_create $block $spare_tie "${name}_tielo_0"]
    [lindex [lmap iterm [$tie getITerms] {
        if {![$iterm isOutputSignal]} continue
        set iterm
    }] 0] connect $tie_net
    lappend cells $tie
    set index 1
    foreach master_name $spare_cells {
        set master [[ord::get_db] findMaster $master_name]
        # ASAP7 names lead with the function (NAND2x1_ASAP7_75t_R), IHP's
        # follow the library's prefix (sg13g2_nand2_1)
        if {![regexp {^([A-Z0-9]+?)(x[0-9p]+)?_} $master_name -> kind]
                && ![regexp {^[a-z0-9]+_([a-z0-9]+?)(_[0-9]+)?$} $master_name -> kind]} {
            error "no spare kind in the cell name $master_name"
        }
        set inst [odb::dbInst_create $block $master "${name}_[string tolower $kind]_$index"]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $tie_net
            }
        }
        lappend cells $inst
        incr index
    }
    set x $start
    foreach inst $cells {
        $inst setOrient [$row getOrient]
        $inst setLocation $x $row_y
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
        odb::dbBoolProperty_create $inst spare 1
        $group addInst $inst
        incr x [[$inst getMaster] getWidth]
    }
    occupy $row_y $start $x
    $tie_net setDoNotTouch 1
    return [llength $cells]
}

# Clusters of each region on a grid of its largest box: two rows of clusters
# where the box is taller than a third of its width, else one, and more rows
# where a row of the box can't hold its columns side by side
set spare_count 0
set cluster_count 0
foreach region [$block getRegions] {
    set region_name [$region getName]
    set share [expr {max(1, round(double($spare_total) * [dict get $region_registers $region_name] / $register_total))}]
    set box ""
    set largest 0
    foreach candidate [$region getBoundaries] {
        set area [expr {double([$candidate getDX]) * [$candidate getDY]}]
        if {$area > $largest} {
            set largest $area
            set box [list [$candidate xMin] [$candidate yMin] [$candidate xMax] [$candidate yMax]]
        }
    }
    # With SPARE_GRID_BOX set to bound, the grid spans the box around all of
    # the region's boxes, so that an L-shaped region's narrow arm is served
    # too; a grid point outside every box takes the nearest row of one.
    if {[info exists ::env(SPARE_GRID_BOX)] && $::env(SPARE_GRID_BOX) eq "bound"} {
        set bound [$region getBoundaries]
        set box [list [tcl::mathfunc::min {*}[lmap b $bound {$b xMin}]] [tcl::mathfunc::min {*}[lmap b $bound {$b yMin}]] \
            [tcl::mathfunc::max {*}[lmap b $bound {$b xMax}]] [tcl::mathfunc::max {*}[lmap b $bound {$b yMax}]]]
    }
    lassign $box x0 y0 x1 y1
    set grid_rows [expr {($y1 - $y0) * 3 > ($x1 - $x0) && $share > 1 ? 2 : 1}]
    set most_columns [expr {max(1, ($x1 - $x0) / $cluster_width)}]
    set grid_rows [expr {max($grid_rows, ($share + $most_columns - 1) / $most_columns)}]
    set grid_columns [expr {($share + $grid_rows - 1) / $grid_rows}]
    set group [lindex [$region getGroups] 0]
    for {set index 0} {$index < $share} {incr index} {
        set column [expr {$index % $grid_columns}]
        set grid_row [expr {$index / $grid_columns}]
        set in_row [expr {min($grid_columns, $share - $grid_row * $grid_columns)}]
        set x [expr {$x0 + round(($column + 0.5) * ($x1 - $x0) / double($in_row))}]
        set y [expr {$y0 + round(($grid_row + 0.5) * ($y1 - $y0) / double($grid_rows))}]
        incr spare_count [place_cluster "spare_${region_name}_$index" $group $x $y $box]
        incr cluster_count
    }
    puts [format "spares: %-12s %4d registers, %2d clusters" $region_name [dict get $region_registers $region_name] $share]
}
puts "spares: $cluster_count clusters, $spare_count cells"
