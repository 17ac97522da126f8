.. ===========================================================================
.. place-03.rst
.. Long-path fixes in the RTL and their placement
.. ===========================================================================

==========================================
place-03 to place-05: Long-Path Fixes
==========================================

1 Changes
=========

place-02 failed by 0.322 ns, with 2,195 failing endpoints in the count
array, 512 in the replica array and 316 in the map. Commit ``d974f5a``
changed the RTL as follows.

* Each count slice keeps its own copies of the allocation, alias and release
  request registers, each a slice-hit bit and a 6-bit offset, loaded one
  cycle early. The replay is formed in c2 from the map macro's output.
* Free-queue heads come from registers, and fill and positions from one-hot
  codes.
* The idiom detector registers the move candidates and the count check as two
  8-bit sets. Rename picks the first four aliases and computes the allocation
  ranks from them.
* Replica picks and copy sets are registered before they apply. The look-up
  compares its index with the pending updates, so every observer sees the
  same state as before.
* The late copy ready reaches one register copy of ``cs_ready`` only.

All twelve bench runs pass on that commit. Synthesis gives 111,473 cells and
12,620 flip-flops. Commit ``046e354`` then built the scan-enable tree after
repair and moved the decode pins to the middle of the north edge.

2 Results
=========

All three runs used the netlist of commit ``d974f5a`` at four threads.

=================== ======== ========= ============ ===============================
Run                 WNS (ns) TNS (ns)  Failing      Layout change
=================== ======== ========= ============ ===============================
place-02 (before)   -0.322   -335.1    3,588        none (commit ``7575fba``)
place-03            -0.385   -58.4     --           none
place-04            -0.329   -60.1     about 780    tree after repair, decode pins
place-05            -0.636   -103.3    --           placement regions, not kept
=================== ======== ========= ============ ===============================

Total negative slack fell by a factor of 5.6 and the count array's failing
endpoints from 2,195 to 230. place-05 put the link output registers in
regions along their edges and the map between the bands. The placer then
packed the macro channels to 62 to 72%, over the 50% target, and the slack
got worse, so the regions were dropped.

3 Worst Path
============

The worst path of place-04 is the idiom detector's count check.

::

   u_rename.u_map.entry_q[24][6]/QN                80
   32:1 map read (AO222, OR4, OR5)                435
   repeaters across the die                       715
   register decode and 512:1 count-flag select   1225
   repeaters back                                1337
   u_idiom.id_margin[2]/D                        1346   slack -329

About 0.38 ns of it is wire. The map flip-flops sit in the north-east
(x 334 um, y 188 um) and the count slices in the west and south-west, so the
look-up crosses the die and comes back within one cycle. The count check
cannot take a register stage without widening the alias window beyond 15
(the Anole-REN Microarchitecture, Section 2.1). The fix left for the next
round is a look-up inside each slice, with the source register broadcast to
the slices and one bit a move returned from each.

4 Not Checked
=============

No clock tree or routing was run on these placements. Hold was not analysed
at the fast corner.
