.. ===========================================================================
.. eco2-03.rst
.. Second stepping ECO on the base with the north channel
.. ===========================================================================

==================================================
eco2-03: Second Stepping on the Channelled Base
==================================================

1 Start
=======

The second stepping's margins are 10 ps of hold uncertainty and a 75 ps
transition limit on signal and clock nets (``eco/anole_ren_eco.sdc``). The
ECO script ran first on repair-04 and then, once the floorplan had its
channel through the north count pair, on repair-05 (runs/route-16.rst).
Each run is the whole ``make eco`` at four threads. The first report reads
each base with the ECO's constraints, one mode a session:

========== ========== ========== ========== ============ ============ ============
Base       Setup SS   Hold SS    Hold FF    > 75 ps SS   > 75 ps TT   > 75 ps FF
========== ========== ========== ========== ============ ============ ============
repair-04  +0.007     +0.020     +0.006     88           25           17
repair-05  +0.035     +0.022     +0.006     18           1            0
========== ========== ========== ========== ============ ============ ============

Slack is in ns, in the functional mode. Hold holds at 10 ps of uncertainty
on both bases, so slew is the whole task.

2 Runs on repair-04
===================

Three runs failed on the floorplan without the channel. The figures are the
ECO's own, at SS.

=================================================== ========= ======= ==================
Run                                                 Setup     > 75 ps Outcome
=================================================== ========= ======= ==================
Script with the notch-corner box and slow nets on   --        --      179 router violations,
M5 to M7                                                              M6 shorts at x = 60
                                                                      to 69 um; extraction
                                                                      refused
Second box over the pair's west edge (55 137 66     +0.003    70      clean, 167 touched
234 um)
Drivers upsized, no buffering                       --        --      slow nets on M5 to
                                                                      M7 met more nets than
                                                                      tracks over the pair;
                                                                      extraction refused
=================================================== ========= ======= ==================

Of the 70 pins that the second run left, 65 are inputs just east or west of
the north count pair, on nets of 80 to 190 um whose pins lie 40 to 60 um
apart. These are the nets that repair-04 describes, and their wires cannot
be shortened while M6 over the pair is full. That led to the channel of
route-16 rather than to more ECO settings.

3 Runs on repair-05
===================

========================================= ========= ======= ======== ===========
Run                                       Setup SS  > 75 ps Touched  Largest move
========================================= ========= ======= ======== ===========
Notch-corner box, one round               +0.023    3       93       2 rows
Notch-corner box, two rounds              +0.023    3       93       2 rows
No box, one round                         +0.023    1       112      2 rows
No box, two rounds (committed)            +0.023    0       116      2 rows
========================================= ========= ======= ======== ===========

With the box the last pins (``rebuffer70443/A``, ``rebuffer15182/A`` and
``rebuffer36105/A``, 75.6 to 79.5 ps) sit on nets with a pin in it, which
the ECO leaves as they are, so a second round mends nothing. Without the box
the ECO routes clean, and one pin (``_208464_/C2``, 76.7 ps) is left after a
repair that aimed at 71 ps on estimated wires. The second round works on
the first round's extraction and mends it. The committed settings are no
box and two rounds.

4 Result
========

``make eco`` with the committed settings gave these figures, one mode a
session, with the ECO's margins:

====== ======= ========= ========= ========= ========= ========== ==========
Mode   Corner  Setup     Hold      > 75 ps   Cap       Setup ends Hold ends
====== ======= ========= ========= ========= ========= ========== ==========
func   SS      +0.023    +0.022    0         0         0          0
func   TT      +0.156    +0.012    0         0         0          0
func   FF      +0.214    +0.006    0         0         0          0
shift  SS      +1.467    +0.022    0         0         0          0
shift  TT      +1.638    +0.012    0         0         0          0
shift  FF      +1.733    +0.006    0         0         0          0
====== ======= ========= ========= ========= ========= ========== ==========

The ECO touched 116 of the base's 207,373 instances (0.06%): 30 added, 42
resized, 5 moved and 43 rewired, with the largest move two rows
(``rebuffer131573``, 0.648 um). The clock tree (15,888 cells), macros and
pins are unchanged, and the detailed router ended with no violation.
``make equiv-eco`` proved the ECO netlist equivalent to the RTL (exit 0).
The flop clock pins stay at 64.0 ps at SS by ``make clock-slew`` on the base,
since the ECO keeps the tree.

5 Sign-off
==========

``signoff run signoff/anole_ren_eco.toml --only slack,electrical,frozen
-j 1`` on eco2-03's layout took 50 minutes, beside the base's whole run. It
passed all three groups::

   PASS  frozen       5 of 5 items passed, 266 s
   PASS  electrical   13 of 13 items passed, 2982 s
   PASS  slack        42 of 42 items passed, 2983 s
   figures: period_ns=1.0714 setup_slack_ns=0.033106 hold_slack_ns=0.005748
   SIGNOFF PARTIAL anole_ren_eco (not signed off): 3 passed

The table gives the command's worst slack of each mode and corner, in ns,
with 10 ps of hold uncertainty, and its worst signal transition against
the 75 ps limit.

====== ========= ========= ========= ========= ========= ========= ==========
Mode   Setup SS  Setup TT  Setup FF  Hold SS   Hold TT   Hold FF   Worst slew
====== ========= ========= ========= ========= ========= ========= ==========
func   +0.033    +0.156    +0.210    +0.022    +0.012    +0.006    73.9 ps SS
shift  +1.485    +1.651    +1.743    +0.022    +0.012    +0.006    73.9 ps SS
====== ========= ========= ========= ========= ========= ========= ==========

The worst hold path is the same register path in both modes' own reports
(a count slice's scan input at SS, ``skid_uop_q`` of the decode queue at TT
and FF). The worst transition is 73.9 ps at ``_170527_/CI`` at SS, 63.9 ps
at TT and 64.1 ps at FF, with no pin over. The ``[frozen]`` check found
no change in the clock tree, ports, pins, outline or logic against the
base's DEF.

A second partial run, ``--only size,equiv,structure,placement,grid,macros,
power,ir,routing,parasitics,corners,drc,lvs -j 2``, passed all 13 groups in
94 minutes::

   PASS  lvs          7 of 7 items passed, 355 s
   PASS  ir           2 of 2 items passed, 2514 s
   PASS  routing      6 of 6 items passed, 3192 s
   PASS  drc          3 of 3 items passed, 5646 s
   SIGNOFF PARTIAL anole_ren_eco (not signed off): 13 passed

Its drop analysis gave 1.35% (8.5 mV) on VDD and 1.84% (11.6 mV) on VSS,
as the base's.

A third partial run, ``--only lock,size,design,crossings,gatesim,bench,
coverage,goals -j 2``, made from commit ``c44a39e`` while the base's whole
run signoff-05 was in its last timing audit, passed seven groups in 12
minutes, the gate-level simulation of the ECO's netlist among them::

   PASS  crossings    6 of 6 items passed, 467 s
   PASS  coverage     3 of 3 items passed, 582 s
   PASS  bench        16 of 16 items passed, 586 s
   PASS  gatesim      24 of 24 items passed, 734 s
   ERROR goals        3 of 4 items passed, 0 s
         error die_area_um2: this run measured no figure die_area_um2

The goal group met the throughput and both latency goals and errored on
the die area, which comes from the placement group that the run left out;
the ECO keeps the base's outline (88,793 um2).

6 Not Done
==========

The whole sign-off run of the ECO configuration with ``--record`` has not
ended. A whole run takes about five hours on this machine, most of it in
the timing audits of the two modes, which run one after the other (about
two hours each on the base in signoff-05), and two runs cannot share the
machine's memory: a second partial run of the layout groups, started
beside signoff-04, left the machine short of memory and the kernel stopped
signoff-04 (runs/signoff-04.rst). The ECO is therefore not signed off.
Its timing audit (sdc, clocks, constrained, exceptions), the RTL checks,
the mutants and the die-area goal have not been judged under this
configuration.
