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
changes since the base's commit lie in eco/ alone.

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

3 route-19, repair-07 and eco2-05
=================================

synth-10 counts 134,914 cells with 16,390 registers and no inferred clock
gate. The table compares the flow's own figures of the three stages with
those of route-16, repair-05 and eco2-03 on the earlier RTL. Setup is at
SS and hold at FF, both after extraction, and the ECO's hold is under its
10 ps of uncertainty.

======================== ============ ============ ============ ============ ============ ============
Figure                   route-16     repair-05    eco2-03      route-19     repair-07    eco2-05
======================== ============ ============ ============ ============ ============ ============
Setup WNS, SS (ns)       +0.036       +0.035       +0.023       >= 0         +0.015       +0.012
Setup WNS, TT (ns)       --           --           +0.156       --           +0.141       +0.140
Setup WNS, FF (ns)       --           --           +0.214       --           +0.196       +0.195
Hold, FF (ns)            +0.007       +0.011       +0.006       +0.009       +0.011       +0.006
Hold, SS (ns)            --           --           +0.022       --           +0.027       +0.022
Overflow (tracks)        65           --           --           30           --           --
Routing violations       0            0            0            0            0            0
Slew misses, SS          0 (100 ps)   0 (100 ps)   0 (75 ps)    --           0 (100 ps)   0 (75 ps)
Cells                    206,141      207,359      --           229,280      231,501      231,616
Cell area (um2)          23,549       23,646       23,648       25,816       25,988       25,997
Hold cells               6,478        --           --           15,713       17,934       17,934
======================== ============ ============ ============ ============ ============ ============

The larger netlist, mostly the replica restore's 1,920 flip-flops and
their terms, takes 2,300 um2 more cells and nearly three times the hold
buffers, which stay at 5.6% of the cell area. Setup at SS lost 20 ps in the
repaired base. The ECO raised drivers and buffered nets for its 75 ps
limit, and with the setup target of 0 that it had before ``e914d9d`` it
ended at +0.003 ns at SS (471 instances touched). With a target of 10 ps it
ends at +0.012 ns, which the table gives, with 486 instances touched (0.21%
of the base, limit 3%), 115 cells added, the largest move 3 rows (1.08 um),
and the clock tree, macros and pins unchanged. Its port step buffered no
port on this base. The sign-off timer read the same setup slack as the
flow on repair-05 and 10 ps more on eco2-03 (signoff-05 and signoff-06),
which is no promise for these layouts.

4 Project checks
================

All were run on repair-07 and on eco2-05 in the build folder of the runs.

============================ ================================ ================================
Check                        repair-07                        eco2-05
============================ ================================ ================================
Equivalence to the RTL       proved (``make equiv-place`` on  proved (``make equiv-eco``)
                             the placed netlist)
Scan shift, 40 chains        pass, 16,364 scan flip-flops     pass, 16,364 scan flip-flops
SLVT share                   13.3% of logic cells             13.3%
Hold buffers                 5.62% of cell area               5.62%
Clock pin slew               50.4 ps SS, 38.6 TT, 35.9 FF                      50.4 ps SS, 39.4 TT, 36.1 FF
Flip-flop clock skew, SS     32.8 ps over 16,337                      tree unchanged
Reset paths, worst           382.2 ps to ``copy0_valid[1]``                     391.8 ps to ``copy1_valid[0]``
============================ ================================ ================================

``make reset-paths`` reports the worst path from each reset to each pin
that it reaches without a clock edge, in both modes at every corner, and
fails on a pin with no path or a negative slack. On repair-05 with the
constraints before ``5258659`` it found no path at all in the functional
mode, and with the new constraints seven pins missed at SS by up to 57.8
ps, since that layout had been repaired without the paths in view.

5 Not run
=========

The sign-off command has not run on repair-07 or eco2-05: its figures for
static IR drop, DRC, LVS, antennas, the timing audits and the bench on the
netlists are not known for this RTL. The hand-off views of both revisions were built on them, and their check
passed (the Anole-REN Integration Notes, Section 11).
