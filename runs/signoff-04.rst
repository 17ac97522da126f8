.. ===========================================================================
.. signoff-04.rst
.. Whole sign-off run on repair-05
.. ===========================================================================

============================================
signoff-04: Whole Sign-off Run on repair-05
============================================

1 Run
=====

The sign-off command ran once over every check, in both modes and at SS, TT
and FF with extracted parasitics, on the repaired base of route-16
(``repair.def`` and ``repair.gds`` of ``make repair``) and the synthesized
netlist of synth-08, from the checkout of commit ``30de55e``::

   signoff run signoff/anole_ren.toml -j 3 --record

It started at 04:32. After 188 minutes the kernel's memory killer stopped
the command (its own process held 26.9 GB) when a partial run on the ECO's
layout was started beside it, so the run has no verdict and wrote nothing
to runs/signoff.csv. The functional mode's timing audit had ended by then,
and the shift mode's audit went on to its end without the command. A first start on repair-04
was stopped after 30 minutes, when the RTL check's elaboration was killed
for memory beside a second sign-off run and two layout runs. A partial run
on repair-04 (``--only electrical``) found one pin at 101.9 ps, which led to
the channel of route-16.

2 Verdict
=========

The run was stopped before its end, so it has no verdict. These groups had
ended, each with a pass::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 42 s
   PASS  design       14 of 14 items passed, 107 s
   PASS  structure    7 of 7 items passed, 110 s
   PASS  placement    4 of 4 items passed, 112 s
   PASS  crossings    6 of 6 items passed, 235 s
   PASS  equiv        6 of 6 items passed, 242 s
   PASS  grid         7 of 7 items passed, 310 s
   PASS  lvs          7 of 7 items passed, 1532 s
   PASS  bench        16 of 16 items passed, 1822 s
   PASS  rtl          6 of 6 items passed, 1832 s
   PASS  coverage     3 of 3 items passed, 1888 s
   PASS  macros       7 of 7 items passed, 2411 s
   PASS  power        4 of 4 items passed, 2569 s
   PASS  electrical   13 of 13 items passed, 2963 s
   PASS  parasitics   3 of 3 items passed, 2971 s
   PASS  slack        42 of 42 items passed, 2974 s
   PASS  corners      11 of 11 items passed, 2975 s
   PASS  gatesim      24 of 24 items passed, 3051 s
   PASS  ir           2 of 2 items passed, 3085 s
   PASS  drc          3 of 3 items passed, 5779 s
   PASS  mutants      2 of 2 items passed, 5809 s

frozen, antenna and rebuilt were not applicable. routing, sdc, clocks,
constrained, exceptions, goals, faults and levels never reported, and their
results on repair-05 are not known from this run. A partial run afterwards, ``--only bench,goals,routing,faults,levels -j 2``
(44 minutes after the stop), passed routing (6 of 6) and bench (16 of 16),
and met the throughput and both latency goals. Its goal group errored on
the die-area goal, because that figure comes from the size group, which
the run left out::

   PASS  bench        16 of 16 items passed, 559 s
   PASS  routing      6 of 6 items passed, 1019 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   ERROR goals        3 of 4 items passed, 0 s
         error die_area_um2: this run measured no figure die_area_um2
   N/A   faults       no [[fault]] is listed for this run

A third partial run, ``--only placement,grid,goals``, passed placement and
grid and met the die-area goal (``die_area_um2=88793``), with the three bench
goals errored for want of the bench. So each of the four goals was met in
one partial run, but no run judged all four together. The timing audits (sdc, clocks, constrained and exceptions) have not
been judged on repair-05.

3 Figures
=========

The table gives the worst slack of each mode and corner, in ns, taken from
the run's own timing tables (``timing/MODE/CORNER/sta.tsv``), with output
paths included.

====== ========= ========= ========= ========= ========= =========
Mode   Setup SS  Setup TT  Setup FF  Hold SS   Hold TT   Hold FF
====== ========= ========= ========= ========= ========= =========
func   +0.035    +0.156    +0.210    +0.027    +0.017    +0.011
shift  +1.485    +1.651    +1.743    +0.027    +0.017    +0.011
====== ========= ========= ========= ========= ========= =========

The worst signal transition is 85.7 ps at SS (``rebuffer20726/A``),
72.1 ps at TT and 70.5 ps at FF, against 100 ps. The drop analysis gave
1.35% (8.5 mV) on VDD and 1.84% (11.6 mV) on VSS. The bench gave 8.000
micro-ops per cycle, also when every group needs a copy, a dispatch latency
of 6 cycles with a copy and a squash latency of 4 cycles. The mutant check
passed with survivors 18 and 93, which ``make mutant-proofs`` proves equal
to the RTL (runs/bench-04.rst).

4 Second Stepping
=================

The second stepping's layout (eco2-03) was checked by two partial runs of
signoff/anole_ren_eco.toml beside this one: slack, electrical and frozen
(runs/eco2-03.rst), and size, equiv, structure, placement, grid, macros, power, ir, routing,
parasitics, corners, drc and lvs. The second of these was the run started
beside signoff-04 that left the machine short of memory. It passed all 13 of its groups, DRC (3 of 3) and LVS (7 of 7) among
them, in 94 minutes. The ECO
configuration's whole run with ``--record`` was not made.
