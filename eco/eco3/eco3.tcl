# A metal-only change: the gates of the level's gate file taken from the
# layout's spares, by new connections alone

source flow/load.tcl
# The gates of the change, in the base's own nets and the kit's spare kinds
source $::env(ECO_GATES)
if {![info exists eco_pins]} {
    set eco_pins {}
}

set reports $::env(REPORT_DIR)
set top_layer [[[ord::get_db] getTech] findLayer $::env(ECO_TOP_LAYER)]

# Net references
proc plain {name} {
    string map {\\ {}} $name
}

proc register_inst {name} {
    global block
    set prefix "$name\$"
    foreach inst [$block getInsts] {
        if {[string first $prefix [plain [$inst getName]]] == 0} {
            return $inst
        }
    }
    error "no register $name in the layout"
}

proc gate_inst {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name in the layout"
    }
    return $inst
}

proc is_buffer {inst} {
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    expr {$cell ne "" && [$cell is_buffer]}
}

proc input_loads {net} {
    lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
    }
}

# A port's net stops at its input buffer, which the change then loads
# instead of the port pin.
set new_nets {}
proc resolve {reference} {
    global block new_nets
    lassign $reference kind name
    switch $kind {
        port {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} {
                error "no port $name"
            }
            set net [$bterm getNet]
            set loads [input_loads $net]
            if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
                foreach iterm [[[lindex $loads 0] getInst] getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set net [$iterm getNet]
                    }
                }
            }
            return $net
        }
        d {
            return [[[register_inst $name] findITerm D] getNet]
        }
        pin {
            lassign $name inst_name pin_name
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
                error "no pin $inst_name/$pin_name in the layout"
            }
            return [[$inst findITerm $pin_name] getNet]
        }
        net {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "no net $name in the layout"
            }
            return $net
        }
        new {
            if {![dict exists $new_nets $name]} {
                dict set new_nets $name [odb::dbNet_create $block "eco3_$name"]
            }
            return [dict get $new_nets $name]
        }
    }
    error "net reference $reference not understood"
}

# Every base net is looked up before any connection changes, so that a D
# reference names the register's input in the base.
set nets {}
foreach gate $eco_gates {
    lassign $gate name kind pins output
    foreach {pin reference} $pins {
        dict set nets $reference [resolve $reference]
    }
    dict set nets [list new $output] [resolve [list new $output]]
}
foreach register $eco_registers {
    lassign $register name output
    dict set nets [list new $output] [resolve [list new $output]]
}
foreach move $eco_pins {
    lassign $move inst_name pin_name output
    dict set nets [list new $output] [resolve [list new $output]]
}

# Spares
# Spare names end in their cluster, kind and index. A spare is free while its
# output drives nothing. Each gate takes the free spare of its kind nearest
# the registers that the change feeds.
proc spare_kind {inst} {
    lindex [split [$inst getName] _] end-1
}
proc spare_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "spare [$inst getName] has no output"
}
set free {}
foreach inst [$block getInsts] {
    if {[odb::dbBoolProperty_find $inst spare] ne "NULL" && [[spare_output $inst] getNet] eq "NULL"} {
        dict lappend free [spare_kind $inst] $inst
    }
}
set xs {}
set ys {}
foreach register $eco_registers {
    lassign [[register_inst [lindex $register 0]] getLocation] x y
    lappend xs $x
    lappend ys $y
}
foreach move $eco_pins {
    lassign [[gate_inst [lindex $move 0]] getLocation] x y
    lappend xs $x
    lappend ys $y
}
set anchor_x [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
set anchor_y [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]

proc take_spare {kind {named ""}} {
    global free anchor_x anchor_y
    if {![dict exists $free $kind] || ![llength [dict get $free $kind]]} {
        error "no free spare of kind $kind"
    }
    # A gate may name its spare, where the nearest one's pins can't be reached
    if {$named ne ""} {
        foreach inst [dict get $free $kind] {
            if {[$inst getName] eq $named} {
                dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $inst]
                return $inst
            }
        }
        error "spare $named is not a free spare of kind $kind"
    }
    set best ""
    set nearest 1e18
    foreach inst [dict get $free $kind] {
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
        if {$distance < $nearest} {
            set best $inst
            set nearest $distance
        }
    }
    dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]
    return $best
}

# Connections
# Every net whose connections change is routed again: the new nets, the
# base nets that gain a load or lose a register input, and the tie nets of
# the spares taken.
set touched {}
proc connect {iterm net} {
    global touched
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        # A spare's tie net is do-not-touch, and stays so
        set held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $held
        dict set touched [$old getName] $old
    }
    $iterm connect $net
    dict set touched [$net getName] $net
}

set used [open $reports/eco3_spares.txt w]
puts $used [format "%-18s %-6s %-34s %9s %9s" gate kind spare x_um y_um]
set dbu [$block getDbUnitsPerMicron]
foreach gate $eco_gates {
    lassign $gate name kind pins output named
    set inst [take_spare $kind $named]
    $inst setDoNotTouch 0
    foreach {pin reference} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "[$inst getName] has no pin $pin"
        }
        connect $iterm [dict get $nets $reference]
    }
    connect [spare_output $inst] [dict get $nets [list new $output]]
    $inst setDoNotTouch 1
    lassign [$inst getLocation] x y
    puts $used [format "%-18s %-6s %-34s %9.3f %9.3f" $name $kind [$inst getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $used
foreach register $eco_registers {
    lassign $register name output
    connect [[register_inst $name] findITerm D] [dict get $nets [list new $output]]
}
# Gate inputs that move to a net of the change
foreach move $eco_pins {
    lassign $move inst_name pin_name output
    set iterm [[gate_inst $inst_name] findITerm $pin_name]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
        error "$inst_name has no input $pin_name"
    }
    connect $iterm [dict get $nets [list new $output]]
}

# Every remaining input of a spare taken is wired, so none stays on a tie net
foreach {key net} $new_nets {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[odb::dbBoolProperty_find $inst spare] eq "NULL"} {
            continue
        }
        foreach input [$inst getITerms] {
            set input_net [$input getNet]
            if {[$input isInputSignal] && $input_net ne "NULL" && [string match *_tie [$input_net getName]]} {
                error "[$inst getName]/[[$input getMTerm] getName] is still tied"
            }
        }
    }
}

# A touched base net must lie wholly below the layers that the change keeps,
# since its wires are drawn again on those layers alone.
set rerouted 0
set high {}
foreach {name net} $touched {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set layer [[$shape getTechVia] getTopLayer]
        } else {
            set layer [$shape getTechLayer]
        }
        if {[$layer getRoutingLevel] > [$top_layer getRoutingLevel]} {
            dict set high $name [$layer getName] 1
        }
    }
    odb::dbWire_destroy $wire
    incr rerouted
}
if {[dict size $high]} {
    dict for {name layers} $high {
        puts "eco3: net $name has wires on [dict keys $layers]"
    }
    error "[dict size $high] touched nets have wires above $::env(ECO_TOP_LAYER), which the change keeps"
}

set file [open $reports/eco3_nets.txt w]
puts $file "nets touched: [dict size $touched]"
puts $file "base nets rerouted: $rerouted"
puts $file "new nets: [dict size $new_nets]"
foreach name [lsort [dict keys $touched]] {
    puts $file $name
}
close $file
puts "eco3: [llength $eco_gates] spares wired, [dict size $touched] nets touched, $rerouted base nets rerouted"

# Where the kit limits fanout, no touched net but a spare cluster's tie net
# may exceed it
if {[info exists ::env(ECO_MAX_FANOUT)]} {
    foreach {name net} $touched {
        if {[string match *_tie $name]} {
            continue
        }
        if {[llength [input_loads $net]] > $::env(ECO_MAX_FANOUT)} {
            error "net $name drives [llength [input_loads $net]] loads, more than $::env(ECO_MAX_FANOUT)"
        }
    }
}

# Each new net has one driver and a load
foreach {key net} $new_nets {
    set drivers [llength [lmap iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set iterm
    }]]
    if {$drivers != 1 || [llength [input_loads $net]] == 0} {
        error "net [$net getName] has $drivers drivers and [llength [input_loads $net]] loads"
    }
}

save_stage
