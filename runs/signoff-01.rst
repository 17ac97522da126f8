.. ===========================================================================
.. signoff-01.rst
.. First whole sign-off run, on the ECO's layout
.. ===========================================================================

==============================================
signoff-01: Whole Sign-off of the ECO's Layout
==============================================

1 Run
=====

The sign-off command ran once over every check, in both modes and at SS, TT
and FF with extracted parasitics, on the layout of eco-01 (``eco.def`` and
``eco.gds``) and the synthesized netlist of ``b0f8558``, from a clean
checkout of commit ``17bbd35``::

   signoff run signoff/anole_ren.toml -j 3 --record

It took 179 minutes, most of it in the timing audits of the two modes,
which ran one after the other for about an hour each. A first start at
``-j 4`` was stopped after 8 minutes, when the RTL check's elaboration was
killed for memory beside other jobs; it recorded nothing. The run wrote its
figures to runs/signoff.csv.

2 Verdict
=========

The command's verdict was::

   SIGNOFF FAIL anole_ren (not signed off): 21 passed; failed: ir, clocks,
   sdc, constrained, exceptions; open: slack, electrical

The table gives each group's result.

=========== ================================================================
Group       Result
=========== ================================================================
function    lock, design, bench (16 items), coverage and mutants pass; the
            bench was that of ``17bbd35``, before bench-02b's phases
logic       size, structure, equiv, rtl and crossings pass; frozen and
            rebuilt not applicable
gatesim     24 of 24 pass
layout      placement, grid, macros, power, routing pass; antenna not
            applicable; ir is an error (Section 3)
decks       DRC (3 of 3) and LVS (7 of 7) pass
timing      corners and parasitics pass; slack and electrical open under
            their pending rows; sdc, exceptions, clocks and constrained are errors, because the
            timing audit of the functional mode at SS had not finished
            after 60 minutes (Section 3)
=========== ================================================================

3 Misses
========

Lines from the command's output::

   fail setup/func/SS: -0.067611 ns (at least 0), copy1_ready to
        u_rename.out_q[103]$_SDFFE_PP0P_/D; 1822 of 29404 endpoints miss
   fail output_setup/func/SS: -0.012731 ns, u_back.u_dispatch0.
        out_uop_q[136]$_SDFFE_PP0P_/QN to disp0_uop[136]; 6 of 931 miss
   fail slew/func/SS: 170 pins over; worst hold188154/A 0.3921 ns
   error drop/VDD: power.sources: ['M9', 268.88, 110.227] lies on no wire
        of VDD
   error run: openroad had not finished after 60 minutes (patience = 3
        triples every time-out); see .../timing/func/SS/audit.log

* The audit behind the sdc, exceptions, clocks and constrained checks ran
  single-threaded, one mode after the other, for about an hour each on this
  layout with the machine shared, and the command's 60-minute patience ran
  out on the functional mode. These four checks therefore gave no verdict on
  this layout. On route-05 the same checks took 47 minutes and passed, except
  the clock slew at TT. They were not run again, for lack of time.
* Setup and output setup are the pending rows of route-07 and eco-01. Setup
  at TT is +0.056 ns and at FF +0.119 ns.
* Signal slew misses at 170 pins at SS, 76 at TT and 63 at FF, against the
  ECO's own count of 187, all listed under the pending row.
* The drop analysis stopped on VDD because signoff/anole_ren.power.toml
  still held the feed points of route-05's smaller outline. VSS, fed at its
  112 points, dropped 1.89% (11.9 mV) within the 2% limit. The copy was
  renewed in ``b23c018``, and ``make power-sources`` now checks it in CI.
  The drop analysis alone then ran on the same layout (signoff-01b,
  ``--only ir``, 15 min) and passed: 1.44% (9.1 mV) on VDD at 116 points
  and 1.82% (11.5 mV) on VSS at 112 points.

4 Figures
=========

Hold passes in both modes at every corner: +0.031 ns at SS, +0.018 ns at TT
and +0.011 ns at FF, in shift mode as in func. Recovery passes with more
than 1 ns. Power is 105.7 mW. The recorded figures (runs/signoff.csv) are 120,950
synthesized cells, a core of 86,165 um2 with 22,673 um2 of cells, 2.03 m of
wire, setup slack -0.0676 ns and hold slack +0.0111 ns.

5 Own Checks and Not Run
========================

The project's own checks of ``make signoff`` ran on the same layout outside
the sign-off command. Each passed.

====================== ========================================================
Check                  Result
====================== ========================================================
Scan shift             40 chains, 13,112 scan flip-flops shift as traced, on
                       ``eco.v`` (91 s)
Targets                SLVT 15.0% of 195,994 cells, hold buffers 2.89% of cell
                       area, utilization 61.5%
Clock slew             worst 72.4 ps at SS on ``clkbuf_2_3_0__016722_/A``,
                       65.4 ps at TT, against 75 ps at every tree pin
Four-state reset       passes (CI on ``b9a8bd0``, the RTL is unchanged)
====================== ========================================================

The second stepping's own sign-off, with 10 ps of hold uncertainty and a
75 ps transition limit (the Anole-REN Specification, Section 11), was not
run. The ECO repairs hold to that margin, but the 170 slew misses exceed
100 ps already.
