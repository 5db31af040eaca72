# Scan flops in place of the plain ones, with their enable on scan_en

source [file join [file dirname [info script]] load.tcl]

set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# A flop keeps its name, nets and region; only the master changes. The scan
# input stays open until the chains are stitched after global placement.
# Synchronizer stages stay plain flops outside the chains, so that each first
# stage feeds its second stage alone.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[matches_any $name $::env(SCAN_EXCLUDE)]} {
        incr kept [regexp -- $::env(SCAN_SWAP_FROM) [$master getName]]
        continue
    }
    set twin [$master getName]
    if {![regsub -- $::env(SCAN_SWAP_FROM) $twin $::env(SCAN_SWAP_TO) twin]} {
        continue
    }
    set group [$inst getGroup]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm $::env(SCAN_ENABLE_PIN)] connect $scan_enable
    if {$group ne "NULL"} {
        $group addInst $scan_flop
    }
    incr swapped
}
puts "scan: $swapped flops swapped, $kept synchronizer flops kept"

global_connect
check_supplies

save_stage
