.. ===========================================================================
.. route-18.rst
.. Base and ECO of the third RTL freeze
.. ===========================================================================

==============================================
route-18: Base and ECO of the Third RTL Freeze
==============================================

1 Runs
======

The RTL frozen at ``2ea5944`` (the Anole-REN Specification, Section 12) was
laid out with the floorplan and flow of route-16, whose settings did not
change, and with the functional constraints that time the resets through the
synchronizers' clear pins. Each run below is ``make final``, ``make
repair``, ``make eco``, ``make equiv-eco`` and ``make equiv-place`` at
``LAYOUT_THREADS=4``, from a clean clone of the commit named, with an empty
build folder. The later ECO runs on the same base were made in the same
build folder after the clone had been brought to the commit named, whose
changes since the base's commit lie in eco/ alone. route-20 started from
``f7ac2b2`` and its clone was brought to ``5ccebaf`` during the base flow;
the commits between them change comments of the shift constraints and a
document only.

========== ========= ==========================================================
Run        Commit    Content
========== ========= ==========================================================
synth-09   5258659   synthesis of the frozen RTL, 135,118 cells
route-18   5258659   base flow to GDS on synth-09's netlist
repair-06  5258659   post-route repair of route-18
eco2-04    5258659   the second stepping's ECO on repair-06, with two rounds,
                     then again with three (``ff4dcdf``)
synth-10   947998a   synthesis without inferred clock gates
route-19   947998a   base flow to GDS on synth-10's netlist
repair-07  947998a   post-route repair of route-19
eco2-05    e914d9d   the second stepping's ECO on repair-07, setup aimed at
                     10 ps
route-20   5ccebaf   route-19 at 55% starting utilization
repair-08  5ccebaf   post-route repair of route-20
eco2-06    5ccebaf   the second stepping's ECO on repair-08
========== ========= ==========================================================

2 route-18 and its scan fault
=============================

repair-06 met setup and hold at every corner in both modes in the flow's
own extraction, with no slew or capacitance miss at the base's 100 ps
limit, and both equivalence proofs passed. Its scan shift failed on one
chain::

    39     43     43     yes   none  FAIL, 442 of 860 bits wrong
    FAIL: 1 problems
      chain 39 shifts wrongly (442 of 860 bits)

Chain 39 holds the APB domain's 43 flip-flops. The netlist had one clock
gate that synthesis had inferred, ``clockgate$_1`` in ``pclk``, in front of
the APB request's clear flag and index, which the repaired ``ren_apb``
loads only at a start and never resets. Synthesis ties an inferred gate's
test enable low (a ``TIELOx1`` on its ``SE`` pin), so those registers stop
while the chains shift. Every other gate of the design is instantiated
through ``ren_clock_gate`` with its test enable on ``scan_en``. Synthesis
infers no gate from ``947998a`` on, and synth-10 is otherwise the same
RTL. route-18 and its runs are not taken further.

eco2-04 left one pin over the ECO's 75 ps limit at SS after two rounds,
``load_slew96514/A`` at 77.1 ps, and a third round (``ff4dcdf``) did not
change it (77.0 ps). The pin is the first buffer on the input
``sq_ckpt[1]``, 36 um from its pin at the notch corner, and its net has no
driver in the block that the ECO could size.

3 route-19 and its die
======================

synth-10 counts 134,914 cells with 16,390 registers and no inferred clock
gate. route-19, repair-07 and eco2-05 on it met setup, hold and the
transition limits in the flow's extraction (setup at SS +0.015 ns repaired
and +0.012 ns after the ECO), and passed the project's checks. Their die,
however, came to 387.5 x 241.9 um (93,745 um2) against the limit of 88,800
um2: the floorplan derives the outline from the synthesized cell area at a
starting utilization of 52%, and the third freeze synthesizes to 17,707 um2
of cells, 12% more than the revised RTL. The feed-point check of CI, which
compares the placement's bump feed points with the committed ones, failed
on it, and the views' abstract showed the larger die. From ``f7ac2b2`` the
flow starts at 55%, which gives the earlier base's die of 377.1 x 235.4 um
(88,793 um2) again, and route-19 and its runs were not taken further.
eco2-05 was also the run that set the ECO's setup target: with a target of
0 it ended at +0.003 ns at SS, with 10 ps at +0.012 ns (``e914d9d``).

4 route-20, repair-08 and eco2-06
=================================

The table compares the flow's own figures of the three stages with those
of route-16, repair-05 and eco2-03 on the earlier RTL. Setup is at SS and
hold at FF, both after extraction, and the ECO's hold is under its 10 ps of
uncertainty.

======================== ============ ============ ============ ============ ============ ============
Figure                   route-16     repair-05    eco2-03      route-20     repair-08    eco2-06
======================== ============ ============ ============ ============ ============ ============
Setup WNS, SS (ns)       +0.036       +0.035       +0.023       >= 0         +0.009       +0.009
Setup WNS, TT (ns)       --           --           +0.156       --           +0.131       +0.130
Setup WNS, FF (ns)       --           --           +0.214       --           +0.190       +0.189
Hold, FF (ns)            +0.007       +0.011       +0.006       +0.009       +0.011       +0.006
Hold, SS (ns)            --           --           +0.022       --           +0.029       +0.024
Overflow (tracks)        65           --           --           36           --           --
Routing violations       0            0            0            0            0            0
Slew misses, SS          0 (100 ps)   0 (100 ps)   0 (75 ps)    --           0 (100 ps)   0 (75 ps)
Cells                    206,141      207,359      --           228,047      230,603      230,698
Cell area (um2)          23,549       23,646       23,648       25,733       25,934       25,942
Hold cells               6,478        --           --           12,570       15,123       15,123
Utilization              --           62.5%        62.5%        --           65.7%        65.7%
======================== ============ ============ ============ ============ ============ ============

The larger netlist, mostly the replica restore's 1,920 flip-flops and
their terms, takes 2,300 um2 more cells in the same die, so utilization
rose from 62.5% to 65.7% (limit 70%), and the hold buffers more than
doubled to 4.8% of the cell area. Setup at SS came out 26 ps lower in the
repaired base. The ECO aims setup at 10 ps but could not raise the base's
+0.009 ns, and it ended there, with hold +0.006 ns at FF, no pin over 75
ps, 357 instances touched (0.15% of the base, limit 3%), 95 cells added,
the largest move 3 rows (1.13 um), and the clock tree, macros and pins
unchanged. Its port step buffered one input port. The sign-off timer read
the same setup slack as the flow on repair-05 and 10 ps more on eco2-03
(signoff-05 and signoff-06), which is no promise for these layouts.

5 Project checks
================

All were run on repair-08 and on eco2-06 in the build folder of the runs.

============================ ================================ ================================
Check                        repair-08                        eco2-06
============================ ================================ ================================
Equivalence to the RTL       proved on the placed netlist     proved (``make equiv-eco``)
                             (``make equiv-place``)
Scan shift, 40 chains        pass, 16,364 scan flip-flops     pass, 16,364 scan flip-flops
SLVT share                   15.5% of logic cells             15.5%
Hold buffers                 4.78% of cell area               4.77%
Utilization                  65.7% (limit 70%)                65.7%
Clock pin slew               49.6 ps SS, 39.4 TT, 37.0 FF     49.7 ps SS, 39.4 TT, 37.0 FF
Flip-flop clock skew, SS     32.9 ps over 16,337              tree unchanged
Reset paths, worst at SS     439.9 ps to ``disp1_valid[0]``,  439.0 ps to ``disp1_valid[0]``,
                             bound 499.4 ps                   bound 499.4 ps
Hand-off views               check passed, probe failed it    check passed, probe failed it
Feed points                  equal to the committed ones      --
============================ ================================ ================================

``make reset-paths`` reports the worst path from each reset to each pin
that it reaches without a clock edge, in both modes at every corner, and
fails on a pin with no path or a negative slack. On repair-05 with the
constraints before ``5258659`` it found no path at all in the functional
mode, and with the new constraints seven pins missed at SS by up to 57.8
ps, since that layout had been repaired without the paths in view.

6 Not run
=========

The sign-off command has not run on repair-08 or eco2-06: its figures for
static IR drop, DRC, LVS, antennas, the timing audits and the bench on the
netlists are not known for this RTL.
