# Every register on a clock leaf of its own region: the leaf that drives its
# clock pin stands in the register's region, and for clk_adc the leaf's tree
# starts at that region's tap or at a gate root of the same region.

if {![info exists ::leaves_db_read]} {
    read_db $::env(LEAVES_DB)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORT_FILE) w]

# Region boxes, widened by the channel between columns, where leaves that
# serve a region's edge may stand
set channel [expr {round($::env(CHANNEL_WIDTH) * $dbu)}]
set boxes {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        dict lappend boxes [$region getName] [list [expr {[$box xMin] - $channel}] [expr {[$box yMin] - $channel}] \
            [expr {[$box xMax] + $channel}] [expr {[$box yMax] + $channel}]]
    }
}
proc inside {region inst} {
    global boxes
    lassign [$inst getLocation] x y
    foreach box [dict get $boxes $region] {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# The root of a register's tree: the first region tap or clock gate above
# it, or the port
proc root_of {inst} {
    set net [[clock_pin $inst] getNet]
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set name [$driver getName]
        if {[string match clock_tap_* $name] || [[$driver getMaster] getName] eq $::env(CLOCK_GATE_CELL)} {
            return $driver
        }
        set input ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input [$iterm getNet]
            }
        }
        if {$input eq ""} {
            return ""
        }
        set net $input
    }
}

proc clock_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isClocked] || [[$iterm getMTerm] getName] eq "CLK"} {
            return $iterm
        }
    }
    return ""
}

proc region_of {inst} {
    set group [$inst getGroup]
    expr {$group eq "NULL" ? "" : [$group getName]}
}

set counts {}
set faults 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master getName] eq $::env(CLOCK_GATE_CELL) || [string match spare_* [$inst getName]]} {
        continue
    }
    set region [region_of $inst]
    set pin [clock_pin $inst]
    if {$region eq "" || $pin eq "" || [$pin getNet] eq "NULL"} {
        dict incr counts unplaced
        puts $report "no region or clock: [$inst getName]"
        incr faults
        continue
    }
    set net [$pin getNet]
    set leaf [driver_of $net]
    set clock [expr {[string match *pclk* [$net getName]] ? "pclk" : "clk_adc"}]
    dict incr counts $clock
    if {$leaf eq "" || ![inside $region $leaf]} {
        puts $report "$clock leaf outside [$inst getName]: region $region, leaf [expr {$leaf eq "" ? "none" : [$leaf getName]}]"
        dict incr counts ${clock}_outside
        incr faults
        continue
    }
    if {$clock eq "clk_adc"} {
        set root [root_of $inst]
        set root_region [expr {$root eq "" ? "" : [string map {clock_tap_ {}} [$root getName]]}]
        if {$root ne "" && ![string match clock_tap_* [$root getName]]} {
            set root_region [region_of $root]
        }
        if {$root_region ne $region} {
            puts $report "clk_adc root outside [$inst getName]: region $region, root [expr {$root eq "" ? "none" : [$root getName]}]"
            dict incr counts clk_adc_foreign_root
            incr faults
        }
    }
}

foreach clock {clk_adc pclk} {
    set total [expr {[dict exists $counts $clock] ? [dict get $counts $clock] : 0}]
    set outside [expr {[dict exists $counts ${clock}_outside] ? [dict get $counts ${clock}_outside] : 0}]
    puts $report [format "%-8s %5d registers, %3d on a leaf outside their region" $clock $total $outside]
}
set foreign [expr {[dict exists $counts clk_adc_foreign_root] ? [dict get $counts clk_adc_foreign_root] : 0}]
puts $report [format "clk_adc  %3d registers under another region's root" $foreign]
puts $report [expr {$faults ? "CLOCK LEAVES FAIL $faults registers" : "CLOCK LEAVES PASS"}]
close $report
exit [expr {$faults ? 1 : 0}]
