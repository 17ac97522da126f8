.. ===========================================================================
.. eco2-01.rst
.. Second stepping ECO on the routed base
.. ===========================================================================

==============================================
eco2-01: Second Stepping Margins on the Base
==============================================

1 Start
=======

The second stepping raises hold uncertainty from 5 to 10 ps and lowers the
transition limit from 100 to 75 ps on signal nets (clock paths were already
held to 75 ps). ``make eco`` ran on the best routed base, eco-03 of the base
flow, copied into the build folder as the repair stage's results. The base
has 209,120 instances without fill. The first report reads that base with
the ECO's constraints, one mode a session:

========= ========== ========== ========= =========== =============
Mode      Corner     Setup WNS  Hold WNS  Hold misses Pins > 75 ps
========= ========== ========== ========= =========== =============
func      SS         0.000      +0.022    0           645
func      TT         +0.106     +0.013    0           204
func      FF         +0.159     +0.007    0           166
shift     SS         +1.502     +0.022    0           645
shift     TT         +1.660     +0.013    0           204
shift     FF         +1.747     +0.007    0           166
========= ========== ========== ========= =========== =============

Slack is in ns. Hold already holds at 10 ps, because the base was repaired
to a 5 ps margin over its 5 ps uncertainty. Slew is the whole task. The
worst pins reach 241 ps, and 168 of the 626 cells with a slow input lie in
a 22 by 28 um box over the notch's northwest corner, where the base is
routed to the limit (the global router's tightest area, near 245, 104 um).

2 Attempts
==========

Each attempt below ran the whole script. Setup is by the flow at SS after
the step named.

========================================== ============ ===================================
Attempt                                    Setup (ns)   Outcome
========================================== ============ ===================================
Router's slew repair, hold repair with     -0.074,      10,345 nets lost wires; detailed
padding, setup repair                      then -0.010  routing kept 160 violations at the
                                                        corner after 35 iterations; stopped
Drivers upsized first, nets with a pin in  +0.001       350 violations at the corner after
the box held from buffering                             17 iterations; stopped
Box nets and their cells untouched, box    -0.044       routed clean in 10 minutes, but a
capacity cut by 90%                        after route  tree buffer moved one row and an
                                                        inverter six rows
As above, tree cells fixed, moves undone   --           5 to 25 violations after 41 and 42
before legalization (two variants)                      iterations; stopped
Box capacity cut by 100%, Vt swaps after   -0.051       routed clean; this run
route, swapped nets routed again                        
========================================== ============ ===================================

The router's slew repair shrinks the loads of a slow net as well as
buffering it, and costs up to 160 ps of setup on the ready-input paths.
Upsizing the driver within its family (up to five steps) cost no setup, and
cut the slow pins from 648 to 384 before any buffer was added. Hold repair
without ``-hold_missed_only`` padded 1,814 endpoints that already met the
margin, so that option stays.

3 Change
========

``eco/eco.tcl`` runs, on the base database with the functional constraints,
the shift paths' hold and ``eco/anole_ren_eco.sdc``:

* Every cell on a clock net, the clock nets and the macros are dont_touch
  and placed as fixed (14,272 cells on 1,128 nets) until the database is
  written.
* The nets with a pin in the box (235, 95) to (257, 123) um and every cell
  on them (3,302 nets, 5,938 cells) are left as they are, and global routing
  has no capacity in the box for rerouted nets.
* Drivers of slow nets are upsized (520 changes), the router's slew repair
  buffers the rest, hold is repaired where it misses, and setup repair
  follows (+0.0% area).
* Cells that the repair moved go back to their base place, and new and
  resized cells are legalized among locked neighbours.
* Touched nets alone are rerouted (1,458), then extracted.
* Setup lost on the longer reroutes is mended by Vt swaps (47 cells), whose
  nets (74) are routed again. Without that second route two nets were left
  open and the final extraction stopped on them.

4 Results
=========

Detailed routing ended with no violation. The report after the ECO, with
the same constraints, one mode a session:

========= ========== ========== ========= =========== =============
Mode      Corner     Setup WNS  Hold WNS  Setup ends  Pins > 75 ps
========= ========== ========== ========= =========== =============
func      SS         -0.048     +0.021    62          373
func      TT         +0.092     +0.013    0           145
func      FF         +0.154     +0.007    0           115
shift     SS         +1.502     +0.021    0           373
shift     TT         +1.660     +0.013    0           145
shift     FF         +1.747     +0.007    0           115
========= ========== ========== ========= =========== =============

``eco/eco_changes.py`` compares the ECO's DEF with the base's:

::

  added                           359
  resized                         506
  moved                            92
  rewired                         369
  removed                           0
  touched                        1223   0.58% of the base (limit 3.0%)
  largest move                      6 rows, 2.592 um (rebuffer151723)
  nets with new wiring           8482 of 211223
  clock tree cells              14272

  FAIL: 1 faults
    rebuffer151723 moved 6 rows, over 3

The script failed once before on a copy of the base DEF with one tree
buffer moved five rows (both faults reported, exit 1). The clock tree,
macros and pins are unchanged. Wiring changed on 8,482 nets, though only
1,532 were rerouted, because the detailed router also moves neighbouring
wires.

5 Open
======

The ECO does not meet the second stepping yet:

* Setup misses by 48 ps at SS on 62 endpoints (the dispatch output ports
  and the wait registers), because the nets rerouted round the box came out
  longer than the repair estimated. A second repair round on the extracted
  wires routed for over half an hour without closing and was left out.
* 373 pins stay over 75 ps at SS, 163 of them inside the box and 314 within
  the band from 200 to 290 um and 85 to 135 um around it. The box needs more
  room (a wider channel at the notch corner in the base floorplan) before an
  ECO can repair it.
* ``rebuffer151723`` (INVx13 to CKINVDCx16) was legalized six rows away.

6 Equivalence, Sign-off and Views
=================================

``make equiv-eco`` proved ``build/layout/eco.v`` equal to the frozen RTL
in 37 s (exit 0, "No difference was found", 14 macros compared at their
pins, ``scan_en`` held at 0).

``signoff run signoff/anole_ren_eco.toml --only slack,electrical`` took 17
minutes. Its hold reports show the 10 ps uncertainty. Its lines:

::

  FAIL  electrical   7 of 13 items passed, 993 s
        fail slew/func/SS: 271 pins over; worst u_back.u_dispatch1.out_uop_q[166]$_SDFFE_PP0P_/SI 0.2538 ns (at most 0.075)
        fail slew/func/TT: 127 pins over; worst rebuffer26987/A 0.2388 ns (at most 0.075)
        fail slew/func/FF: 103 pins over; worst rebuffer26987/A 0.2492 ns (at most 0.075)
        (the same three in shift mode)
  FAIL  slack        41 of 42 items passed, 994 s
        fail setup/func/SS: -0.009574 ns (at least 0), disp0_ready to u_back.u_dispatch0.wait_uop_q[238]$_SDFFE_PP0P_/D; 20 of 29404 endpoints miss
  figures: period_ns=1.0714 setup_slack_ns=-0.009574 hold_slack_ns=0.006398

Sign-off reads setup 38 ps better than the flow on this layout (-0.0096
against -0.048 ns), and hold at FF as +0.006 ns. Both misses stand in the
pending list under ``anole_ren_eco``, and the moved inverter under
``eco-moves``. The other sign-off checks were not run on this layout.

``make views`` built the GDS, LEF abstract, six timing models, both
netlists, SPEF and SDC of each revision in about a minute each, and
``handoff/check_views.py`` passed on both (1,711 signal pins in the LEF and
the DEF, one die size). A copy with ``dec_ready`` taken out of the LEF
failed it. The output delay of ``dec_ready`` reads 651, 470 and 368 ps at
SS, TT and FF, each model written in a session with one corner.
