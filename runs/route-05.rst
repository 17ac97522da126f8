.. ===========================================================================
.. route-05.rst
.. First whole sign-off on a routed database
.. ===========================================================================

=========================================
route-05: First Sign-off on a Routed Run
=========================================

1 Run
=====

Commit ``0b4de5d`` was built from a clean build folder by ``make synth`` and
``make final LAYOUT_THREADS=8`` in 10 min 35 s: 111,473 cells from synthesis,
189,549 instances after routing. The sign-off command then ran group by
group at ``-j 4`` (timing, layout, decks, logic and gate simulation each with
its own output folder), because one run of every check at this size risks
the machine's 48 GB.

The flow's own reports gave these figures at each stage.

================ ======== ========= ======== =========== ==========
Stage            WNS (ns) TNS (ns)  Hold     Overflow    DRC
================ ======== ========= ======== =========== ==========
Placement        -0.307   -33.3     --       --          --
Clock tree       -0.118   -4.5      0.002    --          --
Global route     -0.144   -18.9     0.001    176         --
Final            -0.120   -6.8      0.004    --          0
================ ======== ========= ======== =========== ==========

2 Sign-off Results
==================

The sign-off command's verdict by group follows. Its figures are the ones in
the README.

=========== ================================================================
Group       Result
=========== ================================================================
layout      placement, grid, macros, power, routing and drop pass; antenna
            not applicable (the kit has no antenna rules)
decks       DRC and LVS pass
timing      corners, parasitics, SDC, constrained and exceptions pass;
            slack, clocks and electrical fail
logic       size, structure, equiv, rtl and crossings pass; frozen not
            applicable (no [frozen] table)
gatesim     passes, 24 of 24 items: every run on the synthesized and the
            final netlist
=========== ================================================================

The function group's bench, coverage and mutant checks passed on commit
``d24bd9e`` (runs/bench-01.rst), with the same RTL. The groups were run
separately, so no single run gives one verdict and ``--record`` was not
used; runs/signoff.csv does not exist yet.

Lines from the timing group::

   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 2 ports meet logic with no buffer or pad
         between: scan_in[4], scan_in[5]
   FAIL  slack        37 of 42 items passed
         fail output_setup/func/SS: -0.017793 ns, u_back.u_dispatch0.
         out_uop_q[135] to disp0_uop[135]; 3 of 931 endpoints miss
         fail setup/func/SS: -0.1202 ns, copy1_ready to
         u_rename.u_out_gate.u_cell/ENA; 182 of 28370 endpoints miss
         fail hold/shift/SS: -0.066477 ns, scan_in[5] to
         u_apb.u_counters.count[2][9]/SI; 11 of 28360 endpoints miss
   FAIL  clocks       14 of 16 items passed
         fail slew/func/TT: 60.984 ps (at most 60), squash_keep[0]/CLK;
         4 of 12620 pins over

Figures: setup slack -0.120 ns at SS (func), +0.025 ns at TT and +0.107 ns at
FF; hold +0.009, +0.007 and +0.003 ns in func; hold in shift -0.066 ns at SS;
clock latency 414 ps, skew 41 ps, port-register skew 23 ps; static drop
1.89% (11.9 mV); power 99.2 mW, of which 62.3 mW in the macros; utilization
51.3% by the command's measure.

3 Causes
========

* Setup at SS. The worst endpoints are clock-gate enables. ``copy1_ready``
  enters at the west edge and gates the rename output register and both link
  wait registers, whose gates see their clock about 200 ps before the
  registers do. The idiom detector's count check is next (runs/place-03.rst).
* Output setup. Three ``disp0_uop`` bits leave registers placed 230 um from
  their west-edge pins.
* Shift hold and port buffers. ``scan_in[4]`` and ``scan_in[5]`` reach their
  first scan flop with no input buffer, and the functional SDC excludes the
  scan inputs from hold, so repair never saw these paths.
* Clock slew at TT. The tree aims at 50 ps at SS, but four flops on the
  squash registers see 61 ps at TT, where the command allows 60 ps for
  ASAP7. The project's own check at 75 ps passes at every corner (59.6 ps
  worst).

4 Own Checks on the Routed Layout
=================================

``make scan-shift`` on ``final.v`` shifted all 40 chains (12,600 scan flops).
``make targets`` on ``final.def`` gave SLVT 10.6% of 181,133 cells and hold
buffers 2.7% of cell area. ``make clock-slew`` passed with a worst of 59.6 ps
at SS.

5 Next
======

Buffer every scan port and repair shift-mode hold with the shift SDC, aim
the tree's leaves at the TT limit, move the clock gates of the link wait
registers off the copy ready, and shorten the count check.
