# Scan chains as the layout has them, traced from each scan_in port

# Buffers and inverters that a repair put into a chain are passed through.
proc repeater_kind {master} {
    global repeater_kinds
    set name [$master getName]
    if {![info exists repeater_kinds($name)]} {
        set cell [lindex [get_lib_cells -quiet */$name] 0]
        set kind other
        if {$cell ne "" && [$cell is_buffer]} {
            set kind buffer
        } elseif {$cell ne "" && [$cell is_inverter]} {
            set kind inverter
        }
        set repeater_kinds($name) $kind
    }
    return $repeater_kinds($name)
}

# The next scan input or scan output port that a net reaches
proc scan_sink {net inverted} {
    foreach bterm [$net getBTerms] {
        if {[string match "scan_out*" [$bterm getName]]} {
            return [list port $bterm $inverted]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq $::env(SCAN_IN_PIN)} {
            return [list flop $inst $inverted]
        }
        set kind [repeater_kind [$inst getMaster]]
        if {$kind eq "other"} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                set found [scan_sink [$output getNet] [expr {$inverted ^ ($kind eq "inverter")}]]
                if {[lindex $found 0] ne "none"} {
                    return $found
                }
            }
        }
    }
    return none
}

# One row a flop, position 0 next to scan_in. A flop's "inverted" is 1 when it
# holds the complement of the bit that entered at scan_in, and the row at
# position "out" gives the same for the scan_out port. Names are written as
# the netlist spells them, without the database's escapes.
proc write_scan_chains {path} {
    global block
    set file [open $path w]
    puts $file "chain\tclock\tposition\tinstance\tinverted"
    set ports [lsort -dictionary [lmap bterm [$block getBTerms] {
        if {![string match "scan_in*" [$bterm getName]]} continue
        $bterm getName
    }]]
    foreach port $ports {
        regexp {\[(\d+)\]} $port -> chain
        set clock [expr {$chain == 8 ? "pclk" : "clk_adc"}]
        set starts [list [list [[$block findBTerm $port] getNet] 0]]
        set position 0
        while {1} {
            set found none
            foreach start $starts {
                set found [scan_sink {*}$start]
                if {[lindex $found 0] ne "none"} {
                    break
                }
            }
            lassign $found kind object inverted
            if {$kind eq "port"} {
                puts $file "$chain\t$clock\tout\t[$object getName]\t$inverted"
                break
            }
            if {$kind ne "flop" || $position > 100000} {
                close $file
                error "scan chain $chain breaks after $position flops"
            }
            puts $file "$chain\t$clock\t$position\t[string map {\\ {}} [$object getName]]\t$inverted"
            incr position
            # QN and Q_N invert.
            set starts {}
            foreach iterm [$object getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    set flip [string match -nocase "*N" [[$iterm getMTerm] getName]]
                    lappend starts [list [$iterm getNet] [expr {$inverted ^ $flip}]]
                }
            }
        }
    }
    close $file
}
