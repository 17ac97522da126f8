.. ===========================================================================
.. bench-05.rst
.. Directed tests of the third RTL freeze
.. ===========================================================================

==============================================
bench-05: Directed Tests of the Third Freeze
==============================================

1 Runs
======

The RTL frozen at ``2ea5944`` (the Anole-REN Specification, Section 12)
repairs five faults that legal input showed on the RTL of ``61fe363``. Each
repair came with a directed test, which was run on the RTL before the
repair and failed, and on the repaired RTL and passed. The sign-off bench
takes at most twelve runs, so each test is driven from the run named in the
table, and ``+test=NAME`` still selects it alone. The table gives the
failure on the earlier RTL, from the simulator's log.

============= ============= =========================================================
Test          Run           Failure before the repair
============= ============= =========================================================
restart_chain squash        ``restart shape 0: the reader of r20 gets p64, not the
                            mapping before group g`` and a later writer's ``old``
                            of p64 (20 errors); the random restart phase alone fails
                            at cycle 678
full_window   limits        ``disp0 dropped older seq 1 without a transfer``; in shape
                            1 ``copy0 dropped an older copy of p0 without a
                            transfer``; in shape 2 seq 3, older than every entry,
                            did not transfer
held_copies   copies        ``home cluster 0 holds 17 marked copies waiting for their
                            producer, over 16``, 20 after the first squash and 32 by
                            cycle 211 of the repeated phase
status_read   apb           ``apb_prdata changes to 00000001 at 158.690 ns, between
                            pclk edges`` (20 errors)
clear_reset   reset_apb     assertion ``request_lines_held`` in ``ren_apb_counters``
                            at 1403 ns (4 ns ``clk``); on the first repair of the
                            APB request, at 44569 ns in the seventh 40 ns shape
============= ============= =========================================================

``make reset-x`` gained a second power-up, with a core reset of 2.2 ns
before the first ``pclk`` edge and a counter read after it. On ``b7ac0fd``,
whose counter request had no reset and no other clear, it fails with
``counter read after reset did not end in 60 pclk edges``, and it passes from
``2ea5944`` on (design review row D8).

2 Bench
=======

``tests/run_bench.sh`` in Verilator passes all twelve runs on the commit
that records this run,
with these figures:

=================== ======= =====================================================
Run                 Cycles  Other figures
=================== ======= =====================================================
workload            3,275   8.000 micro-ops a cycle, also with copies; latency 6
random, seed 1      2,758
random, seed 2      2,756
squash              3,042   squash latency 4
stall_squash        2,594
copies              6,192
alias               4,421
replica             17,052
limits              16,216  13 sweep rounds; longest free-queue wait 6
reset_core          2,653
reset_apb           5,614
apb                 9,213
=================== ======= =====================================================

``make reset-x`` passes both power-ups (230 and 213 samples), and ``make
link-cones`` finds every ready input reaching only its own link's
registers.

3 Sign-off checks
=================

``make ci-bench`` (the sign-off command's lock, design, bench, coverage and
mutant checks) on ``6172089`` passed every check. The mutant check caught 26
of the 30 mutants drawn over all modules and 19 of the 20 drawn in control
logic. Its first run, on ``2ea5944`` with the bench before ``6172089``,
caught 24 of 30 and failed the bar of 26. Survivors 5 and 13 then got the
tests below, and the table lists the survivors of the passing run.

====== ======== ====================== ==============================================
Number Draw     Place                  Change
====== ======== ====================== ==============================================
1      all      ren_replica.sv:198     ``current_group`` of register 267 stuck at 0
                                       in its other-bit restore
18     all      ren_clock_gate.sv:13   test enable inverted at the release clock
                                       gate of count slice 3
23     all      ren_replica.sv:193     restore word bit 718 (register 359's other
                                       bit) stuck at 0 in its restore
26     all      ren_replica.sv:156     bit 6 of the register number inverted in
                                       register 249's copy match
94     control  ren_count_slice.sv:117 acquire clock gate of count slice 1 held
                                       open
====== ======== ====================== ==============================================

Mutant 5 forced off the wait-entry compare of link 1's ``tail_named``. The
full-window shape 4 held the consumer only in the first wait entry, and
shape 5 now holds it in the second. With either entry's compare forced off
in a copy of the RTL, shape 4 or shape 5 fails (``disp1 dropped older seq
51211 without a transfer``). Mutant 13 let a counter request start while an
earlier one was still up. The mutant runs leave out assertions, so the
bench itself must see it: the 40 ns shapes of ``clear_reset`` now read UOPS
last before the reset and first after it, and with the mutant and the
assertion taken out the seventh and eighth shapes fail (``a CLEAR cut short
by an APB reset at a 40 ns clk leaves UOPS 0 of 960``).

Survivors 18 and 94 are the mutants that ``make mutant-proofs`` proves equal
to the RTL (numbered 18 and 93 in bench-04). Survivors 1, 23 and 26 each
change one register's terms in the new replica restore. The bench reaches a
register's restore terms only when that register is copied for a slot that
a squash keeps, which the held-copy phases do for the registers they
allocate, and a surplus copy, the outcome of some such changes, is not seen
by any check. The held-copy phases now also read r1 to r12 again after the
squash, whose copies went out before the squashed group and must not be
sent again, and two phases run with the producers on cluster 1. A trial
that repeated the phase 32 times did not catch copies of survivors 23 and
26 made by hand: the free queues give out the registers freed last, so the
phases used the same twelve or so registers of each slice and never 249 or
359. Survivors 1, 23 and 26 stay open until a test brings every register
into a kept copy.
