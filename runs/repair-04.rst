.. ===========================================================================
.. repair-04.rst
.. Slow nets round the north count pair
.. ===========================================================================

==============================================
repair-04: Slow Nets Round the North Count Pair
==============================================

1 Start
=======

repair-02, the repaired base of route-15, left 18 signal pins over the
100 ps limit at SS in the flow's own extraction (13 at sign-off), and its
reroute ended with 3 routing violations. The flow repairs slew after
placement, after the tree and at global route, so the misses arise in the
routed design itself. repair-03 and repair-04 are ``make repair
LAYOUT_THREADS=8`` on route-15's final database (the same netlist and base
flow), from the scripts of the commit that records this run.

2 Cause
=======

The repair stage listed the pins over 100 ps on its own database, with the
net, its wire length and its pins. All 13 that repair-03 left share one
shape. Each net has one driver just west of the north count pair (count
macros 6 and 7, a column from x = 62 to 96 um and y = 140 to 233 um) and
one load just east of it, at y = 160 to 200 um. The span is about 42 um,
but the wires are 115 to 191 um long. Their routes go south round the column
on M2 and M4, below y = 140 um, and back up on the other side::

   PIN rebuffer126816/A net net123344 wire_um 146.145 loads 2
      OUTPUT rebuffer126815/Y   BUFx8_ASAP7_75t_R     58.43  165.78
      INPUT  rebuffer126816/A   BUFx3_ASAP7_75t_R     98.60  165.78
   PIN load_slew137682/A net net133048 wire_um 191.453 loads 2
      OUTPUT load_slew137681/Y  BUFx12f_ASAP7_75t_R  102.33  191.97
      INPUT  load_slew137682/A  BUFx2_ASAP7_75t_R     58.81  192.24

Over the macros M6 is the only horizontal layer, and the global router's
tightest gcells lie at the column's southwest corner (17 tracks of
overflow between x = 55 and 64 um, y = 137 and 155 um). The repairs size
and buffer such a net on a straight estimate, no cell can stand over the
macro, and the router then takes the new net round the column. A wire of
150 um on M2 and M4 gives 110 to 175 ps at SS behind any driver.

3 Fix
=====

The repair stage now does three things that it did not do before.

* Slew and capacitance are repaired on the extracted wires before the
  timing repair (``REPAIR_FIRST_SLEW``).
* Where the router leaves violations, the wires of their nets are taken up
  and routed again, up to twice (``REPAIR_DRC_RETRIES``).
* After the first reroute, each net with a slew miss whose wire is over
  twice its half perimeter gets the layers M5 to M7 and a length bound of
  1.3 times its half perimeter plus 10 um, and is routed again ahead of the
  other nets (``REPAIR_SLOW_NET_LAYERS``). On M6 it crosses the column.

The layer range and the bound are set through the layout tool's hook in
tools/.

4 Results
=========

The table gives the repair stage's own extraction in the functional mode,
with setup at SS and hold at FF.

========== ===================== ========= ======= ====== ====== ====== =====
Run        Repair                Setup     Hold    > 100  > 100  > 100  DRC
                                 SS (ns)   FF (ns) SS     TT     FF
========== ===================== ========= ======= ====== ====== ====== =====
repair-02  timing only           +0.010    +0.011  18     11     10     3
repair-03  slew first, retries   +0.010    +0.011  13     10     9      0
repair-04  and slow nets on M6   +0.007    +0.011  3      0      0      0
========== ===================== ========= ======= ====== ====== ====== =====

Pins over 75 ps, which the second stepping must mend, stay near 88 at SS
(89, 87 and 88) and fall at TT (42, 35, 25) and FF (35, 28, 17). repair-03
needed no retry, since its router ended clean at once. repair-04 added
1,753 cells, resized 477, moved 3 and rerouted 4,371 nets, and its cell
area is 23,896 um2 with 4.9% in hold cells and 15.6% SLVT cells.

The three pins left are on nets of the same kind that were under 100 ps
when the slow nets were chosen: ``load_slew89285/A`` (104.6 ps, 88 um of
wire behind a ``BUFx4f``), ``load_slew87918/A`` (104.1 ps, behind an
``INVx4``) and ``load_slew124773/A`` (100.4 ps).

5 Open
======

The target of no pin over 100 ps before the repair is not met, and three
pins miss after it. A second round of the repair with slew repair on was
not tried on this floorplan, because on the earlier one (route-07) its
buffers crowded the router. The cause itself, the traffic between the
count logic on both sides of the north count pair, is a floorplan matter
that these runs leave as it is.
