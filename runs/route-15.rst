.. ===========================================================================
.. route-15.rst
.. First routed base of the revised RTL
.. ===========================================================================

==========================================
route-15: Routed Base of the Revised RTL
==========================================

1 Run
=====

route-15 is ``make synth``, ``make final LAYOUT_THREADS=8`` and ``make
repair LAYOUT_THREADS=8`` from an empty build folder, on the RTL frozen at
``61fe363`` (synth-08, 118,911 cells) with the flow of place-07 and route-14
(map pins east, cluster buses in eight slices, the partial blockage at the
notch corner, slew repair at placement, tree and global route). The
pictures are ``route-15-units.png`` (cells by unit at global route),
``route-15-congestion.png`` (gcell use) and ``route-15-wires.png`` (the
repaired layout's wires).

Before these scripts were committed, the same netlist ran once through the
earlier flow of route-13, and its global route ended at 3,469 tracks of
overflow. The revised RTL adds a second CW entry and a skid register of 384
bits to each dispatch link, and the old floorplan led those buses through
the corridor at the notch corner. The flow of place-07 took the same netlist
to 22 tracks.

2 Results
=========

The table gives the flow's own figures at SS, with hold at FF. The repair
row is the repaired layout as the stage extracts it again.

==================== ========= ========= ======== ========= ===== ===========
Stage                WNS (ns)  TNS (ns)  Hold     Overflow  DRC   Area (um2)
==================== ========= ========= ======== ========= ===== ===========
Global route         -0.097    -0.261    +0.009   22        --    23,755
Final (route-15)     -0.053    -0.060    +0.008   --        0     23,755
Repair, hold only    -0.052    -0.060    +0.011   --        0     --
Repair (repair-02)   +0.010    0.000     +0.011   --        3     23,892
==================== ========= ========= ======== ========= ===== ===========

Two endpoints missed after routing: ``low_count[2]`` of count slice 7
(-0.053 ns), whose cells sit on both sides of the north count pair where the
last overflow lies, and ``disp0_uop[256]`` (-0.007 ns). The repair stage of
route-14 repaired hold alone, because on the earlier RTL setup repair cost
more than it gained. Here hold repair alone leaves both misses, so setup
repair is on again (``REPAIR_SETUP = 1``). It added 1,717 cells, resized
452 and rerouted 4,261 nets, and the router ended with 3 violations.

The ready inputs reach only their own links (``final_ready.rpt``):

=========== ========== ===========================================
Input       Endpoints  Worst slack at SS after routing (ps)
=========== ========== ===========================================
disp0_ready 397        +19.5
disp1_ready 397        +34.4
copy0_ready 47         +76.7
copy1_ready 47         +67.9
=========== ========== ===========================================

Other figures of the repaired base: 15.6% SLVT cells, hold cells 4.9% of
cell area, port registers within 12.3 ps of the mean clock arrival at SS,
and flip-flop skew of 33 ps at SS by ``make clock-skew`` (the Anole-REN
Specification, Section 8.4).

3 Slew
======

The repair stage counts the signal pins over 75 and 100 ps at each corner.
The 75 ps counts size the second stepping's ECO.

======== ========= ========= =========
Corner   Over 75   Over 100  Over cap
======== ========= ========= =========
SS       89        18        0
TT       42        11        0
FF       35        10        0
======== ========= ========= =========

route-13 had 621 pins over 75 ps and 133 over 100 ps at SS before its
repair. The target of no pin over 100 ps before the repair was not met.

4 Sign-off
==========

``signoff run signoff/anole_ren.toml --only slack,electrical`` on the
repaired base (repair.def) gave these lines::

   FAIL  slack        42 of 43 items passed, 1013 s
         fail pending/setup/func/SS: nothing fails under the pending row
         anole_ren:slack:setup/func/SS: remove the row
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 13 pins over; worst rebuffer126816/A 0.1631 ns
         (at most 0.1), load_slew137535/A 0.1589 ns (at most 0.1)
   figures: period_ns=1.0714 setup_slack_ns=0.017016 hold_slack_ns=0.011201

The only slack failure is the pending row of the earlier RTL's setup miss,
which has been removed. The table gives the figures of each mode and corner.
The worst hold path is the same register path in both modes' own reports
(``entry_uop_q[94]`` of CW entry 0 of link 0 at SS, ``skid_lanes_q[2]`` of
the decode queue at TT and FF).

====== ========== ========== ========== ========== ==========================
Mode   Setup SS   Setup TT   Setup FF   Hold SS    Hold TT, FF
====== ========== ========== ========== ========== ==========================
func   +0.017     +0.140     +0.200     +0.026     +0.017, +0.011
shift  +1.495     +1.657     +1.747     +0.026     +0.017, +0.011
====== ========== ========== ========== ========== ==========================

Slew is over 100 ps on 13 pins at SS, 9 at TT and 8 at FF, and capacitance
passes. The two worst pins are inputs of buffers at about (99, 166) um in
the north band beside the replica block, outside the congested corner.

5 Not Done
==========

The 3 routing violations that the repair's reroute left are not mended, and
the sign-off command's DRC, LVS, IR drop and timing audit were not run on
this layout. The whole sign-off run with ``--record`` is still to be made.
