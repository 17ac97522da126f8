.. ===========================================================================
.. specification.rst
.. Specification with floorplan, clocking and budgets
.. ===========================================================================

=========================
Anole-REN Specification
=========================

Anole-REN is the rename stage of a clustered eight-wide application core. It
takes up to eight decoded micro-ops per cycle, renames their registers
through a 32-entry map, removes zeroing idioms and up to four register moves
per group by aliasing, and keeps a reference count for each of 480 physical
registers. When a consumer's cluster lacks a value, the block sends a copy
across. It checkpoints its state at each group that holds a branch and
restores it on a squash. Renamed micro-ops leave for two four-wide clusters.

The block is built in ASAP7 at 933.3 MHz (1.0714 ns) from about 135,000
cells and 14 ``fakeram7_64x256`` SRAM macros. It is flat, with one level and one
top module, both named ``anole_ren``. Each of the eight cores of the chip
holds one. The ports and everything seen at them are defined in the
Anole-REN Interface, and the module boundaries and pipeline in the Anole-REN
Microarchitecture. This document gives the plan around them.

1 Targets
=========

The targets apply at the SS corner, 0.63 V and 100 C with 5% OCV, and
hold is also met at the FF corner. The second stepping tightens two of them
through an ECO on the routed base database (Section 11). The table lists
the targets.

=============================== ========================= =====================
Target                          Base                      After the ECO
=============================== ========================= =====================
Core clock ``core_clk``         1.0714 ns (933.3 MHz)     Same
APB clock ``apb_clk``           10 ns, asynchronous       Same
Scan shift, both clocks         10 ns (100 MHz)           Same
Setup uncertainty               32 ps                     32 ps
Hold uncertainty                5 ps                      10 ps
Max transition, signal nets     100 ps                    75 ps
Max transition, clock nets      75 ps                     75 ps
Signal layers                   M1 to M7                  Same
Power layers                    M8 and M9                 Same
SLVT cells                      At most 25% of cells      Same
Hold buffers                    Under 10% of cell area    Same
Static IR drop                  2% of supply per rail     Same
Sustained throughput            8 micro-ops per cycle     Same
Dispatch latency                At most 6 cycles          Same
Squash latency                  At most 7 cycles          Same
=============================== ========================= =====================

Port delays are given in Section 3 and the outline in Section 8.1.

2 Clocks, Resets and Modes
==========================

2.1 Clocks
----------

Two clocks enter the block. The SDC clock names are used by the sign-off
limits and must be kept.

============ ====== ================================== ==============
SDC clock    Port   Functional mode (``func``)         Shift mode
============ ====== ================================== ==============
core_clk     clk    1.0714 ns, ratio-locked to the     10 ns
                    memory controller clock
apb_clk      pclk   10 ns, asynchronous to core_clk    10 ns
============ ====== ================================== ==============

The core clock is ratio-locked to the clock of the LPDDR4X-3733 memory
controller, so that the core's crossings into the fabric stay synchronous.
The block has no path to that clock itself. What the lock asks of the chip
is given in the Anole-REN Integration Notes, Section 2.

Clock gates are ``ICGx1_ASAP7_75t_L`` cells behind ``ren_clock_gate``, with
the test enable on ``scan_en``.

2.2 Modes
---------

The modes are ``func`` and ``shift``, with one SDC each. In ``shift`` both
``scan_mode`` and ``scan_en`` are 1 and both clocks run at 100 MHz. Chains
never mix clock domains, so shift needs no lockup latches.

2.3 Resets
----------

Each domain has its own active-low reset, ``rst_n`` for the core and
``presetn`` for APB. Each is asserted asynchronously and released through a
two-stage reset synchronizer (``ren_reset_sync``). Core flip-flops use the
synchronized ``reset`` synchronously, because ASAP7 scan flip-flops have no
asynchronous reset. Only the reset synchronizers have an asynchronous reset.
The minimum lengths, and what a reset of one domain alone does, are given in
the Anole-REN Interface, Section 8.

Core flip-flops take the reset only at a clock edge, so ``dec_ready`` and
the dispatch and copy valids are also gated at the pins (``ren_port_gate``)
by a reset that asserts with ``rst_n``. Each edge has its own reset
synchronizer for this gate (``u_north_reset_sync``, ``u_west_reset_sync``,
``u_east_reset_sync``), placed beside its pins, because the release of the
main synchronizer reaches every core flip-flop through a long buffer tree.
The gated flip-flops hold 0 through the reset and in the cycle of its
release, so the gate's release timing never changes a pin.

2.4 Clock-domain crossings
--------------------------

Three kinds of signal cross between the domains, as the table gives.

======================== ============= ==========================================
Signal                   Direction     Scheme
======================== ============= ==========================================
CTRL enables             APB to core   Two-flop synchronizer (``ren_sync``)
Counter read and CLEAR   Both          Toggle handshake, value held stable
                                       while the synchronized request is
                                       acknowledged
Core in reset            Core to APB   Flag set asynchronously by ``rst_n``,
                                       released through a synchronizer
======================== ============= ==========================================

The event counters are incremented in the core domain. A read that a core
reset interrupts before its value is captured ends with ``apb_pslverr``, and
a value captured across a reset is never returned with OKAY (Anole-REN
Interface, Section 7).

3 Interfaces
============

Each interface has a separate port prefix and die edge. Ports and fields
are given in the Anole-REN Interface, Sections 1 and 2. Each delay below is
the specification's input and output delay, and it applies to both
directions of its interface in ``func``. The budgets derived from them are
in Section 10.4.

==================== ========== ============================ ========
Interface            Prefix     Edge                         Delay
==================== ========== ============================ ========
Decode               ``dec_``   North                        480 ps
Cluster 0 dispatch   ``disp0_`` West                         540 ps
Cluster 1 dispatch   ``disp1_`` East, above the notch        540 ps
Cluster 0 copies     ``copy0_`` West                         590 ps
Cluster 1 copies     ``copy1_`` East, above the notch        590 ps
Commit               ``cmt_``   Notch west edge              430 ps
Squash               ``sq_``    Notch north edge             430 ps
APB                  ``apb_``   South                        4 ns
Clocks and resets    none       South                        none
Scan                 ``scan_``  South                        none
==================== ========== ============================ ========

4 Sizing
========

The sizing parameter ``PREGS_PER_CLUSTER`` sets the physical registers in use
in each cluster. Its accepted range is 240 to 288, and the block is built at
240. Register numbers keep 256 numbers a cluster, with the cluster in bit 8,
so that every port field and macro word keeps its width. Each cluster has
four count slices of 64 numbers, and the first 60 numbers of each slice are
in use. The unused numbers and what the block does with them are given in
the Anole-REN Interface, Sections 2.2 and 3.4. They have no flip-flops, and
their fields in the macro words are written as 0 and ignored on a restore.

The sizes that follow from the parameter are listed below.

========================================== ======= ====================
Item                                       Value   Package parameter
========================================== ======= ====================
Registers in use per cluster               240     ``PREGS_PER_CLUSTER``
Registers in use                           480     ``PREGS_USED``
Register numbers per cluster               256     ``CLUSTER_NUMBERS``
Register numbers (9 bits)                  512     ``PREGS``
Count slices (four per cluster)            8       ``SLICES``
Numbers per slice                          64      ``SLICE_REGS``
Registers in use per slice                 60      ``SLICE_USED``
Count flip-flops (A, R, reserve, low flag) 4,800
Replica flip-flops (other, group, slot)    2,400
Count / replica / map macros               8/4/2
========================================== ======= ====================

4.1 Allocation rate
-------------------

Each slice picks at most one free register a cycle into its cluster's free
queue, and a released register returns to the slice that holds its number.
A cluster renames at most four micro-ops a cycle, so it needs at most four
new registers a cycle, which is one from each of its slices.

In normal operation the four slices stay balanced. While each slice of a
cluster has a free register, each gives one a cycle, so the slices are drawn
on equally, and commits return the registers in about the order in which
they were taken. With ``n`` registers of a cluster in use, each slice then
holds about ``n/4`` of them and has ``60 - n/4`` free. Every slice keeps a
free register up to about 236 in use, so the cluster is supplied at four
registers a cycle until fewer than four of its 240 registers are free. At
200 in use, for example, each slice still has about 10 free.

A slice that runs dry offers nothing until one of its own registers is
released, and the other three supply three a cycle. The free queue holds up
to 16 registers and takes picks while it holds 12 or fewer, so at the full
demand of four a cycle it covers the shortfall of one a cycle for about nine
cycles before rename waits. The dry slice gains registers while the others
lose theirs, so the imbalance corrects itself. In the worst case the values
that stay live all come from three slices, for example when three of every
four results live long. The fourth slice then supplies the cluster alone at
one register a cycle, with up to 60 free. The rate at high occupancy is
therefore measured by a sustained run at high register occupancy that
reports the cycles in which rename waits for free registers (STALLFREE,
Anole-REN Interface, Section 7).

4.2 Cell count
--------------

The block was planned at about 50,000 cells. The first synthesis at 256
registers per cluster gave 123,027, and the planned count is corrected here
from the measured units. The table gives the cells of each unit of the RTL
frozen at ``2ea5944`` (Section 12) from a synthesis that keeps the units as
modules and otherwise runs the flat synthesis's own script and settings
(``make unit-cells``, run synth-11), beside the flat netlist of the same RTL
(synth-10). The kept borders stop some sharing, so their total lies about 2%
above the flat count.

=============================== ======= ===================================
Unit                            Cells   Grows with
=============================== ======= ===================================
Count array (8 slices)          48,156  Registers (100 cells each)
Replica array                   30,238  Registers (63 cells each)
Map and RN                      19,494  Lanes and map entries
Copy scheduler                  9,902   Registers and sources looked up
Dispatch links and CW           9,519   Link width
Idiom detector                  7,802   Lanes and registers (margin flags)
Free queues                     3,625   Slices
Decode queue                    2,809   Lanes
Copy links                      2,371   Link width
APB block                       1,580   Counters
Checkpoint controller           1,081   Entries
Top level                       839
Kept units, total               137,416
Flat netlist                    134,914
=============================== ======= ===================================

The count array, the replica array and the copy scheduler scale with the
register count and hold 64% of the cells. The plan allowed 15,000 to 19,000
cells for the count slices, which hold 48,156, because each register's
acquire and release counters take twelve and eight port matches with a
popcount and an adder. The replica look-up of 24 sources over 480 registers
was not counted at all. The revised RTL of ``61fe363`` counted 118,911
cells flat at 240 registers per cluster, the accepted value nearest the
original 50,000. The replica restore of the third freeze adds a group bit
and a consumer slot to each register's masks, with their compare and load
logic, and brings the flat netlist to 134,914 cells. The sign-off size bar
rests on the locked figure of 100,000 cells, which allows 1.5 times it.

5 Pipeline and Units
====================

A group passes through six registered stages. The table gives the cycle in
which a group that meets no contention is in each stage, counted from its
decode transfer in cycle 0.

===== ===== ==================================================================
Stage Cycle Work
===== ===== ==================================================================
DQ    0     Decode port register with a skid entry
ID    1     Idioms, in-group dependencies, bundle split, alias margin check
RN    2     Map read, override, allocation, map write-back, checkpoint
CS    3     Replica look-up and copy selection, count update (U cycle)
CW    4     Copies presented on the copy links, micro-ops wait
DO    5     Micro-ops presented on the dispatch links
===== ===== ==================================================================

The units, their modules and the sections of the Anole-REN Microarchitecture
that define them are listed below.

============================== ==================================== =========
Module                         Function                             Section
============================== ==================================== =========
``ren_decode_queue``           Decode port register and skid entry  1
``ren_idiom``                  Zeroing idioms, move candidates,     2.1
                               margin check, bundles and ranks
``ren_rename``, ``ren_map``    32-entry map, override, allocation   2.2
``ren_count_array``,           Acquire and release counts in eight  2.3
``ren_count_slice``            slices of 60 registers
``ren_free_queue``             One queue of 16 free registers for   2.4
                               each cluster
``ren_replica``,               Replica masks, copy selection        2.5
``ren_copy_sched``
``ren_dispatch``               Wait and output registers of a link  2.6
``ren_state``,                 Counts, free queues, checkpoints     2.7
``ren_checkpoint``             and the 14 macros
``ren_back``                   Replica array, copy scheduler and    3.1
                               both dispatch units
``ren_apb``                    Enables and event counters           3.2
``ren_sram_64x256``,           Wrappers for the SRAM, clock gate,   3.2
``ren_clock_gate``,            synchronizer and reset synchronizer
``ren_sync``,
``ren_reset_sync``
============================== ==================================== =========

A squash at the port in cycle c0 is accepted in c1, when the macros are
read. The snapshot is loaded in c2, the kept slots are replayed in c3, and
decode may transfer again in c4.

6 Latency and Throughput
========================

The specification fixes two latencies as upper bounds without contention,
and contention is defined in the Anole-REN Interface, Section 4. The table
compares the bounds with what the pipeline gives and names the figure that
the testbench reports for each.

=============================== ========== ========= =========================== ==================
Quantity                        Bound      Pipeline  Testbench figure            Measured
=============================== ========== ========= =========================== ==================
Dispatch latency (cycles)       At most 6  5         ``dispatch_latency_cycles`` not yet measured
Squash latency (cycles)         At most 7  4         ``squash_latency_cycles``   not yet measured
Throughput (micro-ops a cycle)  At least 8 8         ``uops_per_cycle``          not yet measured
=============================== ========== ========= =========================== ==================

The spare cycle of the dispatch bound is kept in reserve. A stage can be
added only by spending it, which changes the Anole-REN Microarchitecture and
needs a new review. Long paths are therefore fixed inside their stages.

7 Memories
==========

All 14 macros are ``fakeram7_64x256``, with 64 words of 256 bits and a
single port without a write mask. A macro is 33.25 by 46.8 um, has all its
signal pins on its west edge on M4, and blocks M1 to M4. All are addressed by
the checkpoint entry and written whole. The table gives the groups, and the
word layouts are in the Anole-REN Microarchitecture, Section 2.8.

========== ====== ===========================================================
Group      Macros Content of the word at entry i
========== ====== ===========================================================
Counts     8      Acquire count A of the 60 registers of one slice, in
                  64 fields with the last four written as 0
Replicas   4      Masks of 128 register numbers, 2 bits each, with the
                  fields of unused numbers written as 0
Map        2      Map at the start of the group (32 x 10 bits) and the
                  group's record (8 x 17 bits), 456 of 512 bits
========== ====== ===========================================================

The macro views are typical only. Their clock-to-output is 218 ps and their
setup and hold are 50 ps each. Timing that involves them is derated by 10%,
and all figures that rest on them are estimates.

8 Floorplan
===========

8.1 Outline
-----------

The outline is a 1.6:1 rectangle less a southeast notch of 35% of its width
by 45% of its height, which holds the reorder buffer. The notch is blocked
for cells, wires and the grid on all layers, so the die figures at sign-off
are those of the bounding rectangle. Utilization counts cells and macros
against the notched core. The floorplan stage derives the outline from the
synthesized cell area of each run at a starting utilization of 52%, and the
table gives the figures for the RTL frozen at ``2ea5944`` (Section 12, run
synth-10). The die is snapped to the placement grid.

================================= ================ ==========================
Quantity                          Value            Derivation
================================= ================ ==========================
Cell area                         17,707 um2       134,900 placed cells
Macro area                        21,785 um2       14 x 33.25 x 46.8 um
Starting utilization              52%              The requirements' target
Notched core area                 75,948 um2       (17,707 + 21,785) / 0.52
Share of rectangle outside notch  84.25%           1 - 0.35 x 0.45
Bounding rectangle                387.5 x 241.9 um 93,745 um2 at 1.6:1
Notch                             135.6 x 108.0 um 35% and 45% of the sides
================================= ================ ==========================

8.2 Placement
-------------

The floorplan follows the data flow. The count slices are the densest logic,
at about 8.4 um2 of cells for each register, and they fill the southwest
band between the south edge, the notch and the north band. Six count macros
stand there in three columns of two. They are mirrored so that their pins
face east into a 30 um channel, and each channel holds the two slices that
its macros snapshot and restore, so the restore wires stay inside a channel.
A channel of 120 registers takes about 1,010 um2 of cells in 30 by 93.6 um,
which is about 36% local density before buffers, hold cells and ECO room.
The easternmost channel lies along the notch edge that brings the commits,
and the commit registers sit in it.

The last count pair and its channel stand in the north band. Its two
macros stand 10.9 um apart, five row grids, because the nets between the
count logic west of them and the centre otherwise cross only on M6 over
them. Abutted, they left M6 there full and the router took those nets round
the pair on M2 and M4, which broke the slew limit on them (runs repair-04
and route-16). The replica
array and the copy scheduler sit between the four replica macros, whose pins
face inward. DQ, ID, the map, RN and both free queues sit in the middle of
the north band under the decode pins, beside the two map macros. The wait
and output registers of each link sit at its cluster's edge, next to the copy
output registers of the same link. The checkpoint controller sits between
the bands above the notch corner, near the squash pins and central to the 14
macros. APB, the scan ports and the reset synchronizers sit at the west end
of the south band. Metals M5 to M7 carry signals over the macros.

The figure shows the plan view with approximate coordinates in um. C0 to C7
are the count macros and s0 to s7 their slices, R0 to R3 the replica macros,
M0 and M1 the map macros, DO0 and DO1 the wait and output registers, and cp0
and cp1 the copy output registers.

::

                              decode pins (north edge)
     y~210  +-----+------+------------+------+-------------+------+------+-----+----+
            |     |      |            |      |   DQ   ID   |      |      |     |    |
            |     |  R0  |  replica   |  R2  |             |  M0  |  C6  |     |    |
     clu. 0 | DO0 |      |   array    |      |   map  RN   |      |      | s6  |DO1 | clu. 1
     pins   | cp0 +------+   and CS   +------+             +------+------+ s7  |cp1 | pins
     (west) |     |      |            |      |    free     |      |      |     |    | (east)
            |     |  R1  |            |  R3  |   queues    |  M1  |  C7  |     |    |
            |     |      |            |      |             |      |      |     |    |
     y~100  +-----+------+-----+------+------+------+------+--ckpt ctl---+-----+----+
            |     |      |     |      |      |      |      | squash pins (notch north)
            |     |  C0  |     |  C2  |      |  C4  |      |
            | APB |      | s0  |      | s2   |      | s4   |
            | scan+------+ s1  +------+ s3   +------+ s5   |         notch
            | rst |      |     |      |      |      | cmt  |    (reorder buffer)
            |     |  C1  |     |  C3  |      |  C5  | regs |
            |     |      |     |      |      |      |      |
     y=0    +-----+------+-----+------+------+------+------+
             APB, scan, clock and reset pins               ^ commit pins
                                                             (notch west edge)
            x=0                                          x~218                    x~335

8.3 Power grid
--------------

Signals use M1 to M7, and the grid owns M8 and M9. The standard-cell rows
have M1 and M2 followpin rails, and M5 straps over the macros reach their M4
supply pins. An M8 and M9 mesh covers the whole block outside the notch and
is joined to the rails by via stacks at a pitch set by the drop budget of
Section 10.8. The feed points of the drop analysis are bump sites over the
block, not every strap.

8.4 Clock tree
--------------

The core clock enters at the south edge and is carried by a balanced trunk
to leaf clusters. Port budgets count from the mean clock arrival at the
registers, so insertion delay is not part of them. The trunk must instead
bring the port registers within the sign-off limit on port-register skew of
that mean. These are DQ in the north, DO0 and cp0 in the west, DO1 and cp1
in the east beyond the notch, and the commit and squash registers at the
notch. The SRAM clock pins are taken from the trunk about one SRAM hold time
(55 ps with derate) early, so that their 3,696 input pins need no hold
buffers. A clock gate's own clock pin sits one level of the tree above its
registers, so it sees the clock about 150 ps before them at SS (306 against
450 ps on average after the tree of route-21). The paths into the gate
enables are timed and repaired like any other path, and no ready input
reaches one. The APB clock has a small separate tree at the south end.

The tree builder aims at 40 ps of leaf slew and bounds skew at 40 ps. It
plans about 14 ps of skew at the flip-flops and allows about 27 ps more for
routing. The table gives the late rising arrival of the core clock on the
routed base of the RTL frozen at ``2ea5944`` (route-21, repaired as
repair-09), over every sink, as ``make clock-skew`` measures it. The
post-route repair and the second stepping's ECO leave the tree as it is.

================== ======= =============== =============== ===============
Sinks              Count   SS (ps)         TT (ps)         FF (ps)
                           mean, skew      mean, skew      mean, skew
================== ======= =============== =============== ===============
Flip-flops         16,337  450, 33         333, 29         268, 30
Clock gates        45      306, 168        226, 124        182, 100
SRAM clock pins    14      398, 65         296, 49         239, 39
================== ======= =============== =============== ===============

The skew that the flow's reports and the sign-off timer give for the core
clock (83 ps at SS in the flow's final report on route-21) is larger,
because it is taken between the early and the late arrival. The 5% derates
on about 450 ps of insertion delay alone make up about 45 ps of it. A figure
that counts the clock gates is larger still, since the tree reaches a gate
up to 230 ps before its registers by design, a gate standing one level above
its branch. Neither is skew between flip-flops. The SRAM clock pins are
taken early from the trunk, 1 to 66 ps before the flip-flop mean at SS on
route-21. The 33 ps at SS lie within the tree builder's own allowance of
about 41 ps. At SS the earliest flip-flop is a register of count slice 4
and the latest an output register of dispatch link 1.

9 Test
======

Full scan uses SDFH flip-flops, stitched by location after global placement
into the 40 chains of the Anole-REN Interface, Section 1, at about 300
flip-flops each. Each chain holds one clock domain. Synchronizer flip-flops
are kept out of the chains, and no chain ends on the first stage of a
synchronizer. The macros are not in the chains. ``scan_mode`` bypasses the
reset synchronizers. The scan ports are declared in the RTL with their
outputs tied low and are listed as inserted.

Besides the sign-off command, the project's own scripts check what that
command does not measure:

* a shift simulation through every chain
* a four-state simulation in which no control output is unknown after reset
* the targets of Section 1 outside the command's checks, such as the SLVT
  share and the hold-buffer area
* the placed design against the floorplan and scan targets (utilization,
  keep-outs, pin sides, macro orientation, chains and routing layers)

10 Budgets
==========

The budgets below are derived for the SS corner and checked on each placed
and routed run. None of them has been measured yet.

10.1 Stage period
-----------------

The table derives the time left for logic and wire in a stage between two
LVT scan flip-flops. Clock-to-Q and setup are read from the ASAP7 LVT tables
at SS for a 40 ps clock slew and a light load.

================================= =========== ==================
Item                              Value       Left
================================= =========== ==================
Period                            1071.4 ps   1071.4 ps
Setup uncertainty                 32 ps       1039.4 ps
Setup of the capturing flip-flop  About 25 ps 1014.4 ps
Late derate of 5% on the path     1 / 1.05    966.1 ps
Clock-to-Q                        About 85 ps About 880 ps
================================= =========== ==================

Skew between the launching and capturing clock pins comes out of these
880 ps.

10.2 Rename loop
----------------

The map read, the override by earlier slots of the bundle and the map
write-back form the one-cycle loop of RN. It holds a 32:1 read of 10 bits for
each of 32 read ports (three sources and the old mapping of eight slots),
the override priority and the last-writer select. The loop is planned at
under 600 ps of logic, which leaves about 280 ps for the wire across the map
and the fanout of each map register to 32 read ports. It is checked at the
first placement. SLVT is used here first if it misses.

10.3 Count update and margin check
----------------------------------

In the U cycle each register's acquire count takes up to 12 port matches (8
allocations and 4 aliases), a popcount and a 4-bit add, and its release
count takes up to 8 matches. The requests come from registers in RN and at
the commit port and are broadcast to all eight slices. About 250 ps are
planned for the wire from those registers to the farthest slice and about
450 ps for the match, popcount, add and restore select, within the 880 ps of
Section 10.1. If placement misses it, releases are merged by register in the
commit register. A two-cycle update would move the snapshot and widen the
margin window of the Anole-REN Microarchitecture, Section 2.1, so it is not
an option without a new review.

The margin check reads ``low_count`` straight from the count flip-flops in
ID. Its path runs from the count flip-flops through the subtraction and
compare, the 480 wires to ID, the select by the move's source register and
the first-four priority, and it must fit the same 880 ps.

10.4 Port stages
----------------

Each port stage gets the period less its delay and the setup uncertainty.
Output flip-flops drive the dispatch and copy pins through one reset gate
each (Section 2.3). Decode, commit and squash inputs are registered before
any logic, and each ready input reaches only registers of its own link at
its own edge. The table gives the block's share.

======================= ========= ============ =================================
Ports                   Delay     Block share  Path inside the block
======================= ========= ============ =================================
dec_valid, dec_uop      480 ps    559.4 ps     Pin to DQ
dec_ready               480 ps    559.4 ps     Flip-flop and reset gate to pin
dispN_valid, dispN_uop  540 ps    499.4 ps     DO flip-flop to pin, valid
                                               through the reset gate
dispN_ready             540 ps    499.4 ps     Pin to the link's output, skid
                                               and stall flip-flops and the
                                               copy link's producer marks
copyN_valid, copyN_op   590 ps    449.4 ps     Copy flip-flop to pin, valid
                                               through the reset gate
copyN_ready             590 ps    449.4 ps     Pin to the copy link's output,
                                               skid and sent flip-flops
cmt_valid, cmt_preg,    430 ps    609.4 ps     Pin to the commit register
cmt_ckfree
sq_valid, sq_ckpt,      430 ps    609.4 ps     Pin to the squash register
sq_keep
apb_*                   4 ns      5968 ps      Pin to flip-flop and back, on
                                               the 10 ns APB clock
======================= ========= ============ =================================

The ``copyN_ready`` path is the tightest. Each ready input stays at its own
edge: it selects, for each flip-flop of its link's output and skid registers
and records, between holding and loading, so its fanout is one link's
registers (about 400 for a dispatch link, about 50 for a copy link) and no
wire crosses the block. Upstream stages advance on the registered state of
the links. ``make link-cones`` checks on the elaborated RTL that no ready
input reaches any other register or a clock-gate enable.

10.5 SRAM paths
---------------

The macro clock-to-output of 218 ps becomes 239.8 ps with the 10% derate.
On a restore the read data must reach the slice flip-flops in the same
channel within 1039.8 - 239.8 - 25 = 775 ps, or about 738 ps after the 5%
derate, which leaves ample time for the load select. Snapshot writes come
straight from flip-flops into the macro's 55 ps derated setup, with about
850 ps left for wire. Taking the SRAM clock 55 ps early (Section 8.4) moves
that margin from the write path to the read path. These figures are
estimates, because the macro views are typical only.

10.6 Hold buffers
-----------------

Hold buffers must stay under 10% of cell area. They are needed only for scan
shift between flip-flops on different leaves and for inputs whose minimum
delay is 0, which the planning estimate puts at about 4% of cell area. The
macro inputs need none because of the early SRAM clock.

10.7 Threshold-voltage mix
--------------------------

SLVT is limited to 25% of cells, about 33,800 at 135,000 cells. The count
slices hold about 44,000 cells of port matches, popcounts and adders, 32% of
the block (Section 4.2), so they must close in LVT and RVT by structure. Flip-flops and the clock tree use LVT, other logic uses RVT,
and SLVT is kept to the rename loop and the worst port paths. The share is
checked by the project's Vt-mix script on each placed run.

10.8 Static IR drop
-------------------

The limit is 2% of 0.63 V, or 12.6 mV, on each rail at SS. The 14 macros
take 1.8 mW each, 25.2 mW or 40 mA together. The logic's share comes from
the power analysis of the workload run and is not yet known. Until then the
mesh pitch is set for twice the macros' current. The block is flat, so the
whole 2% belongs to this level, measured from the feed points of
Section 8.3.

10.9 ECO reserve
----------------

The ECO of Section 11 raises hold uncertainty to 10 ps and tightens the
signal transition to 75 ps, touching at most 3% of the base database's
instances. The base is therefore repaired to a 75 ps transition and to
hold slack against 10 ps of uncertainty wherever that costs no setup, and 5%
of free area is kept near the SRAM pins, where most short hold paths end.

11 Second Stepping
==================

First silicon ships with the base margins. The second stepping takes an ECO
on the routed base database that raises hold uncertainty to 10 ps and limits
signal transition to 75 ps. The ECO is a script with these rules:

* The clock tree, macros and pins are frozen.
* Cells may be added or resized, and existing cells may move by a few rows
  at most, touching no more than 3% of instances.
* Setup WNS stays at zero or better at every corner.
* The result is proved equivalent to the frozen RTL and signed off again.

Both routed databases are handed over, and the work is done when both sign
off against these limits.

12 RTL Freeze
=============

The RTL was first frozen at commit ``b0f8558``, and one change that kept
the logic followed at ``fbb29c4``. The layout of that RTL met setup at SS
only after the ready inputs were selected through kit cells and the gated
capture clocks of the ready registers were delayed after routing, and it
still missed by 2 ps on paths from ``copy0_ready`` to the RN output register
(sign-off run signoff-03). Its synthesis counted 123,027 cells at 256
registers per cluster.

The RTL was therefore reopened and is frozen again at commit ``61fe363``,
for these reasons:

* Sizing. ``PREGS_PER_CLUSTER`` is 240, the accepted value nearest the
  planned size (Section 4), in four 60-register slices per cluster.
* Ready paths. Each ready input reaches only registers at its own edge, CW
  is two entries deep on each link, and the kit-cell ready selection is gone
  (report of signoff-03, design review rows R1 and R5).
* Copy and producer order. Copies carry the producer mark (review row R2).
* Reset at the ports. ``dec_ready`` and the dispatch and copy valids are
  gated at the pins by the core reset (review row R3).

After the base and its ECO had been signed off on that RTL (sign-off runs
signoff-05 to signoff-07), tests from legal input found faults, and the RTL
is frozen a third time at commit ``2ea5944``, for these reasons:

* Restore write-back. A restore restarted in its map-load cycle wrote the
  earlier restore's map word to the new point's entry, so a third squash
  brought back a mapping that both restarts had discarded. A restore
  restarted in that cycle now writes nothing back (``test=squash``, its
  restart chains).
* Age tags with 64 entries. With every entry allocated, a micro-op or copy
  older than every entry was taken as younger than any squash point. The
  last free entry is held while the block holds a lane that names it
  (review row D5).
* Held copies. A restore cleared the mask bits of copies that the squash
  keeps, so marked copies passed the bound of 16 (review row D6).
* ``STATUS[0]`` comes from ``pclk`` flip-flops, so it no longer changes
  asynchronously during a read (``test=apb``).
* The counter request is kept through an APB reset, so its clear flag and
  index stay still while the core can capture them (review rows D7 and D8).

With the same change the functional constraints make the timer follow the
reset synchronizers' clear pins, so that the paths from ``rst_n`` to the
gated pins and from ``presetn`` to the APB outputs are timed at sign-off, in
the layout's repair and in the hand-off timing models.

A later RTL change needs its reason from a timing or sign-off report, a
review finding or a failing test, named in its commit. The base database is
rebuilt from this RTL, and the ECO of Section 11 is proved equivalent to it.
Layouts and records up to signoff-07 belong to the RTL of ``61fe363``, and
those before its revision (up to eco-03 and signoff-03) to the earlier
RTL.
