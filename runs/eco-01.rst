.. ===========================================================================
.. eco-01.rst
.. ECO stage on the routed database of route-07
.. ===========================================================================

==========================================
eco-01: ECO on the Routed Database
==========================================

1 Stage
=======

``make eco`` (commit ``265ffd8``) starts from the final database of the base
run and writes its result as the flow variant ``eco``. It reads the flow's
extraction at the slow, fast and typical corners, times the functional
constraints with scan enable released and the scan ports timed against both
clocks, and then:

* puts a buffer on every port that meets logic without one;
* upsizes each clock tree buffer whose loads' pins exceed 56 ps at the
  typical corner, within the tree's own buffer list;
* repairs setup with 10 ps and hold with 5 ps of margin beyond the SDC, which
  is the hold uncertainty of 10 ps that the second stepping asks for
  (the Anole-REN Specification, Section 11);
* legalizes new and changed cells with every other cell locked, and reroutes
  only their nets;
* extracts again and runs a second round for hold alone when hold misses.

The run on route-07's database took 8 min at 8 threads.

2 Results
=========

The table gives the flow's extracted slack in ns and the worst clock tree pin
slew in ps, each mode in a session of its own, before and after the ECO.

======================== ============ ============
Figure                   Before       After
======================== ============ ============
Setup, func, slow        -0.076       -0.068
Setup TNS, func, slow    -64.6        -55.7
Hold, func, fast         +0.002       +0.011
Hold, shift, slow        -0.034       +0.030
Clock tree pin, slow     82.4         72.5
Clock tree pin, typical  66.7         65.5
Slew or cap. misses      204          187
======================== ============ ============

The stage added 1,903 cells (hold and repair buffers), resized 525 (two of
them clock buffers), moved 2 and rewired 1,716, which is 4,146 of 204,534
instances (2.0%), under the 3% that the specification allows. The detailed
router ended with no violations. Hold buffers are 2.9% of the cell area and
SLVT cells 14.4% of all cells.

3 Misses and Trials
===================

* A first version ran slew repair in its second round too. The buffers it
  put into the crowded area over the map left the detailed router between 60
  and 110 violations after 16 iterations and 22 minutes, and the run was
  stopped. The later rounds now repair hold alone, so 187 slew or
  capacitance misses remain, on nets of 30 to 40 fF with long detours.
* Setup is not met. The worst paths are those of route-07 (runs/route-07.rst),
  and the ECO's sizing gained 8 ps on them.
* The clock tree pin over the limit is the input of a second-level buffer
  of the gated tree of the dispatch 1 wait register, on a long route.
  Upsizing its driver twice (BUFx8 to BUFx16f) brought it from 82.4 to
  72.5 ps at SS, inside the project's 75 ps.
