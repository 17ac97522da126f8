.. ===========================================================================
.. bench-03.rst
.. Mutant survivors of the ready-selection RTL
.. ===========================================================================

=================================
bench-03: Survivors of ``fbb29c4``
=================================

1 Survivors
===========

The mutant set of ``fbb29c4`` left four survivors (route-09, Section 6):
14, 23, 92 and 107. Mutant 23 is bench-02's survivor 22 under the new
numbering.

2 Mutant 23
===========

The mutant inverts bit 0 of the register number that a replay compares in
record slot 2, so a replay that clears the copy bit of register 413 clears
that of register 412 too. No run put 412 or 413 through slot 2, and an
extra copy breaks no check, since the interface allows copies that are not
needed. Commit ``5362fd6`` adds eight passes to the replica run, each after
a core reset and with commits held off so that every slice hands out its
registers from the lowest up. In step k a group of eight values takes
offset 2k of every slice and is copied by stores on the other cluster. A
branch group then takes offset 2k+1, is squashed at its branch with all
eight slots kept, and the stores run again and must send no copy. Each pass
moves the branch group's clusters on by one slot.

The mutant fails the replica run in passes 1 and 2 at step 14, where
register 413 is replayed from slot 2. Without it all twelve runs pass. The
replica run grows from 8,564 to 16,148 cycles.

3 Mutants 92 and 107
====================

Neither changes an output once reset has acted, so no bench can catch
them. Each was shown equal to the original by a miter of the module against
its mutated copy in SymbiYosys (abc pdr, PASS), run outside the repository;
the miter files are not kept.

* 92 holds the acquire clock gate of count slice 1 open. In the cycles where
  the gate would be closed there is no allocation, alias or restore, so the
  counts and the low-count flags load their own values again. The miter
  forced reset in the first cycle, modelled the gate as an enable at the
  rising edge, and left every other input free.
* 107 writes slice 0's pick into the free queue's slot at the write pointer
  in cycles with no pick. That slot lies past the last valid entry and is
  written again before any read. When the queue is full the slot is the
  first entry, which the queue serves from its head registers. The miter
  drove the queue as ``ren_state`` does: at most four pops, never more than
  the fill, and no push above 12 entries.

4 Mutant 14
===========

Mutant 14 holds the test enable at 1 on the clock gate of copy link 0's
registers. These registers keep their hold muxes, so a gate that is always
open does not change what they hold. This is reasoned, not proved.

5 Result
========

The sign-off command's design, bench, coverage and mutant checks passed on
``5362fd6``, with 29 of 30 mutants of the whole draw caught (28 before)
and 18 of 20 in control logic, one of them proved equivalent. The
survivors are 14, 92 and 107.
