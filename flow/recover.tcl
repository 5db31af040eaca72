# Leakage recovery: cells move to a slower threshold flavour where slack allows

source [file join [file dirname [info script]] load.tcl]

read_extracted $::env(STAGE_OUT).spef
read_constraints

# Flavours from fast to slow, as the ends of the cell names
set flavours $::env(VT_SUFFIXES)
proc flavour {name} {
    global flavours
    foreach suffix [lreverse $flavours] {
        if {[string match "*$suffix" $name]} {
            return $suffix
        }
    }
    return ""
}

proc vt_mix {} {
    global block flavours
    set counts {}
    set total 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} {
            continue
        }
        dict incr counts [flavour [$master getName]]
        incr total
    }
    set text "cells $total"
    foreach suffix $flavours {
        set count [expr {[dict exists $counts $suffix] ? [dict get $counts $suffix] : 0}]
        append text [format ", %s %d (%.1f%%)" [string trimleft $suffix _] $count [expr {100.0 * $count / $total}]]
    }
    return $text
}

proc least_slack {inst} {
    set least 1e9
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
            continue
        }
        set pin [sta::find_pin [$iterm getName]]
        if {$pin eq "NULL" || $pin eq ""} {
            continue
        }
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF" && $slack < $least} {
            set least $slack
        }
    }
    return $least
}

set before [vt_mix]
puts "recover: before: $before"

# Clock network cells keep their flavour, so the tree keeps its balance.
proc drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [sta::is_clock [sta::find_pin [$iterm getName]]]} {
            return 1
        }
    }
    return 0
}

# Candidates, those with the most setup slack first
set candidates {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set suffix [flavour [$master getName]]
    if {$suffix eq [lindex $flavours end] || $suffix eq "" || [$master getType] ne "CORE"
        || [drives_clock $inst]} {
        continue
    }
    lappend candidates [list $inst [least_slack $inst]]
}
set candidates [lsort -real -decreasing -index 1 $candidates]

# The swaps keep a wider setup margin than the repairs, for the extraction
# at sign-off.
set setup_floor [expr {min($::env(RECOVERY_SETUP_MARGIN), [sta::time_sta_ui [sta::worst_slack_cmd max]])}]
set hold_floor [expr {min($::env(HOLD_MARGIN), [sta::time_sta_ui [sta::worst_slack_cmd min]])}]
set db [ord::get_db]
set swapped 0
foreach candidate $candidates {
    lassign $candidate inst slack
    if {$slack < $setup_floor} {
        break
    }
    set master [$inst getMaster]
    set name [$master getName]
    set suffix [flavour $name]
    set base [string range $name 0 end-[string length $suffix]]
    # The slowest flavour first, then each faster one
    set slower [lrange $flavours [expr {[lsearch $flavours $suffix] + 1}] end]
    foreach target [lreverse $slower] {
        set twin [$db findMaster $base$target]
        if {$twin eq "NULL"} {
            continue
        }
        $inst swapMaster $twin
        if {[sta::time_sta_ui [sta::worst_slack_cmd max]] >= $setup_floor
            && [sta::time_sta_ui [sta::worst_slack_cmd min]] >= $hold_floor} {
            incr swapped
            break
        }
        $inst swapMaster $master
    }
}
set after [vt_mix]
puts "recover: $swapped cells swapped"
puts "recover: after: $after"
set file [open $::env(REPORT_DIR)/vt_mix.txt w]
puts $file "before: $before\nafter:  $after\nswapped: $swapped"
close $file

check_placement -verbose
save_stage
report_timing_summary recover
