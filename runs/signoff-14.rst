.. ===========================================================================
.. signoff-14.rst
.. Sign-off runs on route-21
.. ===========================================================================

==========================================
signoff-14 to signoff-19: Runs on route-21
==========================================

1 What Ran
==========

The sign-off command ran on both revisions of route-21 (runs/route-21.rst):
the repaired base repair-09 and the second stepping's ECO eco2-07. Each run
started from its own clone of commit ``c37bac9``, whose build folder held
hard links to the synthesized netlist and to the DEF, GDS and netlist of the
layout pilot, whose files have the same MD5 sums as route-21's
(``d6bd13e2860f`` repair.def, ``d1118314fe0b`` repair.v,
``5aefe4a66b13`` eco.def, ``35ab8ca8f48c`` eco.v). The early runs read
route-21's own build folder.

========== ============== ===================================================
Run        Started, ended What
========== ============== ===================================================
signoff-14 03:56, 05:28   whole run of the base configuration, ``-j 3
                          --record``; ended by a full disk
signoff-15 04:20, 04:42   whole run of the ECO configuration, ``-j 3
                          --record``; stopped when memory ran out
signoff-15 05:04, 05:31   partial run of the ECO configuration, ``-j 2``, of
                          the groups that read the layout; ended by a full
                          disk
signoff-16 05:34, 07:08   partial run of the base configuration, ``-j 3``,
                          of the groups that signoff-14 did not pass
signoff-17 05:34, 07:08   partial run of the ECO configuration, ``-j 3``, of
                          the groups that signoff-15 did not pass
signoff-18 05:34, 05:43   early run on repair.def
signoff-19 05:43, 05:53   early run on eco.def
========== ============== ===================================================

No whole run ended, so neither revision has a verdict, and no run wrote
its figures to runs/signoff.csv.

2 Machine
=========

Two shortages of the machine ended runs. From 04:27 the ECO's whole run
elaborated the RTL for its RTL check, which reaches 22 GB, while the base
run's own process held about 20 GB and the layout runs of route-21 and of
a rebuild of the earlier RTL ran beside them: memory and 24 GB of swap
filled, and the ECO's run was stopped at 04:42. At 05:26 the root
file system filled: the build folders of route-20, route-21, the layout
pilot, a rebuild of the earlier RTL and the runs' own outputs had taken
its free 51 GB. signoff-14's routing check, signoff-15's activity bench and the
early runs of that time failed to write, and the runs ended. The folders of
route-20 and of the rebuild were deleted, and signoff-16 to signoff-19 ran
with 28 GB free.

3 Groups
========

Every group that ran on either revision passed, except those ended by the
full disk, which were run again in signoff-16 and signoff-17:

============ ================================ ================================
Group        Base, repair-09                  ECO, eco2-07
============ ================================ ================================
lock         pass (signoff-14)                pass (signoff-15)
design       14 of 14 (signoff-14)            --
size         2 of 2 (signoff-14)              2 of 2 (signoff-15)
placement    4 of 4 (signoff-14)              4 of 4 (signoff-15)
structure    7 of 7 (signoff-14)              7 of 7 (signoff-15)
grid         7 of 7 (signoff-14)              7 of 7 (signoff-15)
equiv        6 of 6 (signoff-14)              6 of 6 (signoff-15)
frozen       not applicable                   5 of 5 (signoff-15)
crossings    6 of 6 (signoff-14)              6 of 6 (signoff-15)
lvs          7 of 7 (signoff-14)              7 of 7 (signoff-15)
macros       7 of 7 (signoff-14)              7 of 7 (signoff-17)
rtl          6 of 6 (signoff-14)              --
bench        16 of 16 (signoff-14)            --
coverage     3 of 3 (signoff-14)              --
power        4 of 4 (signoff-14)              4 of 4 (signoff-17)
parasitics   3 of 3 (signoff-16)              3 of 3 (signoff-17)
slack        42 of 42 (signoff-16)            42 of 42 (signoff-17)
corners      11 of 11 (signoff-16)            11 of 11 (signoff-17)
electrical   13 of 13 (signoff-16)            13 of 13 (signoff-17)
ir           2 of 2 (signoff-16)              2 of 2 (signoff-17)
routing      6 of 6 (signoff-16)              not ended
gatesim      24 of 24 (signoff-16)            24 of 24 (signoff-17)
drc          not ended                        not ended
============ ================================ ================================

A dash marks a group that does not read the layout and was left out of the
ECO's partial runs: the ECO configuration reads the same RTL, bench and
design as the base. The mutants group was not run on this commit; it reads
the RTL and bench alone, which are those of signoff-09, where it passed.
The timing audit, and with it the exceptions, constrained, clocks and sdc
checks, did not run on these layouts: signoff-14 had not reached it.

"Not ended" marks a group that was still running when signoff-16 and
signoff-17 were stopped at 07:08, to close the session's working time;
those groups have no verdict.

The worst slack of each mode and corner, in ns, from the partial runs'
timing tables, at the base's 5 ps and the second stepping's 10 ps of hold
uncertainty:

============ ====== ======== ======== ======== ======== ======== ========
Run          Mode   Setup SS Setup TT Setup FF Hold SS  Hold TT  Hold FF
============ ====== ======== ======== ======== ======== ======== ========
signoff-16   func   +0.016   +0.139   +0.193   +0.027   +0.018   +0.011
signoff-16   shift  +1.325   +1.544   +1.666   +0.027   +0.018   +0.011
signoff-17   func   +0.016   +0.136   +0.192   +0.022   +0.013   +0.006
signoff-17   shift  +1.325   +1.544   +1.666   +0.022   +0.013   +0.006
============ ====== ======== ======== ======== ======== ======== ========

The worst setup path at SS runs from ``disp1_ready`` into an output
register of link 1, 1 ps above the flow's own +0.015 ns on the base and
4 ps above its +0.012 ns on the ECO. The worst signal transition is 80.4 ps
at SS on the base (100 ps limit) and 72.2 ps on the ECO (75 ps limit). The
static drop at SS is 1.58% (10.0 mV) on VDD and 1.74% (10.9 mV) on VSS on
both, against 2%. The excerpts runs/signoff-16-excerpt.txt and
runs/signoff-17-excerpt.txt were written by ``make signoff-excerpt`` from
the two output folders.

4 Early Runs
============

The sign-off command's early mode judges constraints and taps with ideal
clocks and no parasitics. Run from route-21's clone of ``c37bac9`` on the
routed DEF of each revision, it passed its exceptions, constrained and sdc
checks in 8 to 10 minutes, with the same figures as on route-20's layouts
(signoff-11 and signoff-12)::

   signoff run signoff/anole_ren.toml --early build/layout/repair.def --out build/signoff/early_repair
   signoff run signoff/anole_ren_eco.toml --early build/layout/eco.def --out build/signoff/early_eco

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 72 s
   PASS  exceptions   3 of 3 items passed, 509 s
   PASS  constrained  19 of 19 items passed, 511 s
   PASS  sdc          23 of 23 items passed, 512 s
   figures: timed_endpoints=74370 exceptions=21 excepted_endpoints=67392 max_delays_ns=16.143

signoff-19 gave the same verdicts and figures (584 to 587 s). Without
parasitics these runs do not judge port budgets against the routed layout,
derates, drivers or loads, and clocks is not judged at all.
