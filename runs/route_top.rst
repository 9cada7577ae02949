Top clock tree and global route
===============================

The placed top of 00:21 (see Top placement on the cut netlist) was taken through the generic
clock tree stage, ``flow/pnr/cts.tcl``, against the same slice views of the unrouted slice, so
these figures are estimates as well. The stage was started by hand with the Makefile's
environment and 5 threads.

Clock tree
----------

The first run (01:37) built the tree and then ended during its first setup repair, with no
message in its log and none from the kernel. The second run (01:56) wrote the tree before repair
through the top's ``post_cts`` hook and was stopped in repair, which had not finished its first
iteration after several minutes. The tree database was legalized in a separate session with the
hook's own ``detailed_placement -max_displacement {100 20}`` (largest move 56.1 um), because
global routing stopped on the unlegalized tree::

   [ERROR STT-0009] Invalid request for an empty Steiner tree.

The tree builder put the 387 clock-gate and slice clock pins on one macro tree and the 954
ungated flops on an H-tree, built 384 gated trees, and inserted 235 delay buffers to balance
them. Arrivals at the slow corner on placement parasitics:

================================= ==================
sinks                             clock arrival (ps)
================================= ==================
slice clock pins                  585 to 732
clock-gate clock pins             655 to 884
flops                             about 1,075 to 1,195
================================= ==================

The slices' registers lie 264 to 298 ps behind their pins, so they are clocked about 50 to 350 ps
ahead of the top's flops. Worse, every clock-gate enable loses the 200 to 440 ps of its gated
tree. The worst path runs from a return crossbar flop to the enable of the gate of slice 0's
return entry 2 (``u_return_xbar/g_slice[0].g_back[2].u_gate/u_icg``)::

   1093.8 1093.8   clock network delay (propagated)
    654.7 1563.7   clock network delay (propagated)
          -535.9   slack (VIOLATED)

================================= =================== ==================
figure                            placement (ideal)   tree, before repair
================================= =================== ==================
worst setup slack (ps)            -310.1              -535.9
total negative slack (ns)         -287.8              -526.9
setup skew, clk (ps)              n/a                 615.3
================================= =================== ==================

The top needs a tree of its own: a trunk from the west clock pin along the die, with the slices'
clock pins tapped so that their registers meet the top's flops, and clock gates placed at the
leaves so that an enable loses only its own few flops' branch. It was not built.

Global route
------------

The generic ``flow/pnr/route.tcl`` was started on the legalized tree at 02:22. Its global route
ran 15 extra iterations to remove overflow, turned off the non-default rules of 21 clock nets to
reduce congestion, and started further rounds of 15. It was stopped at 03:15, 53 minutes in,
before it wrote its congestion report, so no overflow figure exists for the tree.

The only global route of the top is the one on the placed database (see Top placement on the cut
netlist): 22,817 overflow, all but 504 horizontal, over the slices, with -333.7 ps of worst
setup slack on its wires. The router's derated resources show how little of M6 the top has:

================= ========== ============ =============
layer             direction  resources    derated
================= ========== ============ =============
M2                H          941,440      674,553
M4                H          989,212      821,903
M6                H          1,513,143    1,152,434
M7                V          2,362,747    1,831,036
================= ========== ============ =============

Over a slice M2 and M4 are blocked by its abstract, so M6 carries every east-west wire there.

Constraints found at the tree
-----------------------------

With propagated clocks the hold check of ``scan_in[75]``, the ``fab_clk`` chain's input, read
-15,065 ps, because the hold multicycle counted in ``clk`` cycles while the setup counted in
``fab_clk`` cycles. The hold count now follows the chain flop's clock (``-end`` from ``scan_in``,
the default from the flops to ``scan_out``). On the legalized tree the test ports then met hold
(``scan_in`` +828.7 ps, ``scan_out`` +94.6 ps), and the worst hold anywhere was -269.0 ps on scan
paths between flops of different clock gates, which hold repair has to mend.

What was not checked
--------------------

Setup and hold repair after the tree, detailed routing, antennas and extraction were not run, so
no ``cts.odb`` or ``route.odb`` exists. The figures above are at the slow corner. The slice view
has the slow corner only, which the flow also takes for the fast one. The top's ``post_cts`` hook
legalizes the tree before it writes it, but the run above wrote it unlegalized, and the same
legalization was done afterwards in a session of its own.
