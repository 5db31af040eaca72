# Libraries, design and constraints for one stage

set_thread_count $::env(THREADS)

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}

if {[file extension $::env(STAGE_IN)] in {.v .def}} {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(CELL_LEFS) {
        read_lef $lef
    }
    if {[file extension $::env(STAGE_IN)] eq ".def"} {
        read_def $::env(STAGE_IN)
    } else {
        read_verilog $::env(STAGE_IN)
        link_design $::env(TOP)
    }
} else {
    read_db $::env(STAGE_IN)
}

# Constraints, none of them naming what the design lacks
# Behind the clock tree the port budgets count from the mean arrival at the
# registers, so a stage reads them again once its wires are estimated.
proc read_constraints {} {
    if {[info exists ::env(CLOCK_TREE_BUILT)]} {
        set ::clock_tree_built 1
    }
    with_output_to_variable messages {
        read_sdc $::env(SDC_FILE)
    }
    puts -nonewline $messages
    if {[regexp {not found|does nothing} $messages]} {
        error "the constraints name objects that the design lacks"
    }
}
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(PNR_DONT_USE)

set block [ord::get_db_block]
if {[llength [$block getTrackGrids]]} {
    set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
}

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc save_stage {} {
    write_db $::env(STAGE_OUT).odb
    write_def $::env(STAGE_OUT).def
}

# Every supply pin of every cell on a supply net
proc check_supplies {} {
    global block
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
                incr open
                if {$open <= 10} {
                    puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
    if {$open} {
        error "$open supply pins are not on a supply net"
    }
}

# check_setup clean, but for the scan inputs that wait for the chains and
# the clock pins of spare flops, which are tied off until a change uses them
proc check_constraints {} {
    global block
    set open {}
    set spare_clocks {}
    foreach inst [$block getInsts] {
        if {[odb::dbBoolProperty_find $inst spare] ne "NULL" && [[$inst getMaster] isSequential]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    dict set spare_clocks [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"] 1
                }
            }
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
                set name "[$inst getName]/[[$iterm getMTerm] getName]"
                dict set open [string map {\\ {}} $name] 1
            }
        }
    }
    with_output_to_variable report {
        check_setup -verbose
    }
    set faults {}
    set section ""
    foreach line [split $report \n] {
        if {[regexp {^Warning: (.*)} $line -> section]} {
            continue
        }
        set object [string trim $line]
        if {$section eq "" || ![string match " *" $line] || $object eq ""
            || ([string match "*unconstrained*" $section] && [dict exists $open $object])
            || ([string match "*unclocked*" $section] && [dict exists $spare_clocks $object])} {
            continue
        }
        lappend faults "$section: $object"
    }
    puts "check_setup: [dict size $open] open scan inputs, [dict size $spare_clocks] spare flop pins, [llength $faults] faults"
    if {[llength $faults]} {
        puts [join [lrange $faults 0 19] \n]
        error "the constraints leave [llength $faults] objects unchecked"
    }
}

# Cells that the repairs add join no region, so they would be legalized
# outside the fences, far from the logic they serve. Each joins the region
# that most of its neighbours are in; nets of many pins (resets, scan_en)
# are no guide and are left out. The netlist's top-level cells stay free.
proc adopt_new_cells {} {
    global block
    set adopted 0
    foreach pass {1 2} {
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || [$inst isFixed]
                || [odb::dbBoolProperty_find $inst top_level] ne "NULL"} {
                continue
            }
            set votes {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32} {
                    continue
                }
                foreach other [$net getITerms] {
                    set group [[$other getInst] getGroup]
                    if {$group ne "NULL"} {
                        dict incr votes $group
                    }
                }
            }
            set best ""
            set most 0
            set total 0
            dict for {group count} $votes {
                incr total $count
                if {$count > $most} {
                    set best $group
                    set most $count
                }
            }
            if {$most * 2 > $total} {
                $best addInst $inst
                incr adopted
            }
        }
    }
    puts "regions: $adopted new cells adopted"
}

# The tree builder takes every region as closed to its buffers and puts them
# in the channels between regions, hundreds of microns from their sinks on
# IHP. The regions are therefore lifted while the trees are built and put
# back afterwards with the same boxes and members.
proc lift_regions {} {
    global block
    set saved {}
    foreach region [$block getRegions] {
        set boxes [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
        set members {}
        foreach group [$region getGroups] {
            lappend members {*}[$group getInsts]
        }
        lappend saved [list [$region getName] [$region getRegionType] $boxes $members]
    }
    foreach region [$block getRegions] {
        foreach group [$region getGroups] {
            odb::dbGroup_destroy $group
        }
        odb::dbRegion_destroy $region
    }
    return $saved
}
proc restore_regions {saved} {
    global block
    foreach entry $saved {
        lassign $entry name type boxes members
        set region [odb::dbRegion_create $block $name]
        $region setRegionType $type
        foreach box $boxes {
            odb::dbBox_create $region {*}$box
        }
        set group [odb::dbGroup_create $region $name]
        foreach inst $members {
            $group addInst $inst
        }
    }
}

# Clock tree cells join the region that they stand in, since the legalizer
# finds room for a cell outside its group only in the channels.
proc adopt_by_place {} {
    global block
    set adopted 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isFixed] || ![$inst isPlaced]
            || [odb::dbBoolProperty_find $inst top_level] ne "NULL"} {
            continue
        }
        lassign [$inst getLocation] x y
        foreach region [$block getRegions] {
            foreach box [$region getBoundaries] {
                if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                    [lindex [$region getGroups] 0] addInst $inst
                    incr adopted
                    break
                }
            }
            if {[$inst getGroup] ne "NULL"} {
                break
            }
        }
    }
    puts "regions: $adopted cells adopted where they stand"
}

# Worst paths and totals at both corners, for the stage's reports
proc report_timing_summary {stage} {
    set reports $::env(REPORT_DIR)
    report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 > $reports/${stage}_setup.txt
    report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 > $reports/${stage}_hold.txt
    set summary [open $reports/${stage}_summary.txt w]
    foreach corner {slow fast} {
        foreach delay {max min} {
            set scene [sta::find_scene $corner]
            set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $delay]]
            set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $delay]]
            puts $summary [format "%-5s %-4s worst %10.4f total %12.4f" $corner $delay $worst $total]
        }
    }
    close $summary
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_limits.txt
    puts [read [set file [open $reports/${stage}_summary.txt]]][close $file]
}

# Parasitics of the routed wires, for both corners
proc read_extracted {spef} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

proc timing_met {} {
    expr {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0}
}
