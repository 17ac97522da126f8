.. ===========================================================================
.. signoff-08.rst
.. make signoff-eco on the release commit from a clean checkout
.. ===========================================================================

=====================================================
signoff-08: make signoff-eco on Commit d24e332
=====================================================

1 What Ran
==========

``make signoff-eco`` builds the base to GDS with its post-route repair, the
second stepping's ECO and the ECO's netlist proof, and then runs the
sign-off command on signoff/anole_ren_eco.toml. It ran from a clean clone
of commit ``d24e332`` with an empty build folder, at the default
``LAYOUT_THREADS=4`` and ``SIGNOFF_JOBS=3``, on 26 December 2026. With no
open item listed on that commit the command ran with the release bars::

   signoff run signoff/anole_ren_eco.toml -j 3 --release --out build/signoff/anole_ren_eco

This completes ``make signoff`` on ``d24e332`` part by part, beside the base
part and the own checks of signoff-07 (runs/signoff-07.rst).

============================ ================= ===============================
Step                         Started, ended    Result
============================ ================= ===============================
Base, repair, ECO, proof     11:23, 12:03      the proof passed
Sign-off run                 12:03, 17:55      SIGNOFF PASS, release bars
============================ ================= ===============================

2 The Layouts
=============

The repaired base's DEF and netlist and the ECO's DEF and netlist have the
same MD5 sums as those that signoff-06 and signoff-07 read (``df2206a61db9``,
``f733e5e006e6``, ``b4c0a870ab67`` and ``f6f0676dd0e0`` for repair.def,
repair.v, eco.def and eco.v).

3 The Run
=========

The run ended after 352 minutes with SIGNOFF PASS: 30 groups passed, and
antenna, rebuilt, levels and faults were not applicable. The record group
compared the run's 31 figures with the ECO's rows of runs/signoff.csv,
written by signoff-06, and all 31 passed. The group lines::

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 49 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 98 s
   PASS  structure    7 of 7 items passed, 151 s
   PASS  placement    4 of 4 items passed, 153 s
   PASS  grid         7 of 7 items passed, 204 s
   PASS  frozen       5 of 5 items passed, 493 s
   PASS  equiv        6 of 6 items passed, 1377 s
   PASS  crossings    6 of 6 items passed, 1392 s
   PASS  lvs          7 of 7 items passed, 1946 s
   PASS  macros       7 of 7 items passed, 2088 s
   PASS  bench        16 of 16 items passed, 2348 s
   PASS  rtl          6 of 6 items passed, 2581 s
   PASS  coverage     3 of 3 items passed, 3607 s
   PASS  electrical   13 of 13 items passed, 3896 s
   PASS  parasitics   3 of 3 items passed, 3900 s
   PASS  slack        42 of 42 items passed, 3908 s
   PASS  corners      11 of 11 items passed, 3911 s
   PASS  power        4 of 4 items passed, 4346 s
   PASS  gatesim      24 of 24 items passed, 4607 s
   PASS  ir           2 of 2 items passed, 4786 s
   PASS  routing      6 of 6 items passed, 5438 s
   PASS  drc          3 of 3 items passed, 8136 s
   PASS  mutants      2 of 2 items passed, 8254 s
   PASS  exceptions   3 of 3 items passed, 21119 s
   PASS  clocks       16 of 16 items passed, 21120 s
   PASS  constrained  19 of 19 items passed, 21120 s
   PASS  sdc          23 of 23 items passed, 21121 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF PASS anole_ren_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its notes are those of signoff-06. The timing audits ran one after the
other, the functional mode's from 13:08 to 15:38 and the shift mode's from
15:38 to the run's end at 17:55, longer than in signoff-07 because layout runs of the
next RTL shared the machine. The root file system ran full for about ten
minutes from about 15:45, while the shift mode's audit was writing its
table; the table ends with its closing line and holds 78,147 lines, against
77,416 in the functional mode's, and the audit's log ends normally.

The worst slack of each mode and corner, in ns, from the run's timing
tables, at the second stepping's 10 ps of hold uncertainty, and the worst
signal transition (73.9 ps at SS against 75 ps) and drops (1.35% on VDD,
1.84% on VSS) equal signoff-06's:

====== ========= ========= ========= ========= ========= =========
Mode   Setup SS  Setup TT  Setup FF  Hold SS   Hold TT   Hold FF
====== ========= ========= ========= ========= ========= =========
func   +0.033    +0.156    +0.210    +0.022    +0.012    +0.006
shift  +1.485    +1.651    +1.743    +0.022    +0.012    +0.006
====== ========= ========= ========= ========= ========= =========

The excerpt runs/signoff-08-excerpt.txt was written by ``make
signoff-excerpt EXCERPT_RUN=build/signoff/anole_ren_eco
EXCERPT_NAME=signoff-08`` in the run's clone.

4 Outcome
=========

With signoff-07's base part and own checks, ``make signoff`` has passed on
commit ``d24e332`` with the release bars, part by part from clean
checkouts, and release 1.0 is that commit. Its RTL is that of ``61fe363``,
which has the faults that the third RTL freeze repairs (the Anole-REN
Specification, Section 12).
