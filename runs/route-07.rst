.. ===========================================================================
.. route-07.rst
.. Routed frozen RTL, before the ECO
.. ===========================================================================

==========================================
route-07: Routed Frozen RTL
==========================================

1 Runs
======

Three routed runs were made on the RTL of commit ``b0f8558`` from a clean
layout folder, each with ``make final LAYOUT_THREADS=8``.

* route-06 had the hold muxes but read the scan ports for the repair with
  a 500 ps output budget on ``scan_out``, which made the scan outputs the
  worst endpoints (-0.195 ns) and was corrected to 0 ps before route-07.
* route-07 is commit ``7edef91``. It took 16 min to GDS.
* route-08 repeated route-07 with the clock trunks limited to M4 to M7. Its
  reports are identical to route-07's at every stage, so the setting did
  nothing and was taken out again. The ECO (runs/eco-01.rst) starts from
  its database, which is route-07's.

2 Flow Figures
==============

The flow's own reports of route-07 give these figures at the slow corner.
The final row times the extracted layout with the functional SDC.

================ ======== ========= ======== ============ ==========
Stage            WNS (ns) TNS (ns)  Hold     Skew (ps)    Cells
================ ======== ========= ======== ============ ==========
Placement        -0.007   -0.007    -0.009   --           --
Clock tree       -0.027   -8.8      0.005    73           200,754
Global route     -0.101   -107.9    0.007    112          202,631
Final            -0.077   -64.7     0.002    115          202,631
================ ======== ========= ======== ============ ==========

Against route-05 the tree stage gained 91 ps (-0.118 ns there). Global
routing overflowed by 124 tracks on 117 gcell edges, all with free tracks,
and 8.7% of the die was over 100% of what detailed routing can fill, with
the tightest area over the map at (282, 148) um. SLVT cells are 14.5% of the
total and hold buffers 2.2% of the cell area.

3 Sign-off Timing
=================

The sign-off command's slack and electrical groups ran on route-07's DEF
and GDS (``--only slack,clocks,electrical -j 4``). Lines from its output::

   fail setup/func/SS: -0.07855 ns (at least 0), copy1_ready to
        u_rename.out_q[332]$_SDFFE_PP0P_/D; 1939 of 29404 endpoints miss
   fail output_setup/func/SS: -0.020057 ns, u_back.u_dispatch0.
        out_uop_q[49]$_SDFFE_PP0P_/QN to disp0_uop[49]; 7 of 931 endpoints miss
   fail hold/shift/SS: -0.037207 ns, scan_in[0] to u_state.u_counts.
        g_slice[0].u_slice.acquire_count[175]$_SDFF_PP0_/SI; 13 endpoints miss
   fail slew/func/SS: 185 pins over; worst hold188154/A 0.3926 ns
   fail pending/port_buffers: nothing fails under the pending row

The table compares the main figures with route-05.

============================== ============ ============
Check at SS                    route-05     route-07
============================== ============ ============
Setup WNS, func (ns)           -0.120       -0.079
Setup failing endpoints        182          1,939
Output setup (ns)              -0.018       -0.020
Shift hold (ns)                -0.066       -0.037
Signal slew over 100 ps        0 pins       185 pins
Inputs without a buffer        2            0
============================== ============ ============

4 Causes
========

* Setup. The ready inputs now reach hold muxes instead of gate enables. The
  worst path leaves ``copy1_ready`` at 1.079 ns, spends 0.22 ns forming
  ``cs_ready`` in six gates and 0.13 ns in the buffer tree to the 773 hold
  muxes of the rename output register, whose clock the early derate brings
  54 ps ahead of the port's reference. The wait registers of both links fail
  the same way. The logic between the pin and ``cs_ready`` alone misses by
  about 35 ps (``u_rename.skid_valid_q``), so a shallower fanout would not
  close it either.
* Slew. The worst nets are data nets of 35 fF with over 9 kohm of wire,
  rerouted around the congested area after the global-route repair. The
  flow's estimate at global routing saw no miss on them.
* Shift hold. The scan inputs are timed for hold in the repair view, but the
  flow's estimate at the tree stage put the chain inputs within its 5 ps
  margin, and sign-off's extraction found them 37 ps short.

5 Not Checked
=============

The sign-off command's other groups were not run on route-07. The layout
picture was not redrawn for it.
