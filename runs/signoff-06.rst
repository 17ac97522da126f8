.. ===========================================================================
.. signoff-06.rst
.. Whole sign-off run of the ECO configuration on eco2-03
.. ===========================================================================

=========================================================
signoff-06: Whole Sign-off Run of the ECO on eco2-03
=========================================================

1 Run
=====

The sign-off command ran once over every check of the second stepping's
configuration, in both modes and at SS, TT and FF with extracted
parasitics, on the ECO layout of eco2-03 (``eco.def`` and ``eco.gds`` of
``make eco``) against the repaired base of repair-05, from the checkout of
commit ``89e9c05``::

   signoff run signoff/anole_ren_eco.toml -j 3 --record --out build/signoff/anole_ren_eco

The layout had been built again from an empty build folder on the same
commit at ``LAYOUT_THREADS=4`` (``make synth``, ``make final``, ``make
repair``, ``make eco`` and ``make equiv-eco``, 44 minutes). The ECO's
touch report came out as eco2-03's (30 added, 42 resized, 5 moved and 43
rewired, 116 instances touched, largest move two rows), and ``make
equiv-eco`` proved its netlist equivalent to the RTL (exit 0).

The run started at 16:52 and ended at 22:00, after 306 minutes. No other
sign-off run shared the machine while its RTL check ran; only the ECO's
pictures (``make eco-pictures``, one layout session) were drawn then.
Once that check had ended, the hand-off views of both revisions (``make
views``, one timing model a session) and a partial run of the base
configuration for its report excerpts (signoff-05b, section 5) ran beside
it. Each of these ran under a watchdog that would have stopped it first
had free memory fallen under 3 to 5 GB; none was stopped. Free memory
fell to 1.3 GB at ten minutes, while the RTL check's elaboration grew, and
swap space added on the machine by hand held the rest; the grid group,
which ended then, took 1,672 s against 185 s in signoff-05.

2 Verdict
=========

The run ended with the verdict SIGNOFF PASS: 29 groups passed, and
antenna, rebuilt, levels, faults and record were not applicable (the kit
has no antenna rules, no view is rebuilt, no macro is a hardened block, no
fault is listed, and the record is written, not compared). The frozen
group found the clock tree, ports, pins, outline and logic unchanged
against the base's DEF, and the four goals (die area, throughput and both
latencies) were met in this one run. The second stepping is signed off.

The timing audits of the two modes ran one after the other, 112 minutes
for the functional mode and about as long for the shift mode. The routing
group's router sessions, which run on three threads, waited for them: the
first strip of its first tile ran when the functional audit ended (19:52),
and the other strips of its two tiles, about a minute or two each, after
the shift audit (21:45 to 22:00).

The group lines of the run, with the time at which each ended::

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 67 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 129 s
   PASS  placement    4 of 4 items passed, 173 s
   PASS  structure    7 of 7 items passed, 180 s
   PASS  equiv        6 of 6 items passed, 479 s
   PASS  crossings    6 of 6 items passed, 538 s
   PASS  frozen       5 of 5 items passed, 703 s
   PASS  grid         7 of 7 items passed, 1672 s
   PASS  lvs          7 of 7 items passed, 1884 s
   PASS  rtl          6 of 6 items passed, 2411 s
   PASS  bench        16 of 16 items passed, 2412 s
   PASS  power        4 of 4 items passed, 3456 s
   PASS  macros       7 of 7 items passed, 3457 s
   PASS  electrical   13 of 13 items passed, 4074 s
   PASS  parasitics   3 of 3 items passed, 4082 s
   PASS  slack        42 of 42 items passed, 4086 s
   PASS  corners      11 of 11 items passed, 4090 s
   PASS  coverage     3 of 3 items passed, 4211 s
   PASS  ir           2 of 2 items passed, 4380 s
   PASS  gatesim      24 of 24 items passed, 4574 s
   PASS  drc          3 of 3 items passed, 7186 s
   PASS  mutants      2 of 2 items passed, 7286 s
   PASS  exceptions   3 of 3 items passed, 17565 s
   PASS  clocks       16 of 16 items passed, 17565 s
   PASS  constrained  19 of 19 items passed, 17566 s
   PASS  sdc          23 of 23 items passed, 17568 s
   PASS  routing      6 of 6 items passed, 18327 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       29 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS anole_ren_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its notes say what each check left out, as in signoff-05: the crossing
check did not search the shift mode; LVS traced the GDS's metal and vias to
the cells' pins, with the SRAMs as black boxes; the DRC deck ran on 183 of
the die's 912 windows and left 260,879 markers in 18 rules that stock
blocks break too unjudged; paths that touch the SRAMs are estimates from
their typical views; the drop analysis is static; and the equivalence
check compared with the scan enable and scan mode at 0. The mutant check's
survivors 18 and 93 are the base's, proved equal to the RTL by ``make
mutant-proofs`` (runs/bench-04.rst).

3 Figures
=========

The table gives the worst slack of each mode and corner, in ns, from the
run's own timing tables (``timing/MODE/CORNER/sta.tsv``), with the second
stepping's 10 ps of hold uncertainty and output paths included.

====== ========= ========= ========= ========= ========= =========
Mode   Setup SS  Setup TT  Setup FF  Hold SS   Hold TT   Hold FF
====== ========= ========= ========= ========= ========= =========
func   +0.033    +0.156    +0.210    +0.022    +0.012    +0.006
shift  +1.485    +1.651    +1.743    +0.022    +0.012    +0.006
====== ========= ========= ========= ========= ========= =========

These equal the first partial run's on eco2-03 (runs/eco2-03.rst). The
worst setup path at SS runs from the input ``disp1_ready`` into
``u_back.g_link[1].u_disp_link.out_uop_q[89]`` (+0.0331 ns); the worst
hold path at FF is a scan hop of the decode queue's ``skid_uop_q``
(+0.0057 ns). The worst signal transition is 73.9 ps at SS
(``_170527_/CI``) against the second stepping's 75 ps, with no pin over.
The drop analysis gave 1.35% (8.5 mV) on VDD and 1.84% (11.6 mV) on VSS
against 2%, and the power estimate is 110 mW, as the base's.

4 Record
========

The run wrote the ECO's 29 rows (``anole_ren_eco``) of runs/signoff.csv,
beside the base's from signoff-05.

The excerpt runs/signoff-06-excerpt.txt, written by ``make
signoff-excerpt`` from the run's output folder, holds the worst slack of
each mode and corner, the start, end and slack of each timing report's
worst path, the first pin of each transition report and both rails' drop
summaries.

The pictures runs/eco2-03-units.png and runs/eco2-03-wires.png, drawn by
``make eco-pictures`` from the ECO's database, show its cells by unit with
the 116 touched instances ringed by kind (added black, resized white,
moved magenta, rewired yellow) and its wires. Most touched cells lie in the
middle band between the north macros and the notch, where the replica
array, the copy scheduler and the rename unit meet; a few lie in the count
slices, the links and the map.

5 Base Report Excerpts
======================

The base's whole run signoff-05 left no output folder on this machine. For
its excerpts, a partial run of the base configuration on repair-05, built
again from commit ``89e9c05`` as above, was made beside this run, from
commit ``9f1b8de``, which differs from ``de6afe5`` only in records,
documents, the Makefile's job count and the hand-off, picture and excerpt
scripts::

   signoff run signoff/anole_ren.toml --only slack,ir -j 1 --out build/signoff/base_excerpt

It passed both groups in 96 minutes (signoff-05b)::

   PASS  slack        42 of 42 items passed, 5416 s
   PASS  ir           2 of 2 items passed, 5760 s
   figures: period_ns=1.0714 setup_slack_ns=0.035446 hold_slack_ns=0.010748
   SIGNOFF PARTIAL anole_ren (not signed off): 2 passed

Its worst slacks, the worst transition (85.7 ps at ``rebuffer20726/A`` at
SS) and the drops (1.35% and 1.84%) equal signoff-05's. The excerpt
runs/signoff-05b-excerpt.txt, written by ``make signoff-excerpt
EXCERPT_RUN=build/signoff/base_excerpt EXCERPT_NAME=signoff-05b``, holds
the same sections as this run's. Its figures are not in runs/signoff.csv,
since a partial run records nothing.
