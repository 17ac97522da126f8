.. ===========================================================================
.. place-06.rst
.. Placement with setup repair on the frozen RTL
.. ===========================================================================

=============================================
place-06: Placement of the Frozen RTL
=============================================

1 Changes
=========

Commit ``b0f8558`` changed the RTL for the two worst path groups of route-05
(runs/route-05.rst).

* The ready inputs no longer reach clock-gate enables. The rename output
  register, both wait registers, both dispatch output registers and the copy
  output registers open their gates on the early part of their load and take
  the ready inputs at a hold mux in front of each flip-flop. The copy
  scheduler forms its progress for all 16 values of the four ready inputs
  and selects with them last.
* The low-count flags are flip-flops loaded from the next counts, so the
  idiom detector's look-up starts from registers that change at the same
  edge as the counts. An assertion in each count slice compares the flags
  with the counts. With the threshold changed from 3 to 2 in a copy of the
  RTL, 11 of the 12 bench runs stopped on it.

Commit ``7edef91`` added setup repair to the placement stage. After the
resize step, the placement is repaired for setup with ideal clocks before the
scan enable tree is built, and detailed placement then legalizes it. The
input ports keep their buffers from here on.

2 Results
=========

The netlist of ``b0f8558`` has 120,960 cells and 13,132 registers after
synthesis (synth-04). The table gives the placement's slack at SS with scan
flip-flops, clock gates, derates and 32 ps of setup uncertainty, with ideal
clocks and placement parasitics, before and after the repair. The figures
come from the flow's repair log and its placement report (route-07, the
same placement as route-08).

=================== ========== =========== =========== =================
Placement           WNS (ns)   TNS (ns)    Failing     Worst endpoint
=================== ========== =========== =========== =================
place-04 (before)   -0.329     -60.1       about 780   ``u_idiom.id_margin``
place-06 unrepaired -0.315     -331.7      3,377       ``alias_offset_q``
place-06 repaired   -0.007     -0.007      1           --
=================== ========== =========== =========== =================

The repaired placement is within 7 ps of the period, inside the trial
netlist's bound of about 54 ps. The unrepaired figure shows that the RTL
alone does not reach it. The count slices' alias request registers are now
the worst unrepaired endpoints, because their offsets come from the map's
read across the die, and the idiom detector's count check follows.

Standard-cell area grew from 15,534 um2 as synthesized to 21,585 um2 after
placement, with the scan flip-flops, the repair and the port buffers. With
the macros this is 59.7% of the notched core.

3 Not Checked
=============

Hold was not repaired at this stage. The placement picture of route-05 was
not redrawn for this run.
