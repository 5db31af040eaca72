# ECO 3 at gate level on the 1.2 GHz block's ECO 1 layout, in the form that
# ECO 1's placement script reads: a bank transfer starts only at a pclk edge
# where psel is low, and cfg_settled rises only once the bank request reads
# zero
#
# crossings._217_ is the inverted start, idle with a write pending or just
# made, and net1375 the buffered apb_psel. _0727_ is cfg_settled inverted,
# crossings._065_ the synchronized bank request inverted, and net734 the
# cfg_reset synchronizer's output on cfg_settled's D.

set eco_gates {
  {eco3_gate_1 OR2x2_ASAP7_75t_R {{Y new {eco3_start_gated_n}} {A old {crossings._217_}} {B old {net1375}}}}
  {eco3_gate_2 INVx1_ASAP7_75t_R {{Y new {eco3_settled}} {A old {_0727_}}}}
  {eco3_gate_3 OA21x2_ASAP7_75t_R {{Y new {eco3_settled_next}} {A1 new {eco3_settled}} {A2 old {crossings._065_}} {B old {net734}}}}
}

set eco_registers {
}

# The start's two loads, the hold registers' select and the request and
# pending logic, and the new D of cfg_settled
set eco_changed {
  {{crossings._464_} {{A new {eco3_start_gated_n}}}}
  {{crossings._553_} {{B new {eco3_start_gated_n}}}}
  {{crossings.cfg_settled$_DFF_P_} {{D new {eco3_settled_next}}}}
}

set eco_swept {
}
