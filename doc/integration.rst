.. ===========================================================================
.. integration.rst
.. Notes for integrating the block into the core
.. ===========================================================================

==============================
Anole-REN Integration Notes
==============================

Anole-REN sits between decode and the two four-wide clusters of each core,
with the reorder buffer in the notch at its southeast corner. Decode hands it
up to eight micro-ops per cycle, it sends renamed micro-ops and cross-cluster
copies to the clusters, and the reorder buffer returns commit releases,
checkpoint frees and squashes. The block is built from the RTL frozen at
commit ``61fe363``, with 240 physical registers in use in each cluster. These
notes give what the chip and the units around the block must provide. Ports,
fields and cycle rules are defined in the Anole-REN Interface, and the
floorplan and budgets in the Anole-REN Specification.

1 Pins
======

The pins of each interface lie on one edge, as the table gives. The counts
follow from the port widths of the top module, 1,715 signal pins in all.
The notch edges face the reorder buffer.

==================== ====================================== ======================== ====
Interface            Ports                                  Edge                     Pins
==================== ====================================== ======================== ====
Decode               ``dec_valid``, ``dec_uop``,            North                    585
                     ``dec_ready``
Cluster 0            ``disp0_*``, ``copy0_*``               West, above the count    432
                                                            band's macros
Cluster 1            ``disp1_*``, ``copy1_*``               East, above the notch    432
Commit               ``cmt_valid``, ``cmt_preg``,           Notch west edge          88
                     ``cmt_ckfree``
Squash               ``sq_valid``, ``sq_ckpt``, ``sq_keep`` Notch north edge         11
APB                  ``apb_*``                              South, west of the notch 81
Clocks and resets    ``clk``, ``rst_n``, ``pclk``,          South, west of the notch 4
                     ``presetn``
Scan                 ``scan_mode``, ``scan_en``,            South, west of the notch 82
                     ``scan_in``, ``scan_out``
==================== ====================================== ======================== ====

Each cluster edge carries 389 dispatch pins and 43 copy pins. A copy
operation is 20 bits, with the producer mark ``prod`` in bit 19, so each copy
bus is 40 bits wide. Decode pins lie between 33% and 84% of the width from
the west corner. Each cluster's micro-op and copy buses are spread in eight
equal slices, in name order, over the free part of its edge, and its valid
and ready pins may lie anywhere on that part.

The placer puts the pins of the north and south edges on M5 and M7, and
those of the west and east edges on M4 and M6. The commit pins stand on M4
along the notch's west edge, evenly spaced from south to north, lane by lane
with each ``cmt_valid`` bit beside its nine ``cmt_preg`` bits, and then the
eight ``cmt_ckfree`` bits. The squash pins stand on M5 along the notch's
north edge, in name order. Every pin keeps 0.072 um from the supply straps
of its layer.

The block uses every metal layer, M1 to M7 for signals and M8 and M9 for its
power mesh, so the chip routes no signal over it.

1.1 Notch
---------

The outline is a 387.5 by 241.9 um rectangle less the southeast notch of
135.6 by 108.0 um, which is kept for the reorder buffer (the Anole-REN
Specification, Section 8.1). The block places no cell, wire or grid in the
notch. It is covered by a placement blockage and by an obstruction on every
routing layer, and the standard-cell rows stop at its edge. The obstruction
steps back 0.08 um from the notch's west and north edges, where the commit
and squash pins stand 0.3 um deep on the block's side.

Note that the LEF abstract has the bounding rectangle as its outline and
blocks each layer that the block uses over the whole rectangle, the notch
included. The top level must open the notch in the abstract's obstructions
before it places the reorder buffer there.

2 Clocks
========

Two clocks enter the block. The SDC clock names are used by the sign-off
limits and must be kept. The table gives the periods in each mode.

========= ====== ================== ==================
SDC clock Port   ``func``           ``shift``
========= ====== ================== ==================
core_clk  clk    1.0714 ns          10 ns
apb_clk   pclk   10 ns              10 ns
========= ====== ================== ==================

The two clocks are asynchronous, and the block synchronizes the crossings
between them internally. In the shift mode both clocks come from the tester.

``clk`` runs at 933.3 MHz, ratio-locked at 1:1 to the LPDDR4X-3733 memory
controller clock, which runs at half the memory clock, so that the core's
crossings into the fabric stay synchronous. The block has no path to the
controller clock and needs only a ``clk`` period of at least 1.0714 ns, with
jitter inside the 32 ps setup uncertainty.

2.1 Corners and margins
-----------------------

The block is timed in both modes at the SS corner (0.63 V, 100 C), the TT
corner and the FF corner (0.77 V, 25 C). Cells and nets take 5% early and
late derates, and the SRAM macros 10%, because their views are typical
only. The margins of the two revisions are listed below (Section 12).

============================== ============ ================
Margin                         Base         Second stepping
============================== ============ ================
Setup uncertainty              32 ps        32 ps
Hold uncertainty               5 ps         10 ps
Max transition, signal nets    100 ps       75 ps
Max transition, clock nets     75 ps        75 ps
============================== ============ ================

2.2 Clock latency and skew
--------------------------

Port budgets count from the mean clock arrival at the block's registers, so
insertion delay is not part of them. The port registers are DQ in the north,
the dispatch and copy output registers at each cluster edge, and the commit
and squash registers at the notch. On the repaired base (run repair-09)
they lie within 22.2 ps of the mean arrival at SS and 16.6 ps at FF, by the
flow's own report. The table gives the late arrival of ``core_clk`` at the
flip-flops and its skew, as ``make clock-skew`` measured them on repair-09
over all 16,337 flip-flops of that clock. The second stepping keeps the
tree.

====== ========= ======
Corner Mean      Skew
====== ========= ======
SS     450 ps    33 ps
TT     333 ps    29 ps
FF     268 ps    30 ps
====== ========= ======

The chip balances its clock to decode, the clusters and the reorder buffer
against that mean arrival, which the timing models of Section 11 carry for
each corner.

3 Resets
========

Each clock domain has a separate reset, asserted asynchronously and released
through a two-stage synchronizer (``ren_reset_sync``) inside the block. The
table gives the minimum lengths. Both clocks must run while a reset is
asserted.

======== ======= ============== =============================================
Reset    Domain  Minimum length Clears
======== ======= ============== =============================================
rst_n    clk     2 ``clk``      Map, counts, checkpoints, pipeline, output
                                registers and event counters
presetn  pclk    2 ``pclk``     APB registers, ``CTRL`` back to 0x7
======== ======= ============== =============================================

The two resets are independent and may be asserted and released in either
order. At power-up both are asserted with both clocks running.

A core reset must be applied to decode, both clusters and the reorder buffer
together with the block. After it all map entries hold the zero mapping,
all registers are free and the next checkpoint entry is 0, which fits only an
empty core. The block ignores ``dec_valid``, ``cmt_*`` and ``sq_*`` at the
first two rising ``clk`` edges after ``rst_n`` rises, and at a third when
``rst_n`` rises within the synchronizer's recovery time before the first, so
the reorder buffer sends no release, free or squash before the fourth edge. ``dec_ready`` rises within four
``clk`` cycles.

An APB reset alone leaves the core renaming. The default enables reach the
core within four ``clk`` cycles. An APB access begun in the two ``pclk``
cycles after ``presetn`` rises takes wait states until the synchronized
reset has ended.

3.1 Port gating
---------------

Core flip-flops take the reset only at a clock edge. ``dec_ready`` and the
dispatch and copy valids are therefore gated at the pins (``ren_port_gate``,
one AND gate a pin) by a reset that asserts with ``rst_n``, without waiting
for an edge. Each edge has a reset synchronizer of its own beside its pins,
as the table gives, because the release of the main synchronizer reaches the
core flip-flops through a long buffer tree.

====== ====================== ====================== ==========================
Edge   Synchronizer           Gate                   Pins gated
====== ====================== ====================== ==========================
North  ``u_north_reset_sync`` ``u_port_gate_north``  ``dec_ready``
West   ``u_west_reset_sync``  ``u_port_gate_west``   ``disp0_valid[3:0]``,
                                                     ``copy0_valid[1:0]``
East   ``u_east_reset_sync``  ``u_port_gate_east``   ``disp1_valid[3:0]``,
                                                     ``copy1_valid[1:0]``
====== ====================== ====================== ==========================

The gated pins fall within the propagation delay from ``rst_n`` through the
clear pin of the edge's synchronizer and the gate. The functional
constraints bound every path from either reset to one core period,
1071.4 ps. At an output the bound counts the output delay, so each gated pin
falls within its block share of the port budget (Section 4), as its clocked
paths do. The APB outputs keep their 4 ns output delay on top of the core
period, which gives the bound from ``presetn`` to ``apb_pready`` and
``apb_pslverr`` that the Anole-REN Interface, Section 8, states. The micro-op
and copy buses are not gated. The release is synchronous, and the gated
flip-flops hold 0 through the reset and in the cycle of its release, so the
gate's release never changes a pin.

The timer follows a flip-flop's clear pin to its output only when
``sta_preset_clear_arcs_enabled`` is set, and the constraints of both modes
set it. Sign-off, the layout's repair and the hand-off timing models
therefore see these paths. A top-level run that reads the delivered
constraints takes the setting with them, for everything that it times.
``make reset-paths`` reports the worst path from each reset to each pin
that it reaches without a clock edge, on the repaired layout, in both modes
and at every corner. It fails where a pin has no path or misses its bound.

4 Port Timing
=============

Each budget is shared between the chip and the block, counted from the mean
clock arrival at the block's registers (Section 2.2). For an input, the
chip's share is the time from that arrival until the input is stable at the
pin. For an output, it is the time that the receiving unit needs from the
pin to its capturing edge. The block takes the rest of its clock's period
less 32 ps of setup uncertainty. The table gives both shares in the
functional mode.

========================== ========= ============ ============
Ports                      Direction Chip share   Block share
========================== ========= ============ ============
dec_valid, dec_uop         In        480 ps       559.4 ps
dec_ready                  Out       480 ps       559.4 ps
dispN_valid, dispN_uop     Out       540 ps       499.4 ps
dispN_ready                In        540 ps       499.4 ps
copyN_valid, copyN_op      Out       590 ps       449.4 ps
copyN_ready                In        590 ps       449.4 ps
cmt_valid, cmt_preg,       In        430 ps       609.4 ps
cmt_ckfree
sq_valid, sq_ckpt, sq_keep In        430 ps       609.4 ps
apb_*                      Both      4 ns         5968 ps
========================== ========= ============ ============

The minimum delays are 0 in both directions. Inputs may change at the mean
clock arrival, and outputs do not change before it. The micro-op and copy
buses come straight from flip-flops, and ``dec_ready`` and the valids pass
one reset gate after theirs (Section 3.1). Decode, commit and squash inputs
are registered before any logic. Each ready input reaches only registers of
its own link at its own edge, and no clock-gate enable.

The block is timed with a ``BUFx4_ASAP7_75t_R`` driving each input and
4 fF on every port. In the shift mode every port has 4 ns of input or output
delay against its own 10 ns clock, and the scan ports against both.

5 Decode
========

Decode presents a group on ``dec_valid`` with its valid lanes contiguous from
lane 0, in program order, and may change it in any cycle without a transfer.
It sets ``br`` on every micro-op after which the core may squash. A group
transferred in the cycle of ``sq_valid`` is discarded, so decode resends from
the corrected path once ``dec_ready`` rises again.

6 Clusters
==========

6.1 Dispatch
------------

Each cluster takes its micro-ops in program order, up to four a cycle. All
lanes with ``dispN_valid`` set transfer when ``dispN_ready`` is 1. A
micro-op with ``dst_z`` or ``dst_a`` set needs no execution for its
destination.

6.2 Copies
----------

A copy on ``copyC`` names a register whose home is cluster C. Cluster C reads
it and writes the value into the other cluster's copy of the register file.
Copies for cluster 1 therefore arrive on ``copy0`` and those for cluster 0 on
``copy1``. The block makes a copy transfer in an earlier cycle than any
micro-op that needs it, but the clusters must hold the consumer until the
copy's write is done, as for any producer. A copy can be redundant, for
example after a squash, and executing it does no harm.

A copy can transfer before its producer has left on the home dispatch link,
and it then carries ``prod`` = 1. The home cluster must follow the rules of
the Anole-REN Interface, Section 3.5:

* It accepts every copy without waiting for dispatch, and never makes
  ``copyC_ready`` depend on ``dispC_valid``, to avoid a deadlock between
  the two links.
* In one cycle it takes the dispatch lanes before the copy lanes.
* It holds a copy with ``prod`` = 1 until the micro-op that allocates
  ``preg`` arrives on its dispatch link, and sends the value that micro-op
  writes. It must be able to hold 16 such copies, so that it never drops
  ``copyC_ready`` for them.

6.3 Squash
----------

Micro-ops and copies younger than a squash point may still transfer in the
cycle of ``sq_valid`` and in the next. Each cluster discards them by their
age tag, with the definition of younger in the Anole-REN Interface,
Section 5, which orders the allocated entries in a circle from the oldest
one. A tag that names an entry that is not allocated, the one just before
the oldest, is older than every point. A held copy whose producer has not
arrived is discarded in the same way. A held copy whose producer has arrived
is kept or discarded with that producer, whatever its tag, because the entry
that the tag names may have been freed and allocated again by then. From the
second cycle after ``sq_valid`` no younger entry is presented.

Older micro-ops and copies still held in the block's output registers stay
presented after the squash and must be accepted as normal. A link may drop
``valid`` without a transfer only in the cycle after ``sq_valid``.

7 Reorder Buffer
================

7.1 Commit releases
-------------------

For each committed micro-op with ``dst_v`` = 1 and ``old_z`` = 0, the
reorder buffer sends one release of ``old`` on a commit slot
(``cmt_valid[j]`` and ``cmt_preg[j]``). Eliminated moves and zeroing idioms
release their ``old`` like any other micro-op. Up to eight releases may be
sent in a cycle, and several may name one register. A micro-op discarded by
a squash is never released. A release of a register whose count is 0 is a
protocol error. Registers return to the free queues only through releases,
so late releases stall rename.

7.2 Checkpoint frees
--------------------

Each set bit of ``cmt_ckfree`` frees the oldest allocated checkpoint entry.
The reorder buffer frees an entry once no squash can name it, which is when
the last micro-op with ``br`` that remains in its group has committed. It
learns the entries from the age tags, since the micro-ops of an entry's group
carry ``ingrp`` = 1. Entries after the point of a squash are freed by the
squash and must not be freed again. Rename waits when all 64 entries are
allocated, and also when 63 are while the block still holds a micro-op or
copy older than the oldest entry (the Anole-REN Interface, Section 3.7).
A free and a squash in one cycle follow the Anole-REN Interface, Section 6.

7.3 Squash requests
-------------------

A squash after a micro-op with ``br`` is sent as ``sq_ckpt`` = the
micro-op's ``ckpt`` and ``sq_keep`` = its ``slot`` + 1. Such a micro-op
always has ``ingrp`` = 1, so its tag names the entry of its own group. A keep
of 0 squashes the whole group of the entry. One squash can be sent per cycle,
and the oldest should be sent first when several are pending.

The block ignores a squash whose point is not older than one still being
restored, or whose entry is free. After the restore ends, however, it takes
a squash on the restored entry with a larger keep. The reorder buffer must
therefore send no squash for a micro-op that an earlier squash discarded.

The reorder buffer takes ``sq_ckpt`` and ``sq_keep`` from a micro-op that
has transferred on a dispatch link, so a squash never names a group whose
first bundle has not left the copy scheduler.

The block accepts decode again four cycles after ``sq_valid``, within the
specification's bound of seven.

8 APB
=====

The register map is in the Anole-REN Interface, Section 7. ``CTRL`` resets
to 0x7, with move elimination, zeroing idioms and event counting enabled,
and a write reaches rename within four ``clk`` cycles. ``CTRL`` and
``STATUS`` take no wait state. Counter reads and ``CLEAR`` writes cross into
the core domain and take wait states. They end with ``apb_pslverr`` while
the core is in reset, which ``STATUS[0]`` shows.

The core's reset reaches the APB domain through a two-stage synchronizer.
``STATUS[0]`` and the errors both come from its output, so ``STATUS[0]``
changes only at a rising ``pclk`` edge, a few edges after ``rst_n`` (the
Anole-REN Interface, Section 8). The counter request enters the core domain
through a two-stage synchronizer. The APB reset leaves the request, its clear
flag and its counter index alone: the request falls only once acknowledged,
and the flag and index load only when a request starts after the last
handshake has returned to zero. They therefore hold from before the
synchronized request rises until it falls, at any ``clk`` period, and the
core reads them without a synchronizer. A ``CLEAR`` write that an APB reset
ends therefore clears every counter or none.

9 Power
=======

The block has one supply, ``VDD`` and ``VSS``, with no power domain or
retention. Its timing and drop limits apply at 0.63 V at the SS corner. The
14 SRAM macros are taken at 1.8 mW each, 25.2 mW together, an estimate.

9.1 Grid and bump sites
-----------------------

The standard-cell rows have M1 and M2 followpin rails, which via stacks
join to M5 straps and on to the mesh. The M8 and M9 mesh covers the block
outside the notch, with the straps in the table. Each pitch holds one VDD
and one VSS strap.

===== ========== ======= ======= ======== =======
Layer Direction  Width   Spacing Pitch    Offset
===== ========== ======= ======= ======== =======
M8    Horizontal 1.6 um  1.6 um  10.8 um  4.32 um
M9    Vertical   1.6 um  1.6 um  8.64 um  4.32 um
===== ========== ======= ======= ======== =======

The mesh is fed from bump sites over the block. The sites are 16 um pads on a
40 um checkerboard centred on the die, VDD and VSS alternating, clear of
the edges and the notch. The drop analysis feeds each site at points on the
M9 straps of its net under the pad. The feed list used at sign-off was made
from the outline of run route-21 and holds 22 VDD and 23 VSS sites.

9.2 IR drop
-----------

The block is flat, so the whole static drop limit of 2% per rail, 12.6 mV,
belongs to it and is counted from the bump sites. The chip's drop to those
sites is outside that budget.

The sign-off command's drop analysis on the repaired base (repair-09, run
signoff-16) gave a worst static drop of 1.58% (10.0 mV) on VDD and 1.74%
(10.9 mV) on VSS at SS, against the 2% limit, and the same on the second
stepping (eco2-07, signoff-17).

10 Scan
=======

The scan ports are on the south edge. In test, ``scan_mode`` is held at 1,
which bypasses every reset synchronizer, the port-gate synchronizers
included, so that ``rst_n`` and ``presetn`` reach the flip-flops directly.
``scan_en`` is 1 while shifting at 100 MHz and opens every clock gate. Both
are 0 in functional operation.

The layout stitches 40 chains by location after global placement. Each chain
lies in one clock domain, so the tester shifts the two domains with no
lockup latch between them. The chains are shared between the domains in
proportion to their flip-flops, at least one each, and the core clock's
chains take the lower port indices. Within a domain the chains are of nearly
equal length. Synchronizer flip-flops, and any flip-flop fed straight from
the other domain with the one after it, are kept out of the chains, and the
macros are not scanned. The layout's chain report lists each chain's domain
and length.

11 Hand-off Views
=================

Each revision is handed over as the views that ``make views
VIEWS_REVISION=base`` or ``VIEWS_REVISION=eco`` builds, eco by default. The
target reads the final database of the revision's stage, the repair stage of
the base flow or the ECO stage, which must already exist. It empties
``build/views/base`` or ``build/views/eco`` and writes the files in the
table there, with its logs in a ``work`` folder. The views are built on
demand and are never committed.

=========================== ==================================================
File                        Content
=========================== ==================================================
anole_ren.gds               Final layout of the stage
anole_ren.lef               Abstract with the pins and the blocked layers
anole_ren_MODE_CORNER.lib   Timing model of one mode at one corner, six in
                            all (``func`` and ``shift`` at SS, TT and FF)
anole_ren.v                 Final Verilog netlist, with the scan chains
anole_ren_pg.v              The same netlist with the supply pins
anole_ren_CORNER.spef       Parasitics for SS, TT and FF
anole_ren_MODE.sdc          Constraints of ``func`` and ``shift``
check.rpt                   Check of the views against the stage's DEF
=========================== ==================================================

Each timing model is written in a session of its own, in which only that
corner's libraries are read, because with several corners in one session
every model takes the slow clock-to-output. The session reads the routed
database, the extracted parasitics and a copy of the mode's SDC without
``set_driving_cell``, with the clocks propagated. The driving cell is left
out because its delay on the clock port, about 25 ps, would enter every arc
and make hold at the top look better than it is.

The kit has one set of RC rules, so the three SPEF files hold the same
extraction under each corner's name. Each SDC is the mode's own, and for the
ECO revision it is followed by the second stepping's margins. The delivered
SDC keeps ``set_driving_cell`` and ``set_load``. It sources the sign-off
command's SDC helper, which sets each port delay against the register nearest
the mean clock arrival, so it can be read only where that helper is
installed.

The check compares the pins of the abstract and of each of the six models
with the DEF, and the abstract's size with the die. It fails the build on
any difference and on a view that is missing or empty. It also reads each
model's clock-to-output arcs: in each mode, the median over the outputs of
each pin's largest clock-to-output delay must fall by at least 5% from SS
to TT and again from TT to FF, so that a fast model written with the slow
corner's delays, which would hide hold misses at the top, fails the build.
``make views-probe`` copies the built views with the slow models under the
fast names and passes only if the check fails on the copy. On the layouts
of the RTL frozen at ``2ea5944``, repair-09 and eco2-07, the views of both
revisions were built and the check passed on each, with a 387.504 by
241.92 um abstract and 1,715 signal pins in the abstract, the DEF and every
model, and the probe failed the check on both. The medians over the 935
outputs with such arcs, in the functional mode at SS, TT and FF, were
940.5, 679.0 and 528.0 ps on repair-09 and 940.4, 678.5 and 527.3 ps on
eco2-07. The timing models carry arcs from
``rst_n`` and ``presetn`` to the pins that the resets pull down without a
clock edge, which the build checks.

12 Revisions
============

The block is handed over in two revisions built from the same RTL, the base
for first silicon and the second stepping. The second stepping is an ECO on
the routed base database, and its netlist is the base's with the ECO's added
and resized cells. The table lists what differs.

=========================== ============================ ==============================
Item                        Base                         Second stepping
=========================== ============================ ==============================
Database                    Repair stage of the base     ECO on the repair stage's
                            flow (repair-09)             database (eco2-07)
Hold uncertainty            5 ps                         10 ps
Max transition, signal nets 100 ps                       75 ps
Max transition, clock nets  75 ps                        75 ps
Clock tree, macros, pins    Built by the flow            Frozen at the base's
Cells                       Built by the flow            115 added, 173 resized, 17
                                                         moved, 486 instances touched
                                                         (0.21%)
=========================== ============================ ==============================

Setup uncertainty is 32 ps in both. The two revisions of the RTL frozen
at ``2ea5944`` are built at 52% starting utilization (runs/route-21.rst).
No whole sign-off run has ended on them, so they are not signed off
(runs/signoff-14.rst). Those of the earlier RTL (``61fe363``), repair-05 and eco2-03 with 30
cells added and 116 instances touched, were signed off by the whole runs
signoff-05 and signoff-06 of the two configurations, the second stepping's
with 10 ps of hold uncertainty and a 75 ps transition limit, each SIGNOFF
PASS (runs/signoff-06.rst). Release 1.0, commit ``d24e332`` with that RTL,
passed ``make signoff`` with the release bars (runs/signoff-08.rst).
