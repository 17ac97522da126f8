.. ===========================================================================
.. signoff-09.rst
.. Sign-off runs on route-20, stopped in the timing audit
.. ===========================================================================

=====================================================
signoff-09 and signoff-10: Runs on the Third Freeze
=====================================================

1 What Ran
==========

The sign-off command ran on both revisions of the RTL frozen at ``2ea5944``
(the Anole-REN Specification, Section 12): signoff-09 on the repaired base
(repair-08) and signoff-10 on the second stepping's ECO (eco2-06). runs/
signoff.csv holds the earlier RTL's figures, so both ran without the release
bars and with ``--record``, which writes the run's figures at its end::

   signoff run signoff/anole_ren.toml -j 3 --record
   signoff run signoff/anole_ren_eco.toml -j 3 --record --out build/signoff/anole_ren_eco

Each ran from its own clone of commit ``089119e``. Neither rebuilt the
layouts: each clone's build folder held hard links to the synthesized
netlist and to the DEF, GDS and netlist of repair-08 and eco2-06 from
route-20's build folder (commit ``5ccebaf``, at ``LAYOUT_THREADS=4``). The
commits between ``5ccebaf`` and ``089119e`` change records and documents
only, so ``make signoff-base`` and ``make signoff-eco`` would have built the
same files. The MD5 sums of the files read were::

   d081330cca64...  repair.def
   fd1e22896df2...  repair.v
   3ed01bd4cbb3...  eco.def
   247d6ba405d7...  eco.v

Both runs were stopped by hand inside the timing audit of the functional
mode, so neither gave a verdict and neither wrote figures (section 4).
Times are UTC, on 26 December 2026:

============ ================= ============================================
Run          Started, stopped  State when stopped
============ ================= ============================================
signoff-09   18:47, 23:45      functional audit from 20:34, 610 of 1,472
                               ports of its second pass written
signoff-10   18:50, 19:00      stopped for memory (below)
signoff-10   19:19, 23:22      functional audit from 20:57, in its second
                               pass
============ ================= ============================================

The first start of signoff-10 ran beside signoff-09's RTL check. The two RTL
elaborations (21 GB and 9 GB, still growing) used up the 47 GB of memory
and 25 GB of swap within ten minutes, so it was stopped and started again
once signoff-09's elaboration had ended. The two runs then shared the
machine with up to 45 GB of swap in use (64 GB from 20:05), with little
paging once both had passed their RTL checks.

2 Checks That Ran
=================

Every group that does not wait for the timing audit passed in both runs.
The table gives each group's line as the runs printed it.

============ ======================= =======================
Group        signoff-09 (base)       signoff-10 (ECO)
============ ======================= =======================
lock         2 of 2, 0 s             1 of 1, 0 s
size         2 of 2, 51 s            2 of 2, 64 s
design       14 of 14, 73 s          14 of 14, 62 s
structure    7 of 7, 128 s           7 of 7, 189 s
frozen       N/A, freezes nothing    5 of 5, 1113 s
equiv        6 of 6, 691 s           6 of 6, 1391 s
crossings    6 of 6, 727 s           6 of 6, 1456 s
placement    4 of 4, 1660 s          4 of 4, 363 s
rtl          6 of 6, 2037 s          6 of 6, 2612 s
coverage     3 of 3, 3927 s          3 of 3, 2649 s
bench        16 of 16, 3957 s        16 of 16, 3290 s
grid         7 of 7, 4086 s          7 of 7, 598 s
lvs          7 of 7, 4390 s          7 of 7, 2143 s
electrical   13 of 13, 6299 s        13 of 13, 5568 s
parasitics   3 of 3, 6304 s          3 of 3, 5576 s
slack        42 of 42, 6315 s        42 of 42, 5581 s
corners      11 of 11, 6319 s        11 of 11, 5586 s
macros       7 of 7, 6433 s          7 of 7, 3268 s
power        4 of 4, 6637 s          4 of 4, 3725 s
gatesim      24 of 24, 7007 s        24 of 24, 5992 s
ir           2 of 2, 7324 s          2 of 2, 5464 s
routing      6 of 6, 8802 s          6 of 6, 7105 s
drc          3 of 3, 10558 s         3 of 3, 9682 s
mutants      2 of 2, 10948 s         2 of 2, 10063 s
============ ======================= =======================

antenna and rebuilt were not applicable in both. The groups exceptions,
clocks, constrained and sdc, which read the audit's table, had not reported
when the runs were stopped, and goals, record, levels and faults come at a
run's end. Among the runs' notes, the equivalence and RTL checks compared
with ``scan_en`` and ``scan_mode`` at 0, paths that touch the SRAMs are
estimates from their typical views, and the DRC deck ran on 183 of the
die's 912 windows. The mutant check listed survivors 1, 18, 23, 26 and 94, since the clones held
the testbench from before the register walk of bench-06.

The worst slack of each mode and corner, in ns, from the runs' timing
tables, at the base's 5 ps and the second stepping's 10 ps of hold
uncertainty:

============ ====== ======== ======== ======== ======== ======== ========
Run          Mode   Setup SS Setup TT Setup FF Hold SS  Hold TT  Hold FF
============ ====== ======== ======== ======== ======== ======== ========
signoff-09   func   +0.008   +0.128   +0.187   +0.028   +0.017   +0.011
signoff-09   shift  +1.322   +1.542   +1.664   +0.028   +0.017   +0.011
signoff-10   func   +0.008   +0.129   +0.187   +0.023   +0.012   +0.006
signoff-10   shift  +1.322   +1.542   +1.664   +0.023   +0.012   +0.006
============ ====== ======== ======== ======== ======== ======== ========

The worst setup path at SS runs from ``disp0_ready`` into an output
register of link 0, 1 ps under the flow's own +0.009 ns. The worst signal
transition is 83.7 ps at SS on the base (100 ps limit) and 72.9 ps on the
ECO (75 ps limit). The static drop at SS is 1.44% (9.1 mV) on VDD and 1.86%
(11.7 mV) on VSS on both, against 2%. The excerpts runs/signoff-09-excerpt.txt
and runs/signoff-10-excerpt.txt were written by ``make signoff-excerpt`` from
the two output folders.

3 The Timing Audit
==================

On the earlier RTL's layouts the audit of one mode took 124 to 150 minutes
(signoff-07, signoff-08). Here the functional mode's audit of signoff-09 had
run 191 minutes when it was stopped. Its first pass ended after about 100
minutes, and its second pass over the ports, which runs with the
constraints' exceptions applied, wrote 5.4 to 7.3 port rows a minute, at the
same rate with signoff-10 running beside it and alone. With 1,472 such rows
the functional audit takes at least five hours, and the shift mode's audit
follows it, so a whole run takes at least ten hours, longer than the
machine's eight-hour session.

The cost per port was measured in OpenSTA on signoff-09's database and SS
parasitics, with path searches of every path from one input port (four
inputs) under three forms of the functional constraints:

=================================================== ==================
Constraints                                         Seconds per search
=================================================== ==================
Functional constraints as committed                 3.9 to 6.7
Without ``sta_preset_clear_arcs_enabled``           2.6 to 4.0
Without the exceptions                              2.2 to 3.2
=================================================== ==================

Both the clear-pin arcs, which the third freeze enables so that the reset
bounds of the Anole-REN Interface, Section 8, are timed, and the exceptions
add to the cost of each search. Neither can be dropped without leaving
paths untimed.

4 Early Runs on the Routed Layouts
==================================

The sign-off command's early mode judges constraints and taps with ideal
clocks and no parasitics. Run on commit ``a031642`` on the routed DEF of
each revision in route-20's build folder, it passed its exceptions,
constrained and sdc checks in about seven minutes each (signoff-11 on
repair.def, signoff-12 on eco.def)::

   signoff run signoff/anole_ren.toml --early ROUTE20/layout/repair.def
   signoff run signoff/anole_ren_eco.toml --early ROUTE20/layout/eco.def

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 59 s
   PASS  exceptions   3 of 3 items passed, 402 s
   PASS  constrained  19 of 19 items passed, 403 s
   PASS  sdc          23 of 23 items passed, 404 s
   figures: timed_endpoints=74370 exceptions=21 excepted_endpoints=67392 max_delays_ns=16.143

The ECO's run gave the same lines and figures. Without parasitics these
checks do not see the routed delays, and the clocks check does not run in
this mode.

5 Outcome
=========

Neither revision of the third freeze has a sign-off verdict, and no figure
of these layouts is in runs/signoff.csv. The exceptions, clocks,
constrained and sdc checks stand open in signoff/pending under a ``tool:``
reason. The early runs above and the project's own checks stand in for
them, as the README lists.
