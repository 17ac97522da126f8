.. ===========================================================================
.. signoff-02.rst
.. Timing group of the sign-off command, repeated on eco-01
.. ===========================================================================

==========================================
signoff-02: Timing Group on eco-01's Layout
==========================================

1 Run
=====

In signoff-01 the sdc, constrained, clocks and exceptions checks gave no
verdict, because the timing audit of the functional mode ran past the
command's 60-minute time-out. The configuration now sets ``patience = 3``
(commit ``71aed33``), and the timing group alone was run again on the same
layout (eco-01's ``eco.def`` and ``eco.gds``, netlist of ``b0f8558``), from
a separate checkout of that commit::

   signoff run signoff/anole_ren.toml --only timing -j 4

Layout and flow runs went on beside it on the same machine. It was not
recorded into runs/signoff.csv, because it covers one group.

2 Result
========

The command's summary lines::

   PASS  parasitics   3 of 3 items passed, 779 s
   OPEN  electrical   7 of 13 items passed, 779 s
   OPEN  slack        40 of 42 items passed, 780 s
   PASS  corners      11 of 11 items passed, 780 s
   PASS  constrained  19 of 19 items passed, 5241 s
   PASS  clocks       16 of 16 items passed, 5241 s
   PASS  exceptions   3 of 3 items passed, 5241 s
   PASS  sdc          23 of 23 items passed, 5243 s
   SIGNOFF PARTIAL anole_ren (not signed off): 6 passed; open: slack, electrical

The audit took 87 minutes, so it fits the tripled time-out. The four checks
that had no verdict in signoff-01 pass on this layout. Slack and electrical
repeat signoff-01's figures exactly: setup -0.0676 ns and output setup
-0.0127 ns at SS, and 170 signal pins over 100 ps at SS (76 at TT, 63 at
FF), all under their pending rows.

3 Not Run
=========

Every group outside timing. They passed in signoff-01 on the same layout,
except the drop analysis, which passed in signoff-01b.
