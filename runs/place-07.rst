.. ===========================================================================
.. place-07.rst
.. Global-route congestion traced to the map and the cluster buses
.. ===========================================================================

=====================================================
place-07: Congestion at the Notch Corner and the Map
=====================================================

1 Map and Hot Units
===================

route-09 and route-13 reached detailed routing with 411 tracks of
global-route overflow, and their slew misses after repair lay on nets that
the router had led round a crowded area. The global route of route-13 was
drawn gcell by gcell and its cells coloured by unit
(``runs/place-07-before-map.png`` and ``runs/place-07-before-units.png``).
The router's own summary of that route (its lines are kept with the
tools' log excerpts): 408 gcell edges over the adjusted capacity by 411
tracks, the tightest area at (281.6, 147.1) to (283.9, 149.3) um at 124% of
what detailed routing can fill, and 8.3% of the die above 100%.

Two areas held most of the overflow. The table lists the hottest windows of
eight by eight gcells (4.6 um) of the first route, with the units whose
cells fill them and the units that drive the nets crossing them, from
``scripts/congestion.py``.

======================== ======== ============ ============================
Window (um)              Overflow Cells        Nets crossing, by driver
======================== ======== ============ ============================
(239, 103) - (245, 108)  111      65%, DO0     DO0 220, DO1 120, RN 110
                                  DO1 and RN
(234, 103) - (239, 108)  101      40%, RN      RN 187, DO0 134, DO1 107
(228, 103) - (234, 108)  67       53%, RN      RN 266, DO1 97, DO0 89
(279, 131) - (285, 137)  19       51%, RN      RN 377, ID 38, map 13
======================== ======== ============ ============================

The first area is the notch's northwest corner. The second is the foot of
the map pair's pin edge, which faced west into the 30 um channel beside the
replica block.

2 Cause
=======

Three placements add up at these spots.

* The map's read data left its west pins and RN sat on both sides of the
  pair, so RN's wide nets crossed the map column over the macros, where M6
  is the only horizontal layer. The tightest gcells of every run with the
  map in that orientation stood on its pin edge (x = 281.6 um).
* RN, both CW registers and both DO registers formed one block around the
  notch corner. In route-13 the 384 DO0 micro-op registers had their median
  at x = 237 um, while their pins sat on the west edge. The placer had put
  all 384 ``disp0_uop`` pins within 21 um of height (y = 101 to 122 um), at
  the level of the registers, so the whole bus ran west through the corridor
  between the count band and the north band.
* The traffic from that block to cluster 1's edge turned round the notch
  corner, where the cells of DO0, DO1 and RN filled 65 to 81% of the window.

No read crossbar of the RTL showed up as a hot spot of its own. The nets of
the hot windows are RN's and the dispatch units' own nets, and they are
crowded by where the placer puts those units.

3 Experiments
=============

Each idea was judged at global route. ``make place-grt`` routes the
placement alone, without the tree and repair, and ``make grt`` runs the flow
through its global route and repair and stops there. All runs are on the
synthesized netlist of the RTL before its revision (``fbb29c4`` at 1.0714 ns,
122,248 cells), from an empty layout
folder, at 8 threads. The first table gives the routes of the placement,
with the placement's setup WNS at SS and ideal clocks.

============================================== ========= =========
Placement route                                Overflow  WNS (ns)
============================================== ========= =========
Base flow, pins off the straps                 954       -0.002
Place density 0.52                             163       -0.090
Corner blockage, 30 um at 40%                  534       -0.036
All cluster pins in 8 slices                   626       -0.030
Micro-op and copy buses in 8 slices            235       -0.019
Density 0.55 and corner blockage               208       -0.069
Density 0.55, all pins sliced, corner          54        -0.144
Buses sliced and corner blockage               5         -0.170
Buses sliced, corner blockage, map pins east   52        -0.023
============================================== ========= =========

Density and the corner blockage spread RN and the dispatch units apart, and
setup paid for it. Slicing all cluster pins also spread the ready pins,
which start the tightest paths, so only the buses are sliced. The map's
orientation was the one change that lowered overflow and kept setup.

The flow's own global route decides. The second table gives its last
overflow figure and the slack after its repair, at SS with propagated
clocks.

============================================== ========= ========= =========
Flow to global route                           Overflow  WNS (ns)  TNS (ns)
============================================== ========= ========= =========
Base flow, pins off the straps, slew repairs   478       -0.121    -106.6
Buses sliced, corner blockage at 40%           15        -0.166    -224.3
Buses sliced, corner blockage at 60%           163       -0.162    -197.9
Buses sliced, corner at 40%, map pins east     75        -0.050    -46.2
As above, place density 0.56                   80        -0.127    -108.7
As above, north count pair's pins west         254       -0.160    -250.5
As above, M6 reserve 5% instead of 10%         75        -0.050    -46.2
============================================== ========= ========= =========

The M6 reserve changed nothing, because the grid's blockages already take
more of M6 than the reserve.

4 Fix
=====

The flow keeps the fourth row of the second table:

* the map pair's pins face east (``MAP_ORIENT = MY``), toward the map's own
  logic and RN under the decode pins,
* each cluster's micro-op and copy buses are spread in eight equal slices
  over the free part of its edge (``CLUSTER_PIN_SLICES = 8``), with the
  valid and ready pins left to the placer on that part of the edge,
* a partial blockage of 40% reaches 30 um each way from the notch's
  northwest corner during global placement (``NOTCH_CORNER_REACH``,
  ``NOTCH_CORNER_DENSITY``), and goes with the channel blockages before
  legalization.

Overflow fell from 478 to 75 tracks, and setup at global route from -0.121
to -0.050 ns. The share of the die over 100% of what detailed routing can
fill fell from 8.6% to 4.5%. The new map and cells are
``runs/place-07-after-map.png`` and ``runs/place-07-after-units.png``.
All four pictures are drawn by ``scripts/congestion.py`` from the dump of
``flow/congestion_dump.tcl`` (``make grt`` writes them to the layout folder),
at 640 pixels across.

5 Left Over
===========

The target of no overflow was not reached. Of the 75 tracks, 28 lie on the
north edge over the north count pair (x = 59 to 73 um), on nets of count
slices 6 and 7 and of DO0, and the rest are single tracks in the replica
block and RN. Slices 6 and 7 sit on both sides of their column, and with
the pins turned west that column overflowed by 254 tracks. A gap between
the north band and the core edge, or a narrower slice of the cluster 0 edge
beside that column, are the next things to try.
