Top sign-off, first whole run
=============================

``signoff run -j 6 signoff/tc_top.toml --out build/checks/signoff-top`` started at 22:23 on the
top's final database of 22:19 (two detailed-route passes, 22,950 router markers), with the slice
of 16:25 as its hardened block. The run had not ended when this record was committed, so DRC,
routing, clocks, crossings of the layout and the verdict are missing here. The checks that had
reported by then:

======================= ======== ===================================================================
check                   result   figure or cause
======================= ======== ===================================================================
lock, design            pass
placement, grid         pass
coverage, bench         pass     16 of 16 bench items
corners, macros         pass
size                    open     58,875 cells against 48,000 (buffers and ties aside)
lvs                     open     776 shorts in the traced GDS, from the unfinished detailed route
slack                   open     41 of 66 items pass; setup -467.5 ps at SS (fill bus to slice 0),
                                 hold -121.4 ps at SS in bist (scan inputs), -96.7 ps at FF
electrical              fail     slew over 0.32 ns on 1,055 pins at SS (slot array 3's BIST
                                 multiplexers), one scan output 1.1 fF over its capacitance limit
parasitics              fail     219 of 84,058 loaded nets without full parasitics, all of them
                                 nets of the own trunk named after their buffers
rtl, structure,         error    Yosys cannot read the final netlist: ``Cannot add cell
crossings, equiv,                \\clk_delay_center_gates_0 because a signal with the same name was
power, ir                        already created``
gatesim                 fail     the final netlist fails to build for the same reason; the
                                 synthesized netlist fails every bench run on an assertion in slice
                                 0's lookup queue (``tc_queue.sv:86``, ``one_head``)
======================= ======== ===================================================================

Two faults of the project's own make most of the errors. The top's trunk script gives each
trunk, tap and delay net the name of the buffer that drives it, so no Verilog reader takes the
final netlist and the extraction loses those nets. And the top's synthesized netlist fails the
bench on the slice's lookup-queue assertion at the gate level, which the slice's own gate-level
runs pass (24 of 24); its cause was not read in this session and it stays listed as a miss.
