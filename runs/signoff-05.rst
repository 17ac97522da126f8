.. ===========================================================================
.. signoff-05.rst
.. Whole sign-off run on repair-05
.. ===========================================================================

============================================
signoff-05: Whole Sign-off Run on repair-05
============================================

1 Run
=====

The sign-off command ran once over every check, in both modes and at SS,
TT and FF with extracted parasitics, on the repaired base of route-16
(``repair.def`` and ``repair.gds`` of ``make repair``, repair-05) and the
synthesized netlist of synth-08, from the checkout of commit ``de6afe5``::

   signoff run signoff/anole_ren.toml -j 3 --record

It started at 10:03 and ended after 270 minutes. Whole runs of the ECO
configuration started beside it twice were stopped by a watchdog before
they could take the machine's memory from it: the first, eight minutes
in, a minute after its start, when free memory fell under 3 GB; the
second, at two hours with swap space added, after eight minutes, when free
memory fell to 19 MB. A partial ECO run of seven light groups
(runs/eco2-03.rst) ran beside its last timing audit for 12 minutes. None
of them stopped this run. The layout that it judged
was built again afterwards from an empty layout folder on the same commit
at ``LAYOUT_THREADS=4`` (``make final``, ``make repair`` and ``make eco``):
the final, repaired and ECO DEFs and netlists came out identical byte for
byte, and the GDS files identical apart from the dates in their headers.

2 Verdict
=========

The run ended with the verdict SIGNOFF PASS: 28 groups passed, and
frozen, antenna, rebuilt, levels, faults and record were not applicable
(the base freezes nothing, the kit has no antenna rules, no view is
rebuilt, no macro is a hardened block, no fault is listed, and the record
is written, not compared). The four goals (die area, throughput and both
latencies) were met in this one run. The timing audits of the two modes
ran one after the other, about two hours each, and ended last.

The group lines of the run, with the time at which each ended::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 43 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 104 s
   PASS  structure    7 of 7 items passed, 114 s
   PASS  grid         7 of 7 items passed, 185 s
   PASS  placement    4 of 4 items passed, 199 s
   PASS  crossings    6 of 6 items passed, 291 s
   PASS  lvs          7 of 7 items passed, 546 s
   PASS  equiv        6 of 6 items passed, 1297 s
   PASS  rtl          6 of 6 items passed, 1803 s
   PASS  coverage     3 of 3 items passed, 1926 s
   PASS  bench        16 of 16 items passed, 2116 s
   PASS  power        4 of 4 items passed, 2259 s
   PASS  macros       7 of 7 items passed, 2263 s
   PASS  electrical   13 of 13 items passed, 2888 s
   PASS  parasitics   3 of 3 items passed, 2891 s
   PASS  slack        42 of 42 items passed, 2895 s
   PASS  corners      11 of 11 items passed, 2898 s
   PASS  ir           2 of 2 items passed, 3285 s
   PASS  gatesim      24 of 24 items passed, 3731 s
   PASS  drc          3 of 3 items passed, 6564 s
   PASS  mutants      2 of 2 items passed, 6625 s
   PASS  routing      6 of 6 items passed, 11062 s
   PASS  exceptions   3 of 3 items passed, 16234 s
   PASS  clocks       16 of 16 items passed, 16234 s
   PASS  constrained  19 of 19 items passed, 16234 s
   PASS  sdc          23 of 23 items passed, 16235 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       29 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS anole_ren: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its notes say what each check left out: the crossing check did not search
the shift mode, which only shifts the chains; LVS traced the GDS's metal
and vias to the cells' pins, since the kit has no LVS deck, with the
SRAMs as black boxes; the DRC deck ran on 183 of the die's 912 windows and
left 260,773 markers in 18 rules that stock blocks break too unjudged;
paths that touch the SRAMs are estimates from their typical views; and the
drop analysis is static, with the macros' power as the configuration
states it. The mutant check's survivors 18 and 93 are proved equal to the
RTL by ``make mutant-proofs`` (runs/bench-04.rst).

3 Figures
=========

The table gives the worst slack of each mode and corner, in ns, from the
run's own timing tables (``timing/MODE/CORNER/sta.tsv``), with output
paths included.

====== ========= ========= ========= ========= ========= =========
Mode   Setup SS  Setup TT  Setup FF  Hold SS   Hold TT   Hold FF
====== ========= ========= ========= ========= ========= =========
func   +0.035    +0.156    +0.210    +0.027    +0.017    +0.011
shift  +1.485    +1.651    +1.743    +0.027    +0.017    +0.011
====== ========= ========= ========= ========= ========= =========

Hold is the same in both modes because the worst hold path of each mode's
own table is the same scan-chain hop: at FF, from
``u_decode_queue.skid_uop_q[64]`` to the scan input of
``skid_uop_q[57]`` (+0.0107 ns), then ``u_rename.skid_q[45]`` to
``skid_q[567]`` (+0.0113 ns), in both. The functional mode times the scan
inputs too, since it leaves the scan enable free. Shift setup is the test
clocks' 10 ns less the paths.

The worst signal transition is 85.7 ps at SS (``rebuffer20726/A``),
72.2 ps at TT and 70.5 ps at FF, against 100 ps, with no pin over; the
clock check's worst at TT is 30.0 ps against 60 ps. The port registers of
``core_clk`` lie within 21.2 ps of their mean clock arrival at SS (limit
53.6 ps). The drop analysis gave 1.35% (8.5 mV) on VDD and 1.84%
(11.6 mV) on VSS against 2%, and the power estimate at SS is 110 mW. The
bench gave 8.000 micro-ops per cycle, also when every group needs a copy,
a dispatch latency of 6 cycles with a copy and a squash latency of 4
cycles; the die area is 88,793 um2 against 88,800 um2.

4 Record
========

The run rewrote the base's rows of runs/signoff.csv.
