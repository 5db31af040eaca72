# ECO 2 at gate level on the second IHP base: the error flag of writes to ID,
# GAIN and COUPLING, and the new ID (bit 0 falls, bit 1 rises)
#
# Each gate is taken from a spare of its kind. A net is named by what it is in
# the base layout:
#   port NAME       the net that the port's input buffer drives
#   d REGISTER      the net on the register's D pin in the base
#   pin {INST PIN}  the net on that pin of a base cell
#   net NAME        a base net by name
#   new NAME        a net of the change
# IHP's scan flops give Q, so every D net below is the register's next state
# in true polarity. The register bus's own decode provides the rest, taken
# only where its net lies on Metal3 or below (see doc/implementation.rst,
# Second IHP base, for each net's function).

# A gate may name the spare that it takes. The inverter nearest the change
# in spare_control_1 has its output shut in by held wires, so read_only
# takes the cluster's other one.

# Terms
# The ready register's D is psel with no response pending, out of reset,
# from a NOR of reset and accept_n (registers._293_). Its own net runs on
# Metal5, and so does the buffered accept_n on that NOR's second input, so
# the change rebuilds it from the NOR's reset input and accept_n before its
# buffer (registers._002_). registers._015_ already drives seven loads, so
# the change takes it through a buffer of its own to stay within the
# library's fanout of 8. registers._012_ is
# that term with the address unmapped, registers._160_ a mapped write's
# accept_n, registers._015_ address bit 4 inverted and registers._013_ bits
# 3 and 2 both low.
set eco_gates {
    {accept             nor2  {A {pin {registers._293_ A}} B {net registers._002_}}             accept}
    {index_4_low        buf   {A {net registers._015_}}                                         index_4_low}
    {index_0_n          nand2 {A {new index_4_low} B {net registers._013_}}                     index_0_n}
    {mapped_index_0     nor2  {A {new index_0_n} B {net registers._012_}}                       mapped_index_0}
    {prdata_1_next      a21o  {A1 {new mapped_index_0} A2 {new accept}
                               B1 {d {registers.apb_prdata[1]}}}                                prdata_1_next}
    {prdata_0_n         inv   {A {d {registers.apb_prdata[0]}}}                                 prdata_0_n}
    {prdata_0_next      a21oi {A1 {new mapped_index_0} A2 {new accept}
                               B1 {new prdata_0_n}}                                             prdata_0_next}
    {write              nor2  {A {net registers._160_} B {pin {registers._293_ A}}}            write}
    {index_32_differ    xor2  {A {port apb_paddr[3]} B {port apb_paddr[2]}}                    index_32_differ}
    {index_4_high       inv   {A {new index_4_low}}                                             index_4_high}
    {read_only_n        a22oi {A1 {new index_4_low} A2 {net registers._013_}
                               B1 {new index_4_high} B2 {new index_32_differ}}                  read_only_n}
    {read_only          inv   {A {new read_only_n}}                                             read_only
                                                                                 spare_control_1_inv_2}
    {pslverr_next       a21o  {A1 {new write} A2 {new read_only}
                               B1 {d registers.apb_pslverr}}                                    pslverr_next}
}

# Registers whose D pin moves to a net of the change
set eco_registers {
    {registers.apb_pslverr     pslverr_next}
    {registers.apb_prdata[1]   prdata_1_next}
    {registers.apb_prdata[0]   prdata_0_next}
}
