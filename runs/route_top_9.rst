Top clock tree at both corners
==============================

Causes
------

The top's clock stage builds its own trunk and taps and lined the taps up at the slow corner. In
the final of 08:15 the fill entries' registers, fed from the east region's taps, missed hold by
78.6 ps at the fast corner on the ``l2_fill_data`` inputs, sign-off read 127.6 ps and 133.4 ps of
port skew, and 1,269 register clock pins were over the 60 ps clock slew at TT. Read from the clock
stage's reports and tap arrivals on the top of 11:27 (``top19``, the committed grid):

- Every wire across a slice is about 115 um long and cannot be repeated, since no rows lie over a
  slice. Its 30 to 70 ps of delay hardly shrinks at the fast corner, while the cells' delay falls
  by about 40%. The west region hung on the clock pin's own feed, no such wire out, and the east
  region four wires out, so taps lined up at the slow corner left the west registers about 60 ps
  ahead of the east ones at the fast corner.
- The delay buffers that line the taps up were assumed to give 15 ps each; they give about 24 ps
  at the slow corner, and legalization spread the long chains in the scoreboard rows to 31 ps a
  buffer, so gates overshot their target.
- Small clock gates drove their registers directly at x4, and the scoreboard's slot registers,
  spread over the center region, saw 133 to 165 ps of clock slew at the slow corner.
- One tap over the whole center region spread its registers over 56 ps.

Changes
-------

The west and east ends get trunk nodes of their own beyond the outer slices, both four wires
from the pin, while the center region and the inner slices stay two wires out. Taps and gates are
lined up on the sum of their slow and fast arrivals, with the delay step measured from each
chain, and the gates are lined up again on the legalized tree. Every gate gets a tree of its own,
tree leaves whose far registers see more than 45 ps of slew at the slow corner are split in two,
and the center region has a north and a south tap.

Clock stage runs
----------------

Each run is the clock stage on the placement of 11:27 (``/var/cache/jadeite-tc/top20``, 4
threads, slice views of the final of 00:54, whose abstract differs from the slice of record's only
in an obstruction 36 nm wider). Placement parasitics; the port columns give the port registers'
spread and, in parentheses, their lowest and highest offset from the mean, in ps; clock pins are
those over 60 ps of slew at TT (own probe).

============================= =============== ================== =============== ================== ========== ===========
run                           SS setup/hold   SS port registers  FF setup/hold   FF port registers  setup TNS  clock pins
============================= =============== ================== =============== ================== ========== ===========
11:58, before (top19)         -81.8 / +15.6   60.0 (-24.5/+35.5) +43.6 / -38.8   72.3 (-47.1/+25.2) -24.3 ns   1,138
18:12, lined up at both       -107.8 / -26.5  58.0 (-19.9/+38.1) +24.3 / -37.7   56.2 (-22.1/+34.1) -55.1 ns   n/a
18:40, center four wires out  -104.0 / -27.2  40.9 (-14.9/+26.0) +26.0 / -32.8   37.0 (-14.3/+22.7) -66.4 ns   2
19:23, center two wires out   -82.8 / +7.9    53.4 (-26.8/+26.6) +39.0 / -25.5   34.4 (-12.1/+22.3) -29.6 ns   2
============================= =============== ================== =============== ================== ========== ===========

With the center region fed back from the east channel (18:40), every register's clock came about
155 ps later and the setup misses more than doubled; the run of 19:23, with the center on its own
node, keeps the setup of the tree before and is the committed one. Its port registers lie within
27 ps of the mean at both corners on placement parasitics. The project's own port check, which
estimates clock wires with the platform's heavier resistance, reads 58.5 ps and 76.5 ps on it
against its 30 ps bound, so that check fails on every run so far. The hold misses on
``l2_fill_data`` at the fast corner remain after the stage's hold repair, which stops at its
buffer limit.

The route stage followed on the tree of 19:23 in the same folder with the slice views of the
final of 19:19 (12 threads). Its global route overflowed 184 gcell edges (152 on M6), against 157
for the rebuild of 13:01 and 121 for the layout of record. A first run gave repair on
global-route wires 30% of the slew limit and 20% of the capacitance limit in hand, since the
routed wires of 06:44 came out longer than the global router's (the worst path of the final of
08:15 ran through a BUFx2 and two BUFx3 at about 200 ps of slew each, with 528 ps at its
register). That repair had not ended after 45 minutes on 89,388 nets, and the run was stopped at
20:46 and started again without the margins.

On global-route wires the new tree does not yet beat the old one. The route stage of 20:47 read
-313.1 ps of setup before its repair (TNS -12.8 ns) and -250.9 ps of setup and -113.6 ps of hold
after it (TNS -1.8 ns), where the rebuild of 13:01 on the old tree read -186.6 ps (-18.0 ns) and
-89.0 ps and -49.1 ps (-5.8 ns). Fewer paths miss, but the worst ones miss by more: the worst
path before repair runs from the return crossbar's event slot register to the scoreboard's wave
register, and its launch clock arrives 116 ps after its capture clock (745.6 ps against 629.1 ps),
a skew between the center region's trees that the clock stage's placement parasitics did not
show. The route was stopped at 21:32, ahead of its detailed route, and the stage was run again
to its global-route database (``top20/tc_top/route_global.odb``, 22:27). After its legalization
and incremental global route it reads -201.3 ps of setup at SS, from the scoreboard's in-flight
wave registers (clock at 761.4 ps) into the return port's tags (649.0 ps), and -75.1 ps of hold at
FF on a scan path between two of the scoreboard's slot registers whose gated clocks arrive 393.0
and 530.7 ps. Both are skews between the trees of clock gates in the center region. The gates
there are lined up on the latest of them by chains of delay buffers that legalization spreads
through the crowded scoreboard rows, where placement parasitics and global-route wires can differ
most. Read gate by gate on that database (own probe: placement estimate, then a global route in
the same session, mean register arrival behind each gate and tap at SS), every tree comes later
on global-route wires, by 47 to 50 ps behind the west taps and the return crossbar's gates and by
100 to 161 ps behind 15 of the scoreboard's slot and wave gates and the return port's gate. The
lateness does not follow the delay chains: gates with none come from 47.2 to 158.5 ps later, and
gates with three from 51.1 to 161.2 ps. Read net by net (own probe, a global route of the same
database), 628 of the 2,453 clock nets with more than 10 um of half-perimeter take guides over
three times that long, most of them driven from x 350 to 400 um in the center region, where the
scoreboard's cells crowd. The worst is the root net of a scoreboard slot's fill clock, 22.4 um of
half-perimeter on 271.3 um of guides. The router detours the clock nets there as it does signal
nets; routing them ahead of the signals, or giving them back their first guides as the slice's
route stage does, is the next step.

===================================== ============== ============== ==============
route stage, global-route wires       setup (SS)     hold           setup TNS
===================================== ============== ============== ==============
13:01, old tree, before repair        -186.6 ps      n/a            -18.0 ns
13:01, old tree, after repair         -89.0 ps       -49.1 ps       -5.8 ns
21:32, new tree, before repair        -313.1 ps      n/a            -12.8 ns
21:32, new tree, after repair         -250.9 ps      -113.6 ps      -1.8 ns
===================================== ============== ============== ==============
