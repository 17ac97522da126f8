.. ===========================================================================
.. place-01.rst
.. First placements on the designed floorplan
.. ===========================================================================

==================================
place-01 and place-02: Placement
==================================

1 Runs
======

place-01 placed a netlist of 106,770 cells with the first floorplan. place-02
placed the synth-03 netlist (commit ``7575fba``) with the committed scripts,
by ``make place`` at four threads in 92 s. The die is 366.3 x 229.0 um, sized
from the synthesized cell area at 52% of the notched core, with the notch at
x 238.0 to 366.3 um and y 0 to 103.7 um. Scan swap, buffers and taps raise
the utilization to 59.8%.

=============================== ============ ============
Figure                          place-01     place-02
=============================== ============ ============
Setup WNS (ns)                  -0.421       -0.322
Setup TNS (ns)                  -380.9       -335.1
Hold worst (ns)                 -0.009       -0.010
Cell area (um2)                 19,700       20,115
Utilization                     60.5%        59.8%
Worst channel density           43.7%        43.7%
Scan flops / chains             11,740 / 40  11,739 / 40
=============================== ============ ============

2 Failing Paths
===============

The failing endpoints of place-02 fall in these units.

============================== =========
Unit                           Endpoints
============================== =========
Count array                    2,195
Replica array                  512
Map                            316
Free queues                    292
Copy scheduler                 63
Dispatch                       16
============================== =========

The worst path (-0.322 ns) starts at the checkpoint record register, which
feeds the replay into the shared allocation and alias ports. About 0.65 ns of
it is buffering that fans the ports out to all eight slices, which lie next to
their macros across the count band and the north band. The port match,
popcount and add take the rest.

::

   u_state.u_checkpoint.record[39]/QN             58
   ... 16 buffers and inverters                  664
   _179654_ AO222x2 (port select)                904
   _211964_ FAx1 (popcount)                     1184
   u_state...g_slice[5]...acquire_count[51]/D   1330   slack -322

The next group (-0.303 ns) ends at the allocation ranks in the idiom detector,
after the map read, the 512:1 count-flag look-up and the selection of the
first four moves.

3 Fixes Taken Next
==================

The count array gets local copies of its request registers in each slice,
loaded with a predecoded register number in the stage before, so that the
update cycle does only the local match, popcount and add. The allocation
ranks move from the idiom detector to rename, where they select a free-queue
head off the map loop.

4 Congestion
============

A global route of place-01 gave 25,270 overflow, 18,608 of it on M6, with 7%
of the die above 100% and a peak of 135%. The hot spots lie over the macro
columns, where M1 to M4 are blocked and the M5 straps to the macros take a
share of M5. The congestion map of place-02 shows the same pattern.

.. image:: place-02-congestion.png

5 Not Checked
=============

No clock tree, routing or sign-off timing was run on these placements. The
drop analysis that the floorplan step ran used an assumed activity, not the
workload.
