# The leaf check must fail on a clk_adc register hung on another region's
# leaf: one lane 0 register moves to the leaf of a lane 3 register, in
# memory, and the check runs on that.

read_db $::env(LEAVES_DB)
set block [ord::get_db_block]
proc first_register {region} {
    global block
    foreach inst [[$block findGroup $region] getInsts] {
        if {[[$inst getMaster] isSequential] && [$inst findITerm CLK] ne "NULL"
                && [[$inst findITerm CLK] getNet] ne "NULL" && [string match *clk_adc* [[[$inst findITerm CLK] getNet] getName]]} {
            return $inst
        }
    }
    error "no clk_adc register in $region"
}
set moved [first_register lane0]
set far_leaf [[[first_register lane3] findITerm CLK] getNet]
set pin [$moved findITerm CLK]
$pin disconnect
$pin connect $far_leaf
puts "moved [$moved getName] onto [$far_leaf getName]"
set ::leaves_db_read 1
source [file join [file dirname [info script]] clock_leaves.tcl]
