.. ===========================================================================
.. eco-03.rst
.. Later capture clocks for the ready registers
.. ===========================================================================

================================================
eco-03: Later Capture Clocks for the Ready Inputs
================================================

1 Cause
=======

After eco-02, 269 endpoints missed setup at SS by up to 26 ps, all of them
in the rename output register and the two wait registers, on paths from
the ready inputs. The router's failing-path report on the same layout split
the worst path (``disp0_ready`` to ``u_rename.out_q[447]``) into 540 ps of
input budget, 135 ps of logic, 181 ps of buffers, 109 ps of wire and a skew
of -55.6 ps. The three register groups sit behind their own clock gates,
and these gated branches reach them 40 to 56 ps before the mean clock
arrival that the port budgets count from:

=============================== ============ ===============
Register group (worst ending)   Slack (ps)   Skew (ps)
=============================== ============ ===============
``u_rename.out_q``              -26.2        -55.6
``u_dispatch0.wait_uop_q``      -11.6        -43.5
``u_dispatch1.wait_uop_q``      -10.7        -40.2
``u_dispatch0.out_uop_q``       -4.4         -47.3
``u_copy_sched.local_sent_q``   -3.3         -52.6
=============================== ============ ===============

2 Tried and Withdrawn
=====================

Three changes to the ECO's repair ran on route-09's database first. None
gained, and none was kept:

* A higher area price for the router's setup repair, which had stopped with
  room left: the same -0.026 ns after reroute.
* Slew repair in the first round: setup fell to -0.074 ns before timing
  repair, and detailed routing still had 221 violations after 29 iterations
  and 17 minutes, when it was stopped. This is the crowding of route-07.
* The router's own loop of repair, reroute and extraction after the ECO
  (three rounds, 11 minutes): it undid two rounds whose slew repair took
  setup to -58 and -60 ps, and kept one that gained nothing.

An RTL change was tried next. The synthesized logic of each of the three
register groups ORs reset into the selected load before the hold mux (an
OR2x6 of 35 ps and 20 ps of wire on the worst path of eco-02). Reset was
moved into the last selection cell, with a kit AND-OR cell of two early
terms, and the data were cleared ahead of the mux. The equivalence checker
proved the synthesized netlist of ``fbb29c4`` equal to each version of the
new RTL (exit 0), and the bench passed with unchanged figures. Two layouts
were made from it:

======== ============================================ ========= =========
Run      Netlist                                      Final WNS Final TNS
======== ============================================ ========= =========
route-10 first version, 123,927 cells                 -0.087    -77.7
route-11 AO211 version, 122,810 cells                 -0.064    -24.0
======== ============================================ ========= =========

In route-10, 11,066 of the 13,112 scan flops came out in RVT, because the
floorplan's repair had swapped the plain flops' Vt before the scan swap.
Their clock-to-output was 121 ps against 61 to 68 ps in LVT. Commit
``f7db5a2`` makes every scan twin LVT. In route-11 the ready paths met
(the worst, ``copy1_ready`` to ``copies_q``, missed by 3.3 ps), but the
rename loop from ``u_rename.out_q`` missed by up to 64 ps, because the reset
gate now stood in its data path and the branch of ``u_rename.out_q`` came
out late. Its ECO reached -0.034 ns. The RTL change was withdrawn and the
RTL stays at ``fbb29c4``.

A clock tree built with an allowance for skew on purpose (route-12, not
committed) found nothing to gain at placement and reached -0.082 ns at
global routing. It was stopped there.

3 Change
========

route-13 is ``make final`` on ``f7db5a2`` with the netlist of ``fbb29c4``.
Its final database has the same SHA-1 as route-09's, since no flop of that
netlist had been swapped. Commit ``386e9d4`` adds one step to the ECO ahead
of its repair: one BUFx4 after each of the three clock gates
(``u_rename.u_out_gate``, ``u_dispatch0.u_wait_gate`` and
``u_dispatch1.u_wait_gate``). The paths between these groups move together,
and the other paths that they start get the ECO's setup repair. Two buffers
a gate were tried as well and went too far (-0.022 ns after repair, with
more hold to mend).

4 Flow Figures
==============

eco-03 is ``make eco LAYOUT_THREADS=8`` on route-13 (4 minutes, one round).
The ECO's own figures at SS, in ns, with the functional constraints and the
shift paths' hold:

=========================== ========= ========= ========= ==========
Step                        WNS       TNS       Hold      Hold TNS
=========================== ========= ========= ========= ==========
Before                      -0.038    -1.163    -0.041    -0.257
After the clock buffers     -0.020    -0.192    -0.041    -0.260
After repair                -0.002    -0.004    +0.027    0
After reroute (final view)  +0.001    0         +0.027    0
=========================== ========= ========= ========= ==========

At FF and TT setup is +0.160 and +0.106 ns, and hold +0.012 and +0.018 ns.
The ECO added 3,364 cells, resized 712 and rewired 2,660, which is 3.3% of
the 205,742 instances of route-13. Detailed routing ended with no
violation. The ECO's extraction leaves 132 slew or capacitance misses, which
it does not repair (route-07).

The project's own checks pass on eco-03's layout: scan shift through all 40
chains (13,112 flops), the targets (SLVT 18.4% of 200,566 cells, hold
buffers 3.82% of cell area, utilization 61.7%) and the clock slew (64.9 ps
worst at SS, 54.8 ps at TT).

5 Sign-off
==========

The whole sign-off run on eco-03 is signoff-03. The table compares its
main figures with the slack and electrical groups on eco-02.

============================== ====================== ======================
Check at SS unless stated      eco-02                 eco-03
============================== ====================== ======================
Setup WNS, func (ns)           -0.026                 -0.002
Setup failing endpoints        269                    3
Setup TNS (ns)                 -1.26                  -0.005
Setup WNS at TT and FF (ns)    +0.084, +0.140         +0.104, +0.155
Hold at SS, TT and FF (ns)     +0.026, +0.018, +0.011 +0.026, +0.018, +0.011
Signal slew over 100 ps        96 pins                110 pins
============================== ====================== ======================

The three misses are on ``u_rename.out_q`` from ``copy0_ready``, where the
flow's extraction read +2.9 ps. Sign-off reads these paths 2 to 5 ps slower
than the flow. Three more ECO settings were tried on route-13 after the
run, and none was kept:

* A second round of setup repair while setup is under the repair's 10 ps
  margin: +0.004 ns by the flow, 1 ps more than eco-03, with 3,842 cells
  added.
* A BUFx2 or a BUFx3 after the rename output gate in place of the BUFx4:
  -0.006 and -0.005 ns by the flow.

6 Not Run
=========

The second stepping's ECO and its sign-off have not been run. The 3% limit
on touched instances belongs to that ECO, so eco-03's 3.3% is only noted.
