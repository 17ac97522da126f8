.. ===========================================================================
.. bench-04.rst
.. Mutant survivors of the revised RTL
.. ===========================================================================

=======================================
bench-04: Survivors of the Revised RTL
=======================================

1 Draw
======

The sign-off command's design, bench, coverage and mutant checks ran on
``bc326db``, whose RTL is the revision frozen at ``61fe363``. All checks
passed. The bench caught 27 of the 30 mutants drawn over all modules and 19
of the 20 drawn in control logic. The four survivors are listed below with
the command's own descriptions, shortened.

====== ======== ====================== ==============================================
Number Draw     Place                  Change
====== ======== ====================== ==============================================
3      all      ren_replica.sv:97      bit 0 of ``pick_index_q`` stuck at 1 in the
                                       look-up's compare with a registered pick
12     all      ren_disp_link.sv:57    ``skid_uop_q[159]`` (lane 1, slot bit 1)
                                       stuck at 1 in the squash compare of link 0
18     all      ren_clock_gate.sv:13   test enable inverted at the release clock
                                       gate of count slice 3
93     control  ren_count_slice.sv:117 acquire clock gate of count slice 1 held
                                       open
====== ======== ====================== ==============================================

Mutants 3 and 12 change the outputs and now fail the bench. Mutants 18 and
93 hold a clock gate open in front of registers that reload their own value
whenever the gate would be shut, so no input sequence shows them. Each was
proved equal to the RTL.

2 Mutant 3
==========

The look-up of slot 6, source 2, compares the low six bits of a register
number with the pick of the home cluster's first slice in the cycle before,
so that a register picked there does not count as present on the other
cluster. With bit 0 of the pick
stuck at 1, a pick of an even offset also hides its odd neighbour, and a
value whose copy is already in place is copied again. The existing phases
never read a copied value in the cycle after its neighbour was picked.

The replica run gains 24 rounds (``pick_neighbours``), each after a core
reset. r0 to r3 take offset 0 of the home cluster's four slices and r4 to r7
offset 1, and r4 to r7 are copied to the other cluster. A zero-idiom group
then releases offset 0 while the free queues are full. The next allocation
lets every slice pick its offset 0 register again, and six bundles right
behind it read r4 to r7 on the other cluster. No copy may be sent. The
rounds cover both home clusters, the three source positions and each value
in each of lanes 4 to 7.

The mutant fails the replica run in the rounds for source 2 with r4 (offset
1 of slice 0) in lane 6, once for each home cluster::

    BENCH ERROR cycle 16681: home 0 source 2 rotation 2: 1 copies of values copied before
    BENCH ERROR cycle 16731: home 1 source 2 rotation 2: 1 copies of values copied before

3 Mutant 12
===========

A dispatch skid entry is dropped at a squash when its checkpoint is the
squashed entry and its slot is not below the keep. With slot bit 1 stuck at
1, lane 1 of link 0's skid takes slot 4 for 6 and slot 5 for 7, so a kept
micro-op is dropped. The stall phases squashed at random points and did not
meet this case.

The stall and squash run gains 28 rounds (``skid_keeps``). The branch at
slot 0 leaves on one link, and the other link holds one micro-op in its
stalled output register and the rest of the branch group in its skid
register, with slot 4 or slot 5 in lane 1. The squash is taken at the branch
with each keep from 1 to 7, on both links. Once the link is ready again,
every kept slot must have left it.

The mutant fails the run at the first affected round::

    BENCH ERROR cycle 2149: cluster 0 layout 1 keep 5: kept slot 4 did not leave its link

4 Mutants 18 and 93
===================

Mutant 18 opens the release clock gate of slice 3 in functional mode. In a
cycle where the gate would be shut no release names the slice, so every
release sum is zero and the counts load their own value. Mutant 93 opens the
acquire clock gate of slice 1, and with it the gate of the low-count flags.
In a cycle where the acquire gate would be shut there is no allocation,
alias, restore or reset for the slice, so the acquire counts load their own
value. The flags then load the flags of the unchanged counts, which they
already hold because they are loaded in every cycle in which a count
changes.

Each mutant was proved equal to the RTL by a miter of ``ren_count_slice``
against a copy of it with the one line changed, in SymbiYosys with ``abc
pdr``. ``make mutant-proofs`` writes the copies with
``tests/formal/mutate.py`` and runs the three tasks of
``tests/formal/count_slice_mutants.sby``. The proof makes these
assumptions.

* Reset is asserted in the first clock cycle. The reset synchronizer holds
  it for two rising edges after every core reset, and the block starts from
  a core reset.
* The clock alternates in every solver step, starting low, and each clock
  gate is the simulation model of the kit cell, a latch that is open while
  the clock is low. The test enable is a free input shared by both copies.
* Every other input is free in every step, which covers any environment and
  in particular the one that ``ren_state`` provides. The RTL's own
  assertions are left out for that reason, as some of them describe that
  environment.
* The slice number is that of the mutant (3 for mutant 18, 1 for mutant
  93). The other slices are the same module with a different constant.

The control task shuts the acquire gate of slice 1 except at reset, which
the counts do need. Its miter must fail, and it did.

The proofs were run twice, first by hand with the same commands while the
mutant check ran, then by ``make mutant-proofs``. The results are given in
the following table.

======== ======== ======== ============================ ============================
Task     Expected Result   First run                    make mutant-proofs
======== ======== ======== ============================ ============================
m18      pass     PASS     1,065 s in pdr, 18 min       707 s in pdr, 12 min
m93      pass     PASS     2,184 s in pdr, 37 min       1,563 s in pdr, 26 min
control  fail     FAIL     counterexample at step 7     counterexample at step 5
======== ======== ======== ============================ ============================

5 Result
========

The bench still passes on the RTL in every run, and each new phase was seen
to fail on its mutant in the sign-off command's mutant bench, rebuilt with
the new testbench. The table compares the runs that changed.

================== ========== ========== ============================
Run                Cycles     Cycles     Mutant
                   before     after
================== ========== ========== ============================
test=stall_squash  1,493      2,481      12 caught
test=replica       15,860     17,038     3 caught
================== ========== ========== ============================

The sign-off command's design, bench, coverage and mutant checks were run
again with the new bench and passed. The bench now catches 29 of the 30
mutants over all modules and 19 of the 20 in control logic, and the
survivors are 18 and 93, both proved above. Line coverage is 99.4% and
branch coverage 99.0%, as before. All twelve runs take 4.4 s in the
command's simulation.

6 Earlier Survivors
===================

The survivors 14, 92 and 107 of bench-03 belonged to the RTL of
``fbb29c4``, which the revision replaced. Their miters were run outside the
repository and not kept, and mutant 14 was only reasoned. None of them was
proved inside the repository, so they stand as unproved for that RTL.

7 Open Points
=============

* The proofs take 40 minutes together, so ``make mutant-proofs`` is not
  part of the bench. It must be run again whenever ``ren_count_slice.sv``
  changes. ``mutate.py`` stops when the changed text has left its line.
* The sign-off command still reports 18 and 93 as survivors, since its own
  proof gives up after about a minute. The miters here stand in for it.
* The miter models the clock gate by its simulation model. The kit cell's
  timing is not part of the proof.
* A new draw (another seed or changed RTL) can leave survivors that these
  phases do not reach.
