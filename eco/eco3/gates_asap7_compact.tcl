# ECO 3 at gate level on the compact derivative: a bank transfer
# starts only at a pclk edge where psel is low, and cfg_settled rises only
# once the bank request reads zero
#
# Each gate is taken from a spare of its kind. Net references are those of
# eco3.tcl: port, d, pin, net and new.

# Transfer start
# crossings._232_ is the inverted start, idle with a write pending or just
# made. Its two loads, the hold registers' select and the request and
# pending logic, move to the same signal with psel ORed in.
set eco_gates {
    {start_gated      nor2  {A {net crossings._232_} B {port apb_psel}}                    start_gated}
    {start_gated_n    inv   {A {new start_gated}}                                           start_gated_n}
    {settled          inv   {A {net _0727_}}                                                settled}
    {settled_next     oa21  {A1 {new settled} A2 {net crossings._065_}
                             B {d crossings.cfg_settled}}                                   settled_next}
}

# Release of the clk_adc side
# _0727_ is cfg_settled inverted, crossings._065_ the synchronized bank
# request inverted, and the register's D in the base is the synchronizer's
# output.
set eco_registers {
    {crossings.cfg_settled settled_next}
}

set eco_pins {
    {crossings._493_ A start_gated_n}
    {crossings._577_ B start_gated_n}
}
