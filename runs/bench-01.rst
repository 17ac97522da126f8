.. ===========================================================================
.. bench-01.rst
.. Bench, coverage and mutant checks
.. ===========================================================================

===================================
bench-01: Bench, Coverage, Mutants
===================================

1 Runs
======

The sign-off command's design, bench, coverage and mutant checks were run
three times on the committed RTL and bench. The table gives each result.

=========== ============================================== ====================================================
Run         Commit    Bench   Coverage Mutants (all, control)            Verdict
======== ============================================== ====================================================
bench-01a   075ee51   pass    pass     error: clean run failed           FAIL
bench-01b   cc6ecd8   pass    pass     20 of 30, control passed          FAIL
bench-01c   d24bd9e   pass    pass     26 of 30 or better, both passed   PARTIAL (--only)
======== ============================================== ====================================================

The bench figures of bench-01c are 8.000 micro-ops per cycle, a dispatch
latency of 5 cycles, a squash latency of 4, 15 sweep rounds over 8,676 cycles
and a longest wait of 6 cycles for a free register.

2 Causes and Fixes
==================

bench-01a. With no mutant on, run ``test=random,seed=1`` failed on the RTL
as the mutant flow elaborates it::

   BENCH ERROR cycle 2118: seq 3735 receives p67 released in cycle 2115
   BENCH ERROR cycle 2146: seq 3796 receives p67 while its count is 1

The replay wrote kept aliases to a port at a variable bit offset. The
elaboration turned that into a part select with a negative base, which the
simulator reads as zero, so aliases on ports 1 to 3 named register 0 and a
count ran one low. Commit ``cc6ecd8`` writes each port at a fixed position.
The RTL's behaviour did not change.

bench-01b. Ten mutants survived. Most were single registers of the count
array, because the pickers take the lowest free register of each slice, so
high registers never saw high counts and a leak went unseen. One was the
reset bypass in test mode, which no run entered. The interface now states
that registers of count 0 return within 24 cycles and that test mode
releases the reset in two cycles, and the limits run sweeps every register
through sixteen lives with counts up to eight.

3 Survivors
===========

The survivors of bench-01c, all listed with their reason:

======== ============================================== =============================================
Mutant   Place                                          Likely reason, from reading the RTL (not run)
======== ============================================== =============================================
4        replica look-up, pending pick compare          a wrong match only adds a copy, which is allowed
21       replica replay home-only compare, register 412 seen only when that register's copy is dropped by
                                                        a squash and kept slots reuse it
28       copy scheduler, local-copy marks               a lost mark repeats a local copy in a later cycle
29       replica pick compare, one slice                a wrong match only adds a copy
107      free queue write, slice 0 pick valid           not analysed yet
======== ============================================== =============================================

The bench cannot see a redundant copy, because the interface allows one
after a squash. Mutant 107 is a control mutant and still within the bar.
