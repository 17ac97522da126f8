.. ===========================================================================
.. synth-11.rst
.. Cells by unit of the third RTL freeze
.. ===========================================================================

==============================================
synth-11: Cells by Unit of the Third Freeze
==============================================

1 What Ran
==========

``make unit-cells`` on commit ``394e452`` synthesized the RTL frozen at
``2ea5944`` once more with the main units kept as modules, and counted the
cells of each against the flat netlist of synth-10 (the netlist of route-20,
read from its build folder). From this commit the count runs the flat
synthesis's own script, so the dont-use list, the high effort and the
clock-gate setting are those of the layout's netlist. The earlier count of
synth-09 ran the tool by flags with its defaults, which infer clock gates.

2 Result
========

The table gives both counts. The kept borders stop some sharing, so synth-11
lies 1.9% above the flat netlist.

=============================== ========== ==========
Unit                            synth-09   synth-11
=============================== ========== ==========
Count array (eight slices)      43,723     48,156
Replica array                   31,629     30,238
Map and RN                      21,791     19,494
Copy scheduler                  9,823      9,902
Dispatch links                  9,827      9,519
Idiom detector                  9,629      7,802
Free queues                     4,075      3,625
Decode queue                    2,784      2,809
Copy links                      2,340      2,371
APB block                       1,585      1,580
Checkpoint controller           1,191      1,081
Top level                       539        839
Kept units, total               138,936    137,416
Flat netlist                    135,118    134,914
=============================== ========== ==========

The count array grows by 4,433 cells and the other units shrink, most the
map and the idiom detector. The flat netlist differs by 204 cells only, so
the shift between units comes from the settings of the kept-module run and
not from the RTL. The synthesis log reports the self-check as proved. Its
layout estimate misses the core clock by 253 ps with ideal clocks, on a path
from the map's open flag into the rename unit's output register, where
synth-10's estimate missed it by 257 ps on a path out of that register. The
layout of synth-10's netlist meets the clock (route-20), so the estimate is
not a slack. The Anole-REN Specification, Section 4.2, gives the synth-11
counts.
