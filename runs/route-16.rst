.. ===========================================================================
.. route-16.rst
.. Channel through the north count pair
.. ===========================================================================

==============================================
route-16: Channel Through the North Count Pair
==============================================

1 Run
=====

route-16 is ``make final LAYOUT_THREADS=4`` and ``make repair
LAYOUT_THREADS=4`` (repair-05) on synth-08's netlist, with the floorplan of
the commit that records this run. It differs from route-15 and repair-04 in
one setting: the two north count macros stand 10.896 um apart
(``COUNT_NORTH_GAP``) in place of 0.096 um, so the lower one sits 10.8 um
lower and its upper one stays flush with the north edge. The pictures are
``route-16-units.png`` (cells by unit on repair-05, also the README's
picture), ``route-16-congestion.png`` (gcell use at the flow's global
route) and ``route-16-wires.png`` (repair-05's wires).

2 Cause
=======

repair-04 (runs/repair-04.rst) traced every slow pin of the repaired base to
nets between the count logic west of the north count pair and the logic
east of it. The gcell map of route-15 (``route-15-congestion.png``) shows M6
over that pair in use to the last track along its whole height, while M6
over the other macros stays near 85%. The two macros stood 94 um tall with
no gap, so a net could cross only on M6 over them or go round their south
end on M2 and M4. The ECO on repair-04 failed for the same reason: every
reroute near the pair's west edge ended in M6 shorts (eco2-03,
runs/eco2-03.rst).

A gap of five row grids between the two macros gives the crossing nets M2
and M4 as well as M6, and leaves about 25 rows between the macros' halos
for their repeaters. The count band in the south keeps its place, and under the pair the
horizontal band between the two macro bands narrows from 43.7 to 32.9 um.

3 Results
=========

The table compares the flow's own figures. Setup is at SS and hold at FF,
both after extraction except at global route.

======================== ============ ============ ============ ============
Figure                   route-15     repair-04    route-16     repair-05
======================== ============ ============ ============ ============
Setup WNS at global      -0.097       --           >= 0         --
route (ns)
Setup WNS (ns)           -0.053       +0.007       +0.036       +0.035
Hold (ns)                +0.008       +0.011       +0.007       +0.011
Overflow (tracks)        22           --           65           --
Tightest area            125%         --           121%         --
Die area over 100%       4.4%         --           3.3%         --
Routing violations       0            0            0            0
Pins > 100 ps, SS        18           3            0            0
Pins > 75 ps, SS/TT/FF   89/43/34     88/25/17     16/1/0       18/1/0
Cells                    209,448      211,201      206,141      207,359
Cell area (um2)          23,755       23,896       23,549       23,646
======================== ============ ============ ============ ============

The base now meets setup before its repair, and the repair stage added
1,218 cells and resized 302 for hold, with no slow net left to route on
M5 to M7. The tightest gcells moved from the pair's west edge to its east
edge, at (90, 195) um, and to the notch corner. M6 over the upper macro of
the pair is still full over about half its height, and over the lower one
it is near 90%. Global-route overflow rose
from 22 to 65 tracks, spread over more places, so the target of none
before detailed routing is still not met. The detailed router ended with
no violation in both stages.

4 Clock
=======

The tree was built again for the new floorplan. The port registers lie
within 20.3 ps of the mean clock arrival at SS (12.3 ps on route-15), and
the flow's spread of all register arrivals is 119 ps at SS (80 ps on
route-15), from 340 to 459 ps. The worst register clock pin slew is 63.8 ps
at SS and 47.0 ps at TT. The sign-off command's figures for this layout are
in runs/signoff-04.rst.
