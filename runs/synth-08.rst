.. ===========================================================================
.. synth-08.rst
.. Synthesis of the revised RTL and its cells by unit
.. ===========================================================================

==========================================
synth-08: Synthesis of the Revised RTL
==========================================

1 Result
========

synth-08 is the synthesis of commit ``61fe363``, the RTL revised after the
first full pass (the Anole-REN Specification, Section 12), with the flow's
own script (``make synth``). The table compares it with synth-05, the last
synthesis of the earlier RTL.

=========================== ============== ==============
Figure                      synth-05       synth-08
=========================== ============== ==============
Registers per cluster       256            240
Cells                       123,027        118,911
Registers (flip-flops)      13,132         14,434
Synthesis area              37,062.7       36,996.6
Placed cell area (um2)      15,819         15,753
Die (um)                    377.1 x 235.4  377.1 x 235.4
=========================== ============== ==============

The count slices and the replica array lost 352 flip-flops with the 32
unused numbers of each cluster. The links gained about 1,650: the second CW
entry and the skid registers of each dispatch link (384 bits each) and of
each copy link. The outline comes out at the same die after snapping to the
placement grid, 88,793 um2.

The synthesis tool's layout estimate missed the 1,071.4 ps clock by 85 ps on
the path from ``presetn`` to ``apb_pslverr``, which the earlier RTL had too
and the layout meets. The first estimate of the revision, before the port
reset gate had a synchronizer at each edge, put the main reset
synchronizer's fanout tree in front of ``copy0_valid`` (a miss of 90 ps), and
that led to the three edge synchronizers of ``61fe363``.

2 Cells by Unit
===============

``make unit-cells`` synthesizes the same RTL once more with the main units
kept as modules and counts the cells of each. The borders stop some sharing,
so the total lies 6% above the flat netlist. The Anole-REN Specification,
Section 4.2, derives the planned count from this table.

=============================== ========== ===========================
Unit                            Cells      synth-01 (256, alone)
=============================== ========== ===========================
Count array (eight slices)      44,395     43,000
Map and RN                      21,329     18,600
Replica array and look-ups      18,143     19,200
Copy scheduler                  10,113     10,100
Idiom detector                  9,813      8,300
Dispatch links, CW and DO       9,322      4,000
Free queues                     4,124      --
Decode queue                    2,782      2,800
Copy links                      2,346      --
APB block                       1,611      --
Checkpoint controller           1,143      --
Top level                       679        --
Kept units, total               125,800    --
Flat netlist                    118,911    110,333
=============================== ========== ===========================

The two columns are not comparable one for one: synth-01 synthesized each
unit alone, with another script and effort, before the registers were kept
under their RTL names. The dispatch side more than doubled with the skid
registers and the second CW entries.

3 Not Checked Here
==================

The per-unit synthesis has no timing meaning of its own, since its borders
differ from the flat netlist's. Equivalence of the flat netlist to the RTL is
proved by the flow (``make equiv``) and by the sign-off command's equiv
group, not by this run.
