.. ===========================================================================
.. route-01.rst
.. Clock tree, routing and GDS, first runs
.. ===========================================================================

==============================================
route-01 to route-04: Clock Tree and Routing
==============================================

1 Runs
======

All four runs took the synthesized netlist in the build folder (110,542
cells, 11,759 flip-flops) from placement to the final database at eight
threads. route-01 ran the late stages one by one on a placement of commit
``cc6ecd8``, while its scripts were written. route-02 and route-03 ran
``make final`` from the floorplan on commit ``046e354``, which moved the
decode pins and the scan-enable tree. route-04 is route-02 with the decode
pins over x 120 to 312 um, given on the make command line
(``DECODE_PIN_SPAN_WEST=0.5 DECODE_PIN_SPAN_EAST=1.3``). route-02 took
12 min 20 s. The stages took the times below, and the DEF copies, pictures
and the clock slew check the rest.

=============================== ==========
Stage                           Time (s)
=============================== ==========
Floorplan and grid              14
Placement                       65
Clock tree and repair           107
Global route and repair         50
Detailed route                  151
Fill, GDS merge, final report   39
=============================== ==========

2 Congestion
============

The placed design overflowed global routing by 22,053 tracks, 15,652 of them
on M6, nearly all horizontal. Over a macro M6 is the only horizontal layer,
and the grid took 30% of it. Each via stack from an M5 strap to an M8 strap
spanned the full 1.6 um width of the M8 strap with 20 rows of cuts, so its
M6 pad blocked 24 tracks. Over the macros the M5 straps stand every 2.88 um,
so no M6 track under an M8 strap could cross a macro column. The crossing
demand is large at the map column and at the column of count macros 6 and 7,
about 1,000 nets each.

The table gives global routes of the same placement with the grid built
again. The last column is the router's own measure of the share of the die
that asks for more than detailed routing can fill.

============ ========== ========== ========= ========= ===================
Variant      Cut rows   M6 reserve Overflow  On M6     Over DR fill
============ ========== ========== ========= ========= ===================
As placed    20         25%        22,053    15,652    7.7%, peak 136%
A            2          25%        15,427    11,878    5.4%, peak 121%
D            20         10%        1,519     570       11.6%, peak 134%
B (taken)    2          10%        21        9         11.6%, peak 128%
E            4          10%        17        4         11.4%, peak 127%
F            2          15%        3,868     2,586     10.5%, peak 120%
============ ========== ========== ========= ========= ===================

The stacks are now held to two rows of cuts (``PDN_STACK_ROWS``), and M6
keeps a 10% reserve at global routing, against 25% on the other layers. A
lower reserve alone (D) only moves the overflow into the tool's fill
measure. At the placement the drop with the bump feeds and an input
activity of 0.2 was 8.98 mV on VDD and 11.1 mV on VSS with two rows, against
9.36 and 11.4 mV with twenty, on two different placements.

On the placement of ``cc6ecd8`` the flow's own global route after the tree
overflowed by 68 tracks, and by 55 after repair. With the placement of
``046e354`` it overflowed by 2,160, and by 2,620 after repair, all at the
west edge of the map column and in the passage under it, with free tracks
left everywhere. route-03 lowered the reserve of M2 to M5 to 15%. Global
routing then overflowed by 163, but detailed routing took 404 s instead of
151 and left 25 violations, among them shorts between signal nets, so
extraction stopped. That reserve was put back.

The decode pins of ``046e354`` lie west of the map column, and the map's
1,040 pins then reach logic that the pins pulled west, across the same edge
that the second cluster's links cross. route-04 put the decode pins over the
map again. Its overflow was 162 after the tree and 160 after repair, at the
map column's north-east corner and in the passage, and detailed routing took
55 s.

3 Clock Tree
============

The tree is built from LVT buffers with a 50 ps slew aim at the slow corner,
buffers at most 50 um apart and skew bounded at 40 ps. The SRAM clock pins
are off the clock net while it is built. Each is then fed through two
``BUFx12f`` buffers from the trunk net whose timed arrival comes nearest to
50 ps before the mean register arrival, within 90 um and with an estimated
edge under 45 ps. Eleven of the fourteen SRAMs of route-02 are clocked 49 to
57 ps early at the slow corner, count SRAM 0 and map SRAM 1 43 and 45 ps,
and replica SRAM 1 only 19 ps, because no nearer trunk net was sharp enough.
At the end 52 of the 7,294 nets at SRAM pins carried a hold buffer.

route-01 built the tree at 60 ps without a distance limit and took the
branches up to 160 um. The clock slew check failed on it (corner, mode, pins,
untimed pins, worst slew, pins over, worst pin)::

   SS      func       13183        0      89.9     6  sram_clock_leaf_13/A
   TT      func       13183        0      84.4     1  sram_clock_leaf_13/A
   FF      func       13183        0      82.8     1  sram_clock_leaf_13/A

The long SRAM branches and two trunk wires were over 75 ps after extraction.
With the settings above, the same placement passed (-0.126 ns), and so did
route-02 and route-04 at every corner and mode. The table gives the worst
slew of each.

==================== ============= ============= =============
Worst tree slew      SS            TT            FF
==================== ============= ============= =============
route-02             59.6 ps       53.6 ps       51.8 ps
route-04             68.1 ps       57.3 ps       53.2 ps
==================== ============= ============= =============

Latency and skew are taken at each register pin midway between the early
and late arrival, as sign-off takes them. The table gives them for route-02
after extraction.

=================================== ============ ============
Figure                              SS           FF
=================================== ============ ============
Mean core clock latency             424.4 ps     252.6 ps
Spread over all registers           82.2 ps      45.9 ps
Port registers, farthest from mean  17.3 ps      9.9 ps
=================================== ============ ============

The port registers stay well inside sign-off's 53.6 ps (5% of the period).

4 Results by Stage
==================

The table follows route-02 through its stages. Setup is the worst over both
corners, which is the slow one, and hold the worst, which is the fast one,
repaired to a 5 ps margin. Area is standard-cell area, hold cells included.

=================== ========= ========= ========= ========== ==================
Stage               WNS (ns)  TNS (ns)  Hold (ns) Area um2   Hold cells, area
=================== ========= ========= ========= ========== ==================
Placement           -0.299    -249.7    -0.014    20,164     --
Tree, before repair -0.342    -401.2    -0.015    20,328     --
Tree                -0.149    -26.9     0.002     20,313     1,970, 0.7%
Global route        -0.240    -71.6     0.002     21,322     4,963, 1.9%
Extracted           -0.212    -38.6     0.005     21,322     4,963, 1.9%
=================== ========= ========= ========= ========== ==================

route-01 ended at -0.091 ns and -3.9 ns on the earlier placement, with
5,608 hold cells (2.1%). route-04 ended at -0.083 ns and -1.9 ns, with 5,694
hold cells (2.1%) and port registers within 20.1 ps of the mean. SLVT cells
were 20.0% of route-02 and 21.1% of route-04.

The worst setup endpoints of both are the enables of clock gates: the rename
output gate (-0.212 and -0.083 ns) and the wait gates of both links. Each
gate drives its own subtree, so its clock arrives 200 ps or more before the
registers that launch its enable, and the enable path loses that time. The
tree builder's option to copy gates towards their registers made no copy.

5 Router Violations
===================

The first detailed route left 215 violations. The notch obstruction on every
layer ends exactly at the commit pins on M4 and the squash pins on M5, which
the router counts as shorts and end-of-line faults. It now steps back 0.08 um
from those two edges, under the width and wide-metal spacing of any wire.
Two squash pins lay on M5 supply straps, and extraction refused that short.
They are moved along their edge to the nearest clear track before routing.

Fourteen violations are left in route-01, route-02 and route-04, at the
joints of the six stacked macro pairs. The lowest pin of the upper macro (count SRAMs 1, 3, 5 and 7,
map SRAM 1 and replica SRAM 3) lies 0.048 um above its edge, and no wire to
it keeps the 0.072 um wide-metal spacing from the obstruction of the macro
below. The router reports a short or a spacing fault against that macro and
against the upper macro's lowest supply bar. A gap of two M4 tracks
(0.096 um) between the macros of a column would clear them. The macro
placement is not changed here.

6 Not Checked
=============

Sign-off was not run on these layouts, nor the equivalence proof of the final
netlist. Hold was timed in the functional mode only, while repair saw the
scan shift paths with ``scan_en`` free. Global routing of route-02 still
overflows the reserve by 2,620 tracks at the map column, and route-04 by
160. The drop was compared on placements only, with an assumed activity.
