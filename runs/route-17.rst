.. ===========================================================================
.. route-17.rst
.. Two floorplan trials against the global-route overflow, judged at global route
.. ===========================================================================

===================================================================
route-17: Two Floorplan Trials Against the Global-Route Overflow
===================================================================

1 Runs
======

route-16 left 65 tracks over the global router's adjusted capacity after
the repair at global route, on 65 gcell edges, each with free tracks
left, against the target of none before detailed routing. Its gcells over
100% lie round the notch's northwest corner, at (241.7 to 287.3,
100.3 to 123.1) um, where u_rename's cells sit and its nets, the links'
and the idiom unit's turn round the corner, and at the east edge of the
upper north count macro, at (90, 195) um. Before the repair, the first
global route ended at 103 tracks, with M3 (41), M4 (23), M7 (20) and M2
(13) the layers over.

Two trials changed one floorplan setting each, on the command line of
``make grt LAYOUT_THREADS=4`` from the commit that records this run, with
synth-08's netlist, each in a build folder of its own. Both stop after the
global route and its repair; neither went on to detailed routing. The
flow's defaults are unchanged, and the base that the later stages and the
sign-off runs use stays route-16.

- route-17a, the notch corner: ``NOTCH_CORNER_REACH=45
  NOTCH_CORNER_DENSITY=30``, a partial blockage of 90 um square round the
  corner with 30% of its rows left to the placer, in place of 60 um and
  40%. The aim was to move u_rename's cells off the corner, so that the
  nets that turn there find M2 to M4 free.
- route-17b, the north count pair: ``COUNT_NORTH_GAP=15.216``, seven row
  grids between the two north count macros in place of five, to give the
  nets that cross the pair more M2 and M4 below M6.

2 Results
=========

Figures from each run's global-route summary and router log. Overflow
is in tracks over the adjusted capacity, first after the global route and
then after the repair at global route.

======================== ============ ============ ============
Figure                   route-16     route-17a    route-17b
======================== ============ ============ ============
Overflow, first route    103          268          45
Overflow, after repair   65           145          95
Die area over 100%       3.3%         7.1%         2.6%
Setup WNS at SS (ns)     >= 0         -0.068       >= 0
Setup TNS at SS (ns)     0.0          -0.763       0.0
Wire length (um)         2,388,341    2,634,697    2,447,575
Cells                    206,141      217,393      209,370
Cell area (um2)          23,549       24,588       23,693
Hold buffers inserted    6,478        6,652        6,269
======================== ============ ============ ============

route-17a placed the whole design differently: its wire length rose by
10%, its hottest gcells moved to the west count band at (59, 150) um and
to the band between the macro rows at (127 to 164, 96 to 109) um, where
no cell had caused overflow before, and setup failed by 68 ps at global
route. The denser blockage pushes u_rename's cells away from the corner,
and with them the logic they join, so the crossing nets grew longer.

route-17b lowered the first route's overflow from 103 to 45 tracks, with
M3 from 41 to 15 and M6 from 5 to 1, so the wider channel relieves the
pair as intended. The repair at global route then raised it to 95: the
notch corner's window at (241.7, 104.9) um went from 4 to 9 tracks, and
new hot windows came up at (73 to 87, 100 to 123) um, south of the lower
north count macro, whose band the wider gap narrows from 32.9 to 28.6 um.

3 Outcome
=========

Neither trial was taken up. The overflow that is left after route-16 is a
few tracks on each of many edges, and each trial moved it rather than
removed it; the repair at global route, which adds about 6,500 hold
buffers and upsizes cells in the busiest places, decides most of the final
figure. A fix needs the repair's additions kept out of the hot gcells
(the notch corner above all), and is open. The target of no overflow
before detailed routing is not met; the detailed router ends with no
violation on route-16 and on every stage after it.
