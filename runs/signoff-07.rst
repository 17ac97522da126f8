.. ===========================================================================
.. signoff-07.rst
.. make signoff on the release commit: the base part, the own checks and the
.. hand-off views, each from a clean checkout
.. ===========================================================================

================================================================
signoff-07: make signoff on Commit d24e332, Base and Own Checks
================================================================

1 What Ran
==========

``make signoff`` runs three parts in order: ``make signoff-base`` (the base
to GDS with its post-route repair, then the sign-off command on
signoff/anole_ren.toml), ``make signoff-eco`` (the base and the second
stepping's ECO, the ECO's netlist proof, then the command on
signoff/anole_ren_eco.toml) and ``make signoff-own`` (both layouts, then the
project's own checks on each). Each part builds what it needs from the
committed files. With no open item listed in signoff/pending or tb/pending,
as on this commit, the command's runs apply the release bars
(``--release``), which compare every figure with runs/signoff.csv.

The whole target takes longer than a working session on this machine: the
two sign-off runs take about four and a half and five hours one after the
other, and two cannot share its 47 GB (one run's own process held 27 GB
through this run). The parts were therefore started one by one, each from
its own clean clone of commit ``d24e332`` with an empty build folder, at
the default ``LAYOUT_THREADS=4`` and ``SIGNOFF_JOBS=3``. Times are UTC, on
25 and 26 December 2026:

=============== ================= =========================================
Part            Started, ended    Result
=============== ================= =========================================
signoff-base    23:10, 04:38      SIGNOFF PASS with the release bars
signoff-own     23:10, 23:55      every check passed (section 4)
signoff-eco     not run yet       --
=============== ================= =========================================

``make signoff-own`` ran beside the base part while the base was still
being built, under a watchdog that would have stopped it had free memory
fallen under 5 GB; it was not stopped. The hand-off views of both revisions
were built from the own part's clone once the base run's RTL check had
ended (section 5).

The ECO part has not run on this commit. Until it has, and passed, release
1.0 is not made and the design is not signed off as a release. The ECO's
configuration was signed off by signoff-06 on commit ``89e9c05``, on a
layout equal to the one built here (section 2).

2 The Layouts
=============

The base part built synthesis, the base flow to GDS and its post-route
repair in 27 minutes (23:10 to 23:37). The own part built the same and the
ECO. Both came out equal to the layouts of signoff-05 and signoff-06, built
on commits ``de6afe5`` and ``89e9c05``: the repaired base's DEF and netlist
and the ECO's DEF and netlist have the same MD5 sums as those of the build
folder that signoff-06 read::

   df2206a61db9...  repair.def   (both clones and signoff-06's folder)
   f733e5e006e6...  repair.v     (both clones and signoff-06's folder)
   b4c0a870ab67...  eco.def      (own part and signoff-06's folder)
   f6f0676dd0e0...  eco.v        (own part and signoff-06's folder)

The ECO's touch report equals eco2-03's (116 instances touched, largest
move two rows), and its before-and-after table shows the same slacks.

3 The Base Run
==============

The base part ran::

   signoff run signoff/anole_ren.toml -j 3 --release

It started at 23:37 and ended at 04:38, after 301 minutes, with the verdict
SIGNOFF PASS: 29 groups passed, and frozen, antenna, rebuilt, levels and
faults were not applicable (the base configuration freezes nothing, the kit
has no antenna rules, no view is rebuilt, no macro is a hardened block and
no fault is listed). With the release bars, the record group compared the
run's 31 figures with the base's rows of runs/signoff.csv, written by
signoff-05, and all 31 passed. The group lines::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 40 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 100 s
   PASS  structure    7 of 7 items passed, 103 s
   PASS  placement    4 of 4 items passed, 119 s
   PASS  grid         7 of 7 items passed, 151 s
   PASS  equiv        6 of 6 items passed, 374 s
   PASS  macros       7 of 7 items passed, 1274 s
   PASS  lvs          7 of 7 items passed, 1301 s
   PASS  crossings    6 of 6 items passed, 1398 s
   PASS  power        4 of 4 items passed, 1532 s
   PASS  coverage     3 of 3 items passed, 1845 s
   PASS  parasitics   3 of 3 items passed, 2085 s
   PASS  electrical   13 of 13 items passed, 2085 s
   PASS  slack        42 of 42 items passed, 2090 s
   PASS  corners      11 of 11 items passed, 2092 s
   PASS  bench        16 of 16 items passed, 2118 s
   PASS  ir           2 of 2 items passed, 2349 s
   PASS  rtl          6 of 6 items passed, 2946 s
   PASS  gatesim      24 of 24 items passed, 3512 s
   PASS  drc          3 of 3 items passed, 6091 s
   PASS  mutants      2 of 2 items passed, 6230 s
   PASS  exceptions   3 of 3 items passed, 17239 s
   PASS  clocks       16 of 16 items passed, 17239 s
   PASS  constrained  19 of 19 items passed, 17239 s
   PASS  sdc          23 of 23 items passed, 17242 s
   PASS  routing      6 of 6 items passed, 17943 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF PASS anole_ren: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its notes are those of signoff-05: the crossing check did not search the
shift mode and took ``other/rst_n`` as listed, with its reason, without
verifying it; LVS traced the GDS's metal and vias to the cells' pins, with
the SRAMs as black boxes; the DRC deck ran on 183 of the die's 912 windows
and left 260,773 markers in 18 rules that stock blocks break too unjudged;
paths that touch the SRAMs are estimates from their typical views; power
and drop are estimates where they rest on the SRAMs' views, and the drop
analysis is static; the equivalence check compared with the scan enable
and scan mode at 0; ``presetn`` and ``rst_n`` are timed by
``set_max_delay`` alone; the flow's SDC names the shift mode's file, which
the functional mode does not list; and the mutant check's survivors 18 and
93 are the ones that ``make mutant-proofs`` proves equal to the RTL
(runs/bench-04.rst).

The timing audits ran one after the other, the functional mode's from
00:12 to 02:16 (124 minutes) and the shift mode's from 02:17 to 04:24 (127 minutes);
the routing group's router strips waited for them, as in signoff-06.

The worst slack of each mode and corner, in ns, from the run's timing
tables (``timing/MODE/CORNER/sta.tsv``), at the base's 5 ps of hold
uncertainty:

====== ========= ========= ========= ========= ========= =========
Mode   Setup SS  Setup TT  Setup FF  Hold SS   Hold TT   Hold FF
====== ========= ========= ========= ========= ========= =========
func   +0.035    +0.156    +0.210    +0.027    +0.017    +0.011
shift  +1.485    +1.651    +1.743    +0.027    +0.017    +0.011
====== ========= ========= ========= ========= ========= =========

These, the worst signal transition (85.7 ps at ``rebuffer20726/A`` at SS,
72.1 ps at TT, 70.5 ps at FF, against 100 ps) and the drops (1.35%, 8.5 mV
on VDD and 1.84%, 11.6 mV on VSS, against 2%) equal signoff-05's. The release run compared each
figure with the base's rows of runs/signoff.csv, written by signoff-05, and
wrote nothing there. The excerpt runs/signoff-07-excerpt.txt, written by
``make signoff-excerpt EXCERPT_RUN=build/signoff/anole_ren
EXCERPT_NAME=signoff-07`` in the base part's clone, holds this run's worst
slacks, each timing report's worst path, the first transition pins and both
rails' drop summaries; it is the base's excerpt from a whole run, beside
the partial run signoff-05b's.

4 The Own Checks
================

``make signoff-own`` ended with exit 0 after 45 minutes:

- placement and scan targets of the base flow: passed; 40 chains of 43 to
  369 flops, 39 on ``clk`` and 1 on ``pclk``
- scan shift through all 40 chains, 14,408 scan flops, on the repaired
  base's netlist and on the ECO's: both passed
- targets: SLVT 15.1% (at most 25%), hold buffers 5.02% of cell area
  (under 10%), utilization 62.5% (70%), on both layouts: passed
- clock-tree pin slew against 75 ps, every one of 17,328 pins, both modes:
  worst 64.0 ps at SS, 47.1 ps at TT and 39.2 ps at FF on both layouts,
  none over: passed
- clock skew report of the repaired base: 38.9 ps among the flip-flops at
  SS, as repair-05
- four-state reset check: passed on 127 samples

5 Hand-off Views
================

In the own part's clone, ``make views VIEWS_REVISION=base``, then ``eco``,
then ``make views-probe`` for each, ran from 00:26 to 00:30 under a
watchdog at 3 GB of free memory, which did not stop them. Both views
checks passed (pins of the LEF abstract and of all six timing models
against the DEF, the outline, every view present, and the corner order of
the clock-to-output medians: base 968.9, 692.6 and 536.7 ps at SS, TT and
FF in the functional mode), and both probes saw the check fail on slow
models under the fast names, as they must.

6 Still to Run
==============

``make signoff-eco`` from a clean clone of ``d24e332``. If it passes,
release 1.0 is commit ``d24e332``.
