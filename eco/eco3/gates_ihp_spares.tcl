# ECO 3 at gate level on ECO 2 of the second IHP base: a bank transfer starts
# only at a pclk edge where psel is low, and cfg_settled rises only once the
# bank request reads zero
#
# Each gate is taken from a spare of its kind. Net references are those of
# eco3.tcl: port, d, pin, net and new. The nearest inverters of
# spare_control_1 are taken or shut in, and cfg_settled lies beside
# spare_control_3, so its two gates name their spares there.

# Transfer start
# crossings._0222_ is the handshake's idle state. Both of its loads, the
# start gate and the pending register's D, take idle with psel low instead.
set eco_gates {
    {idle_n           inv    {A {net crossings._0222_}}                                    idle_n}
    {idle_gated       nor2   {A {new idle_n} B {port apb_psel}}                             idle_gated}
    {request_seen_n   inv    {A {net crossings.bank_request_sync.q}}                        request_seen_n}
    {settled_next_n   o21ai  {A1 {net _0677_} A2 {new request_seen_n}
                              B1 {d crossings.cfg_settled}}                                 settled_next_n
                                                                               spare_control_3_o21ai_11}
    {settled_next     inv    {A {new settled_next_n}}                                       settled_next
                                                                               spare_control_3_inv_1}
}

# Release of the clk_adc side
# _0677_ is cfg_settled, and the register's D in the base is the
# synchronizer's output.
set eco_registers {
    {crossings.cfg_settled settled_next}
}

set eco_pins {
    {crossings._0579_ B idle_gated}
    {crossings._0689_ B idle_gated}
}
