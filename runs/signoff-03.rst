.. ===========================================================================
.. signoff-03.rst
.. Whole sign-off run on eco-03's layout
.. ===========================================================================

==========================================
signoff-03: Whole Sign-off Run on eco-03
==========================================

1 Run
=====

The sign-off command ran once over every check, in both modes and at SS, TT
and FF with extracted parasitics, on eco-03's layout (``eco.def`` and
``eco.gds`` of ``make eco`` on route-13) and the synthesized netlist of
``fbb29c4``, from a separate checkout of commit ``b95f4fd``::

   signoff run signoff/anole_ren.toml -j 3 --record

It took 247 minutes, of which the timing audits of the two modes took
about 90 minutes each, one after the other. It wrote 21 figures to
runs/signoff.csv. An earlier start on
eco-02's layout was stopped after 75 minutes, once eco-03 was ready; it had
passed every group that it had finished, and its slack and electrical
results equal those of route-09.rst.

2 Verdict
=========

The command's verdict was::

   SIGNOFF FAIL anole_ren (not signed off): 26 passed; failed: slack;
   open: electrical; not applicable: frozen, antenna, rebuilt, levels,
   faults, record

The table gives each group's result.

=========== ================================================================
Group       Result
=========== ================================================================
function    lock, design, bench (16 items), coverage and mutants pass
logic       size, structure, equiv, rtl and crossings pass; frozen and
            rebuilt not applicable
gatesim     24 of 24 pass
layout      placement, grid, macros, power, ir and routing pass; antenna
            not applicable
decks       DRC (3 of 3) and LVS (7 of 7) pass
timing      corners and parasitics pass; slack fails by 2 ps at SS;
            electrical is open under its pending row; sdc, clocks,
            constrained and exceptions pass
=========== ================================================================

3 Misses
========

Lines from the command's output::

   fail setup/func/SS: -0.001973 ns (at least 0), copy0_ready to
        u_rename.out_q[447]$_SDFFE_PP0P_/D; 3 of 29404 endpoints miss,
        by 0.004783 ns in all
   fail slew/func/SS: 110 pins over; worst hold140926/A 0.2321 ns
        (at most 0.1), rebuffer26987/A 0.2316 ns (at most 0.1)

* Setup misses at SS on three endpoints of the rename output register, by
  2 ps at most, all from ``copy0_ready``. The run was made without the setup
  row in signoff/pending, because the flow's own extraction of eco-03 met
  setup by 1 ps. The row is back with this run's figure.
* Signal slew misses at 110 pins at SS, 54 at TT and 47 at FF, against 96,
  54 and 46 on eco-02. The ECO's own extraction counted 132 slew or
  capacitance misses. All stand under the pending row.

4 Figures
=========

The table gives the worst slack of each mode and corner, in ns.

====== ======== ======== ======== ========
Mode   Corner   Setup    Hold     Source
====== ======== ======== ======== ========
func   SS       -0.0020  +0.0258  sta.tsv
func   TT       +0.1038  +0.0179  sta.tsv
func   FF       +0.1554  +0.0114  sta.tsv
shift  SS       +1.5173  +0.0258  sta.tsv
shift  TT       +1.6709  +0.0179  sta.tsv
shift  FF       +1.7551  +0.0114  sta.tsv
====== ======== ======== ======== ========

The drop analysis at the feed points of signoff/anole_ren.power.toml gave
1.39% (8.8 mV) on VDD and 1.83% (11.5 mV) on VSS, within the 2% limit.
The recorded figures include 107.1 mW of power, a mean clock latency of
0.435 ns, a port-register skew of 48.6 ps against the mean, which the
clocks check passes, 2.08 m of wire and 22,790 um2 of cells.

5 Own Checks and Not Run
========================

The project's own checks of ``make signoff`` ran on the same layout outside
the sign-off command, and each passed: scan shift through the 40 chains
(13,112 flops), the targets (SLVT 18.4%, hold buffers 3.82% of cell area,
utilization 61.7%) and the clock slew (64.9 ps worst at SS, 54.8 ps at TT).
The four-state reset check passes on the RTL of ``fbb29c4``.

The second stepping's ECO and its sign-off have not been run.
