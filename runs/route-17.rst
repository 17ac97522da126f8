.. ===========================================================================
.. route-17.rst
.. Four trials against the global-route overflow, judged at global route
.. ===========================================================================

=======================================================
route-17: Four Trials Against the Global-Route Overflow
=======================================================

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

Four trials ran ``make grt LAYOUT_THREADS=4`` from the commit that records
this run, with synth-08's netlist, each in a build folder of its own. The
first two changed one floorplan setting each on make's command line; the
last two added a placement hook and a pin change that are given in full
below and are not in the flow. All stop after the global route and its
repair; none went on to detailed routing. The flow's defaults are
unchanged, and the base that the later stages and the sign-off runs use
stays route-16.

- route-17a, the notch corner: ``NOTCH_CORNER_REACH=45
  NOTCH_CORNER_DENSITY=30``, a partial blockage of 90 um square round the
  corner with 30% of its rows left to the placer, in place of 60 um and
  40%. The aim was to move u_rename's cells off the corner, so that the
  nets that turn there find M2 to M4 free.
- route-17b, the north count pair: ``COUNT_NORTH_GAP=15.216``, seven row
  grids between the two north count macros in place of five, to give the
  nets that cross the pair more M2 and M4 below M6.
- route-17c, the rename unit's density: every cell that keeps a name
  under ``u_rename`` outside the map (2,055 cells, its registers) padded by
  one site on each side in global placement, by this hook given as
  ``PRE_GLOBAL_PLACE_TCL``, so that the unit spreads where it is, rather
  than being pushed away as in route-17a::

     set names {}
     foreach inst [[ord::get_db_block] getInsts] {
       set name [$inst getName]
       if { [string match u_rename.* $name] && ![string match u_rename.u_map.* $name] } {
         lappend names $name
       }
     }
     set_placement_padding -instances [get_cells $names] -left 1 -right 1

- route-17d, route-17c with the notch's pins kept 15 um from its corner:
  the commit pins on the west edge end 15 um below the corner and the
  squash pins on the north edge start 15 um east of it, by this change to
  the two ``notch_pins`` calls of the pin script::

     notch_pins $commit $::env(NOTCH_WEST_PIN_LAYER) west $notch_lx $core_ly [expr { $notch_uy - 15 }]
     notch_pins [port_names {sq_*}] $::env(NOTCH_NORTH_PIN_LAYER) north $notch_uy [expr { $notch_lx + 15 }] $core_ux

  The corner's gcells carry the nets that turn round the notch, and the
  pins that ended there added their own.

2 Results
=========

Figures from each run's global-route summary and router log. Overflow
is in tracks over the adjusted capacity, first after the global route and
then after the repair at global route.

======================== ============ ============ ============ ============ ============
Figure                   route-16     route-17a    route-17b    route-17c    route-17d
======================== ============ ============ ============ ============ ============
Overflow, first route    103          268          45           34           21
Overflow, after repair   65           145          95           45           33
Die area over 100%       3.3%         7.1%         2.6%         3.1%         2.7%
Setup WNS at SS (ns)     >= 0         -0.068       >= 0         >= 0         >= 0
Setup TNS at SS (ns)     0.0          -0.763       0.0          0.0          0.0
Wire length (um)         2,388,341    2,634,697    2,447,575    2,410,195    2,399,615
Cells                    206,141      217,393      209,370      210,223      210,732
Cell area (um2)          23,549       24,588       23,693       23,745       23,791
Hold buffers inserted    6,478        6,652        6,269        6,270        6,563
Clock latency, SS (ps)   356 to 497   326 to 488   354 to 433   416 to 508   436 to 517
======================== ============ ============ ============ ============ ============

The first route's overflow by layer was M2 13, M3 41, M4 23, M5 1, M6 5
and M7 20 on route-16; M2 4, M3 12, M4 5, M5 1, M6 3 and M7 9 on
route-17c; and M2 1, M3 10, M4 2, M5 2, M6 1 and M7 5 on route-17d.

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

route-17c spread the rename unit in place: the first route fell to 34
tracks and the final one to 45, with setup met at global route. The
notch corner's window at (241.7, 104.9) um still held 8 tracks, mostly
horizontal. route-17d, with the pins kept off the corner, brought the
first route to 21 tracks and the final one to 33, the lowest of all runs
so far, with setup met; the corner's two windows then held 3 and 2
tracks, and the rest lie one or two tracks over in single gcells spread
over the die. The gcells at the corner have fewer tracks than their
neighbours (6 and 11 vertical tracks at x = 242.3 um, against about 20),
so the corner stays the tightest place however the cells move.

3 Outcome
=========

None of the trials was taken up: the base that the sign-off runs judge is
route-16, and a new floorplan means a new base, repair, ECO and both
whole sign-off runs. route-17a and route-17b moved the overflow rather
than removed it. route-17c and route-17d lowered it, to 33 tracks with
both, and are the changes to take into the next base, with the corner's
reduced track count as the next cause to read; the repair at global
route, which adds about 6,500 hold buffers and upsizes cells in the
busiest places, raised the figure in every run but route-16. The
clock's insertion delay at SS rose by about 60 ps in route-17c and
route-17d, and its cause was not read. The target of no overflow before
detailed routing is not met; the detailed router ends with no violation
on route-16 and on every stage after it.
