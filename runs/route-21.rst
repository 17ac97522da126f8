.. ===========================================================================
.. route-21.rst
.. Base and ECO of the third RTL freeze at 52% starting utilization
.. ===========================================================================

=============================================================
route-21: Base and ECO of the Third Freeze at 52% Utilization
=============================================================

1 Runs
======

The RTL frozen at ``2ea5944`` was laid out again with the outline sized at
the specification's starting utilization of 52% (commit ``c37bac9``). The
flow, its settings and the constraints are those of route-20 otherwise.
Each run below is ``make final``, ``make repair``, ``make eco``, ``make
equiv-eco`` and ``make equiv-place`` at ``LAYOUT_THREADS=4``, from a clean
clone of ``c37bac9`` with an empty build folder, followed by the project's
checks in the same folder.

========== ========= ==========================================================
Run        Commit    Content
========== ========= ==========================================================
route-21   c37bac9   base flow to GDS on the synthesized netlist (synth-10's
                     RTL and constraints), outline at 52%
repair-09  c37bac9   post-route repair of route-21
eco2-07    c37bac9   the second stepping's ECO on repair-09
========== ========= ==========================================================

A pilot of the same flow, from a clone of ``d66aeaf`` with only the
utilization setting changed, gave files with the same MD5 sums at every
stage that was compared: ``afbe1c5ba098`` (final.def), ``08168fe4f969``
(final.v), ``d6bd13e2860f`` (repair.def), ``d1118314fe0b`` (repair.v),
``5aefe4a66b13`` (eco.def) and ``35ab8ca8f48c`` (eco.v). The sign-off runs
signoff-14 and signoff-15 read the pilot's files by hard link
(runs/signoff-14.rst).

2 Outline
=========

From synth-10's 17,707 um2 of cells and the 14 macros' 21,785 um2, the
floorplan asks for 75,948 um2 of notched core at 52% and gives a die of
387.504 x 241.920 um (93,745 um2, limit 93,800 um2) with a notch of 135.6
x 108.0 um. After snapping, the synthesized cells and macros fill 51.4% of
the notched core of 76,803 um2. The floorplan check, which now holds both
the setting and the outline to the specified 52%, passed on the placed
design, and fails on a setting of 55% (``OUTLINE_UTILIZATION is 55%, the
specification gives 52%``).

3 Results
=========

The table compares the flow's figures with those of route-20, repair-08
and eco2-06 at 55%. Setup is at SS and hold at FF, both after extraction,
and the ECO's hold is under its 10 ps of uncertainty.

======================== ============ ============ ============ ============ ============ ============
Figure                   route-20     repair-08    eco2-06      route-21     repair-09    eco2-07
======================== ============ ============ ============ ============ ============ ============
Setup WNS, SS (ns)       >= 0         +0.009       +0.009       >= 0         +0.015       +0.012
Setup WNS, TT (ns)       --           +0.131       +0.130       --           +0.141       +0.140
Setup WNS, FF (ns)       --           +0.190       +0.189       --           +0.196       +0.195
Hold, FF (ns)            +0.009       +0.011       +0.006       +0.009       +0.011       +0.006
Hold, SS (ns)            --           +0.029       +0.024       --           +0.027       +0.022
Overflow (tracks)        36           --           --           30           --           --
Routing violations       0            0            0            0            0            0
Slew misses, SS          --           0 (100 ps)   0 (75 ps)    --           0 (100 ps)   0 (75 ps)
Cells                    228,047      230,603      230,698      229,280      231,501      231,616
Cell area (um2)          25,733       25,934       25,942       25,816       25,988       25,997
Hold cells               12,570       15,123       15,123       15,713       17,934       17,934
Utilization              --           65.7%        65.7%        --           62.1%        62.1%
======================== ============ ============ ============ ============ ============ ============

The larger core lowered utilization from 65.7% to 62.1% and the worst
channel density to 44.5%, and setup at SS came out 6 ps better on the
repaired base. Global routing left 30 tracks of overflow (the flow's own
aim is none); its tightest window, at (98.0, 215.5) um, is filled to 123%
of what detailed routing can use, and the detailed router ended with no
violation. The repair added 2,221 hold cells for the shift mode's hold
(-0.045 ns before it at SS), so hold cells rose to 5.6% of the cell area.
The ECO touched 486 instances (0.21% of the base, limit 3%) with 115 cells
added, 173 resized and 17 moved, the largest move 3 rows (1.080 um), and
kept the clock tree, the macros and the pins. It ended with setup
+0.012 ns at SS, hold +0.006 ns at FF and no pin over 75 ps.

4 Project Checks
================

============================ ================================ ================================
Check                        repair-09                        eco2-07
============================ ================================ ================================
Equivalence to the RTL       proved on the placed netlist     proved (``make equiv-eco``)
                             (``make equiv-place``)
Floorplan                    pass at 52% (``make place``)     --
Scan shift, 40 chains        pass, 16,364 scan flip-flops     pass, 16,364 scan flip-flops
SLVT share                   13.3% of logic cells             13.3%
Hold buffers                 5.62% of cell area               5.62%
Utilization                  62.1% (limit 70%)                62.1%
Clock pin slew               50.4 ps SS, 38.6 TT, 35.9 FF     50.4 ps SS, 39.4 TT, 36.1 FF
Reset paths, least margin    67.2 ps, 382.2 ps to             57.6 ps, 391.8 ps to
at SS                        ``copy0_valid[1]``, bound 449.4  ``copy1_valid[0]``, bound 449.4
Constraint checks            44 of 44 pass                    44 of 44 pass (10 ps hold)
Flip-flop clock skew, SS     32.8 ps over 16,337, mean        tree unchanged
                             449.6 ps
Hand-off views               check passed, probe failed it    check passed, probe failed it
Feed points                  equal to the committed ones      --
============================ ================================ ================================

The layout pictures were drawn by ``make pictures`` and ``make
eco-pictures``: the cells by unit of repair-09 in doc/images/layout.png,
its wires in runs/repair-09-wires.png, and eco2-07 with its touched
instances in runs/eco2-07-units.png and runs/eco2-07-wires.png.
