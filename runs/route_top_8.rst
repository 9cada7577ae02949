Top grid for the channels and the slices' feed
==============================================

Where the drop lay
------------------

Sign-off's IR check on the final of 08:15 (run of 08:20) read 26.1 mV (3.72%) on VDD at a repair
buffer at x 515.9 um, y 85.3 um, on the west edge of the 10 um channel between slices 2 and 3.
Its instance powers put 3.3 mW into that channel between y 40 and 110 um, nearly all of it in
about 900 placement repair buffers (BUFx3 to BUFx12f) on slice 3's output nets to the center
region, and 0.16 mW of it in the fill drops. Its branch currents show one M5 strap in the channel
(x 520.3 um) carrying the channel's current up to M6 every 10.8 um, at up to 1.4 mA a via stack,
and the worst cells lie 4.6 um from that strap along their M1 and M2 rails: at a pitch of 5.4 um
the channel held no other M5 strap.

Grid variants
-------------

Each variant replaced the core grid of a copy of the final of 08:15 (``pdngen -ripup``, then the
grid script with its M5 line, and for the last two rows its M6 line, changed) and was read by the
project's own IR check with BIST activity (``scripts/targets/ir_bist.tcl``: typical corner, the
final's extraction, each slice at its own BIST power of 63.0 mW). Drop in mV on VDD at the worst
node of each zone (own script on the check's voltage file), the worst drop on VSS, and the
check's figure in percent:

==================================== ======= ======== ======== ======= ====== ===========
grid                                 slices  ch. 2-3  ch. 0-1  center  VSS    ir_drop_pct
==================================== ======= ======== ======== ======= ====== ===========
M5 0.12 at 5.4, M6 0.288 at 10.8     30.9    38.6     38.1     23.5    36.8   5.516
M5 0.12 at 2.7                       30.9    20.2     19.4     21.3    29.4   4.416
M5 0.216 at 2.7                      30.9    17.4     16.7     18.9    29.3   4.412
M5 0.12 at 2.7, M6 0.288 at 5.4      20.6    14.0     15.8     14.9    22.2   3.169
M5 0.12 at 2.7, M6 0.16 at 5.4       24.1    15.9     16.3     17.6    25.4   3.630
==================================== ======= ======== ======== ======= ====== ===========

With M5 at 2.7 um the channels drop half as much, and the slices' own feed through M6 binds.
M6 feeds both the M5 straps and each slice's M5 supply pins, so halving its pitch helps
everywhere. M6 is the top's most used routing layer (65.4% in the global route of the layout of
record), and straps of 0.288 um at 5.4 um take 12.4% of its tracks against 7.7% for 0.16 um, so
commit 851f2ca takes M5 of 0.12 um at 2.7 um and M6 of 0.16 um at 5.4 um. On the regridded copy
4,806 routed signal nets touch the new M5 straps, so the grid cannot be changed on the routed
database; the top was built again from its floorplan.

Rebuild
-------

``make BUILD=/var/cache/jadeite-tc/top19`` with the slice views of the final of 00:54
(``SLICE_VIEWS`` on the command line), 6 threads to the clock tree and 12 for the route stage,
``TOP_DETAIL_ANTENNA_ROUNDS=0``:

================================ ============== =========== =========== ==========================
stage                            time           setup (ps)  hold (ps)   congestion
================================ ============== =========== =========== ==========================
placement (ideal clocks)         11:27          -50.8       n/a         estimate 22,495 (15,110)
placement, global-route wires    11:27          -170.0      n/a
clock tree, after repair         11:58          -84.5       -39.3
route stage global route,        13:01          -89.0       -49.1       157 gcell edges (121)
after repair
================================ ============== =========== =========== ==========================

Figures in brackets are those of the layout of record at the same stage (``top17``). The
placement estimate counts the slices as blocks and M6 over them at half, so the wider grid shows
there most; the route stage's global route, with M6 over the slices counted whole, overflowed 157
gcell edges (M6 128) against 121 (M6 102).

The route stage waited for 42 GB of free memory before its detailed route, which the machine
could not give with the stage itself holding 5 GB, so it was stopped and restarted on its
global-route database (``ROUTE_RESTART=1``, 12 threads) at 13:48. Its passes left more markers
than those of the layout of record (restart of 04:36 on the global route of 04:14, 12 threads):

=========== ============= ===============
pass        rebuild       layout of record
=========== ============= ===============
0           82,885        61,884
1           41,058        29,059
2           40,530        28,258
=========== ============= ===============

At about 18 minutes a pass the ten passes would have ended near 17:30, so the route was stopped
at 15:21 to free the machine for the slice, and the top of record stays the final of 08:15. The
global-route database (``/var/cache/jadeite-tc/top19/tc_top/route_global.odb``) is kept for a
restart. Where the added markers lie was not read.
