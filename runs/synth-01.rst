.. ===========================================================================
.. synth-01.rst
.. First synthesis: cell count, sizing and Vt mix
.. ===========================================================================

=====================================
synth-01 to synth-03: First Synthesis
=====================================

1 Cell Count and Sizing
=======================

The first synthesis of the full RTL, at ``PREGS_PER_CLUSTER`` = 256, gave
114,183 cells at medium effort. At high effort (synth-02, commit
``bd1d07e``) it gave 110,333 cells, of which 11,759 are flip-flops, and
35,356 um\ :sup:`2` with the 14 macros. The specification plans about
50,000 cells. The table below splits the count by unit, as each unit was
synthesized alone before integration.

=============================== ==========
Unit                            Cells
=============================== ==========
Count array (eight slices)      43,000
Replica array and look-ups      19,200
Copy scheduler                  10,100
Rename and map                  18,600
Idiom detector                   8,300
Decode queue                     2,800
Dispatch, two links              4,000
=============================== ==========

The count array and the replica look-ups scale with the number of
registers. The nearest accepted setting to 50,000 cells is the lowest, 240,
which removes one sixteenth of that logic, about 4,000 cells, and leaves the
design near 106,000 cells. That figure is scaled, not synthesized. At 240 the
last slice of each cluster would hold 48 registers while its macro word still
holds 64 counts. The setting therefore stays at 256, and the design is
2.2 times the planned count. No function was cut or added to move the count.
The locked sign-off figure ``cells`` is 100,000, so the size check (1.5 times
that) passes.

2 Vt Mix
========

With the SLVT libraries given to synthesis, 30,843 of the 110,333 cells
(28%) were SLVT, over the specification's 25%. From synth-03 (commit
``7575fba``) synthesis maps to LVT and RVT only, and SLVT is left to the
layout's repair. The table gives both mixes.

========== ========= ========= =========
Run        LVT       RVT       SLVT
========== ========= ========= =========
synth-02   11,790    67,686    30,843
synth-03   35,945    74,583    0
========== ========= ========= =========

The synthesis tool's own slack went from -0.196 ns to -0.229 ns, with ideal
clocks and fanout-based wires. Placement (place-02) gives the real picture.
