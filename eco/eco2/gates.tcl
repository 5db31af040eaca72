# ECO 2 at gate level: the error flag of writes to ID, GAIN and COUPLING, and
# the new ID (bit 0 falls, bit 1 rises)
#
# Each gate is taken from a spare of its kind. A net is named by what it is in
# the base layout:
#   port NAME       the net that the port's input buffer drives
#   d REGISTER      the net on the register's D pin in the base
#   net NAME        a base net by name
#   new NAME        a net of the change
# The register bus's registers are plain in the RTL and swapped for scan
# flops, which keep only QN, so every register below holds its D.

# Address decode
# The ready register's D is psel with no response pending, out of reset.
# Two nets of the map decode serve as they are: registers._029_, the OR of
# address bits 0, 1, 5, 6 and 7, and registers._020_, address bit 4
# inverted. The buffered bit 4 itself runs on M5, which the change keeps, so
# it takes no load.
set eco_gates {
    {index_32_zero      nor2  {A {port apb_paddr[3]} B {port apb_paddr[2]}}                   index_32_zero}
    {index_32_differ    xor2  {A {port apb_paddr[3]} B {port apb_paddr[2]}}                   index_32_differ}
    {index_4_high       inv   {A {net registers._020_}}                                        index_4_high}
    {read_only          ao22  {A1 {net registers._020_} A2 {new index_32_zero}
                               B1 {new index_4_high} B2 {new index_32_differ}}                 read_only}
    {read_only_write_n  nand2 {A {port apb_pwrite} B {new read_only}}                          read_only_write_n}
    {read_only_write    inv   {A {new read_only_write_n}}                                      read_only_write}
    {pslverr_next       ao21  {A1 {d registers.ready} A2 {new read_only_write}
                               B {d registers.apb_pslverr}}                                    pslverr_next}
    {id_low             nor2  {A {net registers._029_} B {new index_4_high}}                  id_low}
    {id_n               nand2 {A {new id_low} B {new index_32_zero}}                           id_n}
    {id                 inv   {A {new id_n}}                                                   id}
    {accept_n           inv   {A {d registers.ready}}                                          accept_n}
    {prdata_1_next      ao21  {A1 {d registers.ready} A2 {new id}
                               B {d {registers.apb_prdata[1]}}}                                prdata_1_next}
    {prdata_0_next      oa21  {A1 {new id_n} A2 {new accept_n}
                               B {d {registers.apb_prdata[0]}}}                                prdata_0_next}
}

# Registers whose D pin moves to a net of the change
set eco_registers {
    {registers.apb_pslverr     pslverr_next}
    {registers.apb_prdata[1]   prdata_1_next}
    {registers.apb_prdata[0]   prdata_0_next}
}
