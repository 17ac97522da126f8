.. ===========================================================================
.. bench-06.rst
.. Register walk of the replica run
.. ===========================================================================

==============================================
bench-06: Register Walk of the Replica Run
==============================================

1 Test
======

Survivors 1, 23 and 26 of bench-05 each change the replica terms of one
register (267, 359 and 249). The replica run now ends with a walk through
the register file (``walk_register_file`` in the testbench). After a core
reset and without commits, allocation takes each cluster's registers in
order, so the walk reaches every register. Each step copies two new values
of each cluster to the other cluster, one value at a time, before a
checkpoint. A point group then allocates the next two registers of each
cluster and copies them to its own later lanes, and a squash with a keep of
8 keeps all of it. The readers after the restore must cause no copy, and a
copy of a register that they read is reported by number, while the model
still reports a missing copy. A second pass starts with a point alone, so
that every register takes both roles, and the run fails if any of the 480
registers misses one.

The walk expects no copy after a squash that keeps the first one. That is
this design's own rule, stricter than the Anole-REN Interface, Section 3.5,
which lets the block send a copy that is not needed. The held-copy phases
of bench-05 check the same rule.

2 Results
=========

Each mutant was written into a copy of ``ren_replica.sv`` outside the
repository, and the replica run was built with it. The table gives the first
message of each.

======== ============================================= ==========================================================
Survivor Change                                        Replica run
======== ============================================= ==========================================================
1        ``current_group`` of register 267 stuck at 0  BENCH FAIL: ``walk pass 1 step 11: p267 copied again
                                                       after a squash that kept its copy``
23       restore word bit 718 stuck at 0               BENCH FAIL: ``walk pass 0 step 39: p359 copied again
                                                       after a squash that kept its copy``
26       register 249's copy match compares with 185   BENCH FAIL: ``seq 18407 on cluster 1 reads p249 with no
                                                       copy transferred earlier and not younger than it``
--       the committed RTL                             BENCH PASS, 0 registers missed a role
======== ============================================= ==========================================================

The first form of the walk missed survivor 26: registers 185 and 249 were
always copied in the same cycle, which hid the wrong match. The walk
therefore reads the values one at a time.

All twelve runs pass in Verilator. The replica run grows from 17,052 to
21,552 cycles, and every other run prints the same figures as before the
walk.
The sign-off command's lock, design, bench, coverage and mutant checks
(``signoff run signoff/anole_ren.toml --only lock,design,bench,coverage,mutants``)
on commit ``524111d`` passed with line coverage of 99.48% and branch
coverage of 99.06%. The mutant check caught 29 of the 30 mutants drawn over
all modules and 19 of the 20 drawn in control logic. Its survivors are 18
and 94, which ``make mutant-proofs`` proves equal to the RTL. ``make
reset-x`` and ``make link-cones`` were not run again, since neither uses the
testbench that changed.

Six figures of the limits run (sweep rounds 13 and cycles 7,106, occupancy
197.4 and 223.2 registers, full-window free wait 1.003 and 6 cycles) differ
from runs/signoff.csv, which still held the earlier RTL's figures when this
ran. They are the same before and after the walk.
