.. ===========================================================================
.. bench-02.rst
.. Bench and mutants on the frozen RTL
.. ===========================================================================

===================================
bench-02: Mutants on the Frozen RTL
===================================

1 Runs
======

The sign-off command's design, bench, coverage and mutant checks ran on the
frozen RTL (``b0f8558``) twice. bench-02a used the bench of that commit, and
bench-02b the bench with the new phases below. The table gives the results.

=========== ======== ======== ========= ================================ ========
Run         Bench    Runs     Coverage  Mutants caught (all, control)    Mutants
=========== ======== ======== ========= ================================ ========
bench-02a   before   pass     pass      25 of 30, 18 of 20 (1 equal)     pass
bench-02b   after    pass     pass      29 of 30, 18 of 20 (1 equal)     pass
=========== ======== ======== ========= ================================ ========

"1 equal" is the drawn mutant that the command proved equivalent. All twelve runs pass in Verilator in 3.4 s together (build 92 s, 2.8 GB).
Three runs grew: ``test=copies`` from 1,702 to 3,663 cycles, ``test=alias``
from 630 to 3,658 and ``test=replica`` from 1,148 to 8,564. The other runs
draw the same stimulus as before.

2 New Phases
============

Each phase was written from a mutant that survived bench-02a, and each was
seen to fail on that mutant in the sign-off command's own mutant bench and
to pass without it.

================ ========== =====================================================
Survivor         Run        Phase and failing check
================ ========== =====================================================
Local-copy mark  copies     Every slot and source reads a register allocated by
(slot 7, src 2)             lane 0 of the other cluster while the link waits;
                            the model's rule that one group's copies are merged
                            by register (the Anole-REN Interface, Section 3.5)
                            fails with 8 copies of one register
Replica pick     copies     24 rounds of allocations and releases that make each
compare                     slice pick a register while a bundle waits for its
                            copies; the same merge rule fails with 2 copies
Low-count flag   alias      Every register meets a count of 3 with both
(register 474)              parities of its acquire count; a move from it must
                            then alias (Interface, Section 3.3)
================ ========== =====================================================

The bench can now hold commits at a sequence number, so that a phase chooses
which registers are released. With the hold off it behaves as before.

3 Survivors
===========

The survivors of bench-02b, each with its reason:

======== ================================================ ==========================================
Mutant   Place                                            Reason
======== ================================================ ==========================================
22       replica replay home-only compare, register 412,  a replay home set matters only for a
         record slot 2                                    register picked after the snapshot, which
                                                          only a second bundle holds, in slots 4 to
                                                          7; the replay sweep of ``test=replica``
                                                          kills the same mutant there. Not proved
                                                          equivalent.
91       acquire clock enable held at 1 (control)         equivalent: with the enable low the counts
                                                          and the low-count flags reload their own
                                                          values
106      free queue write, slice 0 pick valid (control)   equivalent: the entry written is never
                                                          read before a push overwrites it
======== ================================================ ==========================================

Mutant 22 stays a listed weakness. The only route to slot 2 found is a
squash that names a checkpoint entry in the cycle after its first bundle
renames, which the bench never drives, because it squashes only at
dispatched branches. The interface does not yet say whether such a squash
is allowed.
