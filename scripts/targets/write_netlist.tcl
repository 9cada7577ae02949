# usage: DATABASE=X.odb NETLIST=X.v [LEVEL=.. ESTIMATED_SPEF=X.spef] openroad -exit scripts/targets/write_netlist.tcl

if {![file readable $::env(DATABASE)]} {
  puts "FAIL: cannot judge, $::env(DATABASE) is missing"
  exit 2
}
set estimate [info exists ::env(ESTIMATED_SPEF)]
if {$estimate} {
  # one corner, the slow one, unless the caller names another
if {![info exists ::env(TIMING_CORNER)]} {
  set ::env(TIMING_CORNER) slow
}
source flow/pnr/libraries.tcl
}
read_db $::env(DATABASE)
file mkdir [file dirname $::env(NETLIST)]
write_verilog $::env(NETLIST)

# wires estimated from placement, for a flat run before the levels are routed
if {$estimate} {
  source $platform/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(ESTIMATED_SPEF)
}
