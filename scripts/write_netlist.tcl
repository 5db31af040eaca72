# Usage: NETLIST_DB=in.odb NETLIST_OUT=out.v (layout tool) write_netlist.tcl

read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_OUT)
