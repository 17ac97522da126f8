.. ===========================================================================
.. route-14.rst
.. Routed base with slew repair at each stage and hold-only repair
.. ===========================================================================

================================================
route-14: Routed Base after the Congestion Fix
================================================

1 Changes
=========

route-14 is ``make final LAYOUT_THREADS=8`` and then ``make repair`` on the
synthesized netlist of the RTL before its revision (``fbb29c4`` at 1.0714 ns,
122,248 cells), from an empty layout
folder. Against route-13 the flow changed in four ways.

* The floorplan and pins of place-07 (runs/place-07.rst): the map pair's
  pins face east, the cluster buses are spread in eight slices of their
  edges, and a partial blockage holds the notch corner to 40% during
  global placement.
* Slew and capacitance are repaired after the placement's setup repair,
  after the tree ahead of its timing repair, and once more at global route
  after its timing repair, with hold repaired after that last step.
* The squash pins are placed clear of the M5 straps by the pin script. The
  routing hook no longer moves pins and stops the flow on a pin within
  0.072 um of a strap. On route-13's placement it stopped on ``sq_keep[3]``.
* The post-route repair is a stage of the base flow (``make repair``,
  ``build/layout/repair.def``). The capture-clock delay buffers are gone,
  and the stage repairs hold alone (``REPAIR_SETUP = 0``).

The run took 11.5 minutes to GDS and 7.5 minutes for the repair. Detailed
routing took 97 s and ended with no violation.

2 Flow Figures
==============

The flow's own figures at SS follow. Skew is the flow's figure, between
early and late arrivals (Section 8.4 of the specification).

================ ======== ========= ======== ========= ==========
Stage            WNS (ns) TNS (ns)  Hold     Skew (ps) Cells
================ ======== ========= ======== ========= ==========
Placement        -0.023   -0.96     -0.015   --        --
Clock tree       -0.066   -83.3     0.002    80.0      204,943
Global route     -0.050   -46.2     0.005    85.2      210,913
Final            -0.041   -20.6     0.007    85.5      210,913
Repair           -0.041   -20.5     0.008    --        211,238
================ ======== ========= ======== ========= ==========

Global routing left 75 tracks over the adjusted capacity on 75 gcell edges
(411 in route-13). The worst endpoints are in ``u_rename.out_q``, up to
-41 ps, as in route-13. At FF and TT the repaired layout has +0.150 and
+0.083 ns of setup and +0.008 and +0.012 ns of hold, and the shift paths'
hold went from -0.041 to +0.021 ns at SS. The repair added 325 cells,
resized 70 and rewired 283, which is 0.3% of the instances.

3 Slew
======

``flow/repair_timing.tcl`` counts the signal pins over 75 ps and over the
specification's 100 ps at each corner, in the same session as the repair
report's slack. The table compares the routed base (before the repair) with
route-13 and the two repairs that were tried.

======================== ============ ============ ============ =========
Layout                   SS >75, >100 TT >75, >100 FF >75, >100 Cap
======================== ============ ============ ============ =========
route-13, routed base    621, 133     217, 66      165, 52      0
route-14, routed base    80, 5        26, 1        21, 1        0
Repair, setup and hold   111, 26      46, 12       35, 8        0
Repair, hold alone       82, 5        26, 1        21, 1        0
======================== ============ ============ ============ =========

The repair with setup resized 10,563 cells, took setup from -0.041 to
-0.051 ns once rerouted, and added slew misses, so the stage now repairs
hold alone. The 80 pins over 75 ps at SS are what the second stepping's ECO
starts from.

4 Clock
=======

``make clock-skew`` times every clock sink of the repaired layout. The
flip-flops' late arrivals spread by 36.9 ps at SS (mean 462.8 ps), 26.5 ps
at TT (343.4 ps) and 23.9 ps at FF (276.5 ps). The 39 clock gates arrive at
327 ps on average at SS, and the 14 SRAM clock pins at 413 ps, spread over
90 ps. The APB clock's 53 flip-flops spread by 4 ps. route-13
measured 48 ps at SS the same way. Section 8.4 of the specification gives
the table and why the flow's figure is larger. The clock slew check passes
with 52.6 ps worst at SS (64.9 ps in route-13).

The branch of ``u_state.g_replica_ram[1]`` found no trunk net within its
90 um reach that was early enough, and it is clocked 21 ps after the
flip-flop mean instead of about 50 ps before it. The tree hook accepts
that without a warning.

5 Pictures
==========

``make pictures`` draws the repaired layout twice. ``doc/images/layout.png``
shows the macros, the notch and the cells coloured by unit, without wires
(``scripts/congestion.py``). ``runs/route-14-wires.png`` is the view with
the wires, drawn by ``scripts/layout_image.py`` at 600 pixels across.

6 Not Checked
=============

The sign-off command's slack and electrical groups ran once on the
repaired layout, without ``-j``, and both ended in an error after 1,100 s::

   error run: openroad exited with -9: no output; see
        so_route14/timing/shift/SS/sta.log

The timer of the shift mode at SS was killed for want of memory, so there
is no sign-off figure for route-14. Earlier runs of these groups used
``-j 4``.

The 5 pins over 100 ps at SS on the routed base were not named, so the
target of none before the repair is missed without a known cause. The
equivalence checker, scan shift and the targets were not run on route-14.
