.. ===========================================================================
.. eco2-02.rst
.. Second stepping ECO on the repaired base of the revised RTL
.. ===========================================================================

==================================================
eco2-02: Second Stepping on the Revised RTL's Base
==================================================

1 Start
=======

``make eco`` ran on repair-02, the repaired base of the RTL frozen at
``61fe363`` (runs/route-15.rst), with the scripts of ``eco/`` and the
second stepping's margins: 10 ps of hold uncertainty and a 75 ps transition
limit (``eco/anole_ren_eco.sdc``). The base has 211,179 instances without
fill. The first report reads the base with those constraints, one mode a
session.

========= ========== ========== ========= =========== =============
Mode      Corner     Setup WNS  Hold WNS  Hold misses Pins > 75 ps
========= ========== ========== ========= =========== =============
func      SS         +0.010     +0.020    0           89
func      TT         +0.140     +0.012    0           42
func      FF         +0.201     +0.006    0           35
shift     SS         +1.474     +0.020    0           89
shift     TT         +1.642     +0.012    0           42
shift     FF         +1.736     +0.006    0           35
========= ========== ========== ========= =========== =============

Slack is in ns. Hold already holds at 10 ps of uncertainty, so slew is the
whole task. The base brings 89 pins over 75 ps at SS, against 645 on the
earlier RTL's base (eco2-01).

2 Runs
======

Each run below is the whole script. The figures are the ECO's own report
after the ECO at SS.

=================================================== ========= ======= ===========
Run                                                 Setup     > 75 ps Largest move
=================================================== ========= ======= ===========
Script of eco2-01 unchanged                         +0.010    65      7 rows
Resized cells legalized over three rows put back    +0.001    79      3 rows
As above, without the untouched box at the notch    -0.003    63      3 rows
corner (``ECO_HOTSPOT = 0 0 0 0``)
=================================================== ========= ======= ===========

The first run failed the project's own check: the legalizer took one
resized buffer (``load_slew137527``) seven rows from its base place, though
``detailed_placement`` was given one micron of vertical displacement. The
script now puts a resized cell that lands more than three rows away back to
its base master and place, and legalizes the rest again around it (commit
``b8764c9``). The runs then differ in slew by the detailed router's
outcome: the repair leaves 26 to 29 pins over 75 ps at SS in its estimate,
the reroute of the touched nets raises that to 58 to 64, and the Vt swaps
that mend setup after the reroute add some more. Without the untouched box
the reroute leaves fewer slow pins, but setup ends 3 ps short at SS, so the
box stays.

3 Result
========

The committed script (second row) touches 338 instances, 0.16% of the
base: 93 added, 131 resized, 67 moved and 73 rewired, with the largest move
three rows. The clock tree (15,868 cells), macros and pins are unchanged,
and detailed routing ended with no violation. ``make equiv-eco`` proved the
ECO netlist equivalent to the RTL (exit 0).

The sign-off command's slack and electrical groups were started on this
layout, but their run was cut short and left no report. The base then
changed (repair-04 and repair-05), so no sign-off figure of eco2-02 was
recorded.

4 Open
======

The ECO does not meet the second stepping's transition limit: 79 pins
over 75 ps at SS (45 at TT, 36 at FF). Almost all of them lie on nets that
cross the north count pair, whose cause and fix are recorded in
repair-04.rst and route-16.rst. The ECO on the new base is eco2-03.
