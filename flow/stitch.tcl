# Scan chains stitched by location after the first global placement

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]

set scan_in_pin $::env(SCAN_IN_PIN)
set scan_out_pin $::env(SCAN_OUT_PIN)

# Scan flops by clock
set adc_flops {}
set apb_flops {}
foreach clock {clk_adc pclk} {
    foreach cell [all_registers -clock $clock -edge_triggered] {
        set inst [sta::sta_to_db_inst $cell]
        if {[$inst findITerm $scan_in_pin] eq "NULL"} {
            continue
        }
        lassign [$inst getLocation] x y
        set flop [list $inst $x $y]
        if {$clock eq "clk_adc"} {
            lappend adc_flops $flop
        } else {
            lappend apb_flops $flop
        }
    }
}
puts "scan: [llength $adc_flops] clk_adc flops, [llength $apb_flops] pclk flops"

# Each chain runs east along the lower half of its band and comes back west
# along the upper half, so that both of its ends lie by the west edge pins.
proc out_and_back {flops} {
    set flops [lsort -integer -index 2 $flops]
    set half [expr {[llength $flops] / 2}]
    set out [lsort -integer -index 1 [lrange $flops 0 [expr {$half - 1}]]]
    set back [lsort -integer -decreasing -index 1 [lrange $flops $half end]]
    lmap flop [concat $out $back] {lindex $flop 0}
}

# The clk_adc flops fall into eight bands of equal count by height. The band
# nearest the bottom goes to the chain whose ports lie lowest.
set adc_chains 8
proc port_height {name} {
    global block
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    expr {([$box yMin] + [$box yMax]) / 2}
}
set order {}
for {set chain 0} {$chain < $adc_chains} {incr chain} {
    lappend order [list $chain [expr {[port_height "scan_in\[$chain\]"] + [port_height "scan_out\[$chain\]"]}]]
}
set order [lsort -integer -index 1 $order]

set adc_flops [lsort -integer -index 2 $adc_flops]
set count [llength $adc_flops]
set chains {}
for {set band 0} {$band < $adc_chains} {incr band} {
    set first [expr {$band * $count / $adc_chains}]
    set last [expr {($band + 1) * $count / $adc_chains - 1}]
    dict set chains [lindex $order $band 0] [out_and_back [lrange $adc_flops $first $last]]
}
dict set chains $adc_chains [out_and_back $apb_flops]

# Stitching
# The scan output ports are tied low in the RTL. Each loses its tie, and the
# logic that served only the tie goes with it.
proc output_net {inst pin} {
    global block
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[$inst getId]_[string tolower $pin]"]
        $iterm connect $net
    }
    return $net
}

proc sweep {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        set driver [$iterm getInst]
    }
    odb::dbNet_destroy $net
    if {$driver eq "NULL"} {
        return
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
        sweep $input
    }
}

dict for {chain flops} $chains {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    foreach inst $flops {
        [$inst findITerm $scan_in_pin] connect $net
        set net [output_net $inst $scan_out_pin]
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tie [$scan_out getNet]
    $scan_out disconnect
    sweep $tie
    $scan_out connect $net
    puts "scan: chain $chain, [llength $flops] flops"
}

check_constraints
write_scan_chains $::env(STAGE_OUT)_chains.tsv

save_stage
