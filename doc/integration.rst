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
checkpoint frees and squashes. These notes give what the chip and the units
around the block must provide. Ports, fields and cycle rules are defined in
the Anole-REN Interface, and the floorplan and budgets in the Anole-REN
Specification.

1 Pins
======

The pins of each interface lie on one edge, as the table gives. The notch
edges face the reorder buffer.

==================== ====================================== ===================== ====
Interface            Ports                                  Edge                  Pins
==================== ====================================== ===================== ====
Decode               ``dec_valid``, ``dec_uop``,            North                 585
                     ``dec_ready``
Cluster 0            ``disp0_*``, ``copy0_*``               West                  430
Cluster 1            ``disp1_*``, ``copy1_*``               East, above the notch 430
Commit               ``cmt_valid``, ``cmt_preg``,           Notch west edge       88
                     ``cmt_ckfree``
Squash               ``sq_valid``, ``sq_ckpt``, ``sq_keep`` Notch north edge      11
APB                  ``apb_*``                              South                 81
Clocks and resets    ``clk``, ``rst_n``, ``pclk``,          South                 4
                     ``presetn``
Scan                 ``scan_mode``, ``scan_en``,            South                 82
                     ``scan_in``, ``scan_out``
==================== ====================================== ===================== ====

The block uses every metal layer, M1 to M7 for signals and M8 and M9 for its
power mesh, so the chip routes no signal over it.

2 Clocks
========

``clk`` is the core clock, timed at 1.0714 ns (933.3 MHz), and ``pclk`` the
APB clock at 10 ns. The two are asynchronous, and the block synchronizes
the crossings between them internally.

``clk`` is ratio-locked at 1:1 to the LPDDR4X-3733 memory controller clock,
which runs at half the memory clock, so that the core's crossings into the
fabric stay synchronous. The block has no path to the controller clock and
needs only a ``clk`` period of at least 1.0714 ns, with jitter inside the
32 ps setup uncertainty.

In the shift mode both clocks run at 100 MHz from the tester.

The port budgets of Section 4 count from the mean clock arrival at the
block's port registers. The chip balances its clock to decode, the clusters
and the reorder buffer against that arrival, which the hand-off timing views
give for each corner.

3 Resets
========

Each clock domain has a separate reset, asserted asynchronously and released
through a two-stage synchronizer inside the block. The table gives the
minimum lengths. Both clocks must run while a reset is asserted.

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
empty core. For two ``clk`` cycles after ``rst_n`` rises the block ignores
``dec_valid``, ``cmt_*`` and ``sq_*``, so the reorder buffer sends no
release, free or squash in that window. ``dec_ready`` rises within four
``clk`` cycles.

An APB reset alone leaves the core renaming. The default enables reach the
core within four ``clk`` cycles. An APB access begun in the two ``pclk``
cycles after ``presetn`` rises takes wait states until the synchronized
reset has ended.

4 Port Timing
=============

Each budget is shared between the chip and the block, counted from the mean
clock arrival at the block's port registers. For an input, the chip's share
is the time from that arrival until the input is stable at the pin. For an
output, it is the time that the receiving unit needs from the pin to its
capturing edge. The block takes the rest of the period less 32 ps of setup
uncertainty. The table gives both shares in the functional mode.

========================== ========= ============ ============
Ports                      Direction Chip share   Block share
========================== ========= ============ ============
dec_valid, dec_uop         In        480 ps       559.8 ps
dec_ready                  Out       480 ps       559.8 ps
dispN_valid, dispN_uop     Out       540 ps       499.8 ps
dispN_ready                In        540 ps       499.8 ps
copyN_valid, copyN_op      Out       590 ps       449.8 ps
copyN_ready                In        590 ps       449.8 ps
cmt_valid, cmt_preg,       In        430 ps       609.8 ps
cmt_ckfree
sq_valid, sq_ckpt, sq_keep In        430 ps       609.8 ps
apb_*                      Both      4 ns         5968 ps
========================== ========= ============ ============

The minimum delays are 0 in both directions. Inputs may change at the mean
clock arrival, and outputs do not change before it. The dispatch, copy and
``dec_ready`` outputs come straight from flip-flops. Decode, commit and squash
inputs are registered before any logic, and the ready inputs drive only the
load enables of the output and wait registers.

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

6.3 Squash
----------

Micro-ops and copies younger than a squash point may still transfer in the
cycle of ``sq_valid`` and in the next. Each cluster discards them by their
age tag, with the definition of younger in the Anole-REN Interface,
Section 5, which orders entries in a circle from the oldest allocated one.
From the second cycle after ``sq_valid`` no younger entry is presented.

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
the last micro-op with ``br`` that remains in its group has committed. It learns the entries
from the age tags, since the micro-ops of an entry's group carry
``ingrp`` = 1. Entries after the point of a squash are freed by the squash
and must not be freed again. Rename waits when all 64 entries are allocated.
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

9 Power
=======

The block has one supply, ``VDD`` and ``VSS``, with no power domain or
retention. Its timing and drop limits apply at 0.63 V at the SS corner. The
14 SRAM macros take 1.8 mW each, 25.2 mW together. The logic's power comes from the
workload run at sign-off and has not been measured yet.

The block's mesh on M8 and M9 covers it outside the notch and is fed at bump
sites over the block. Its static drop of at most 2% per rail (12.6 mV) is
counted from those sites, so the chip's drop to them is outside that
budget. The notch carries no grid of the block.

10 Scan
=======

The scan ports are on the south edge. In test, ``scan_mode`` is held at 1,
which bypasses the reset synchronizers so that ``rst_n`` and ``presetn``
reach the flip-flops directly. ``scan_en`` is 1 while shifting at 100 MHz.
Both are 0 in functional operation. There are 40 chains of about 300
flip-flops, each in one clock domain, so the tester shifts the two domains
with no lockup latch between them. The macros are not scanned. Which chain
belongs to which domain, and its length, is given by the final netlist.

11 Hand-off Views
=================

The block is handed over in two revisions, the base database for first
silicon and the ECO database for the second stepping, each with the views
in the table. The project's build makes them from a clean checkout.

========== ===========================================================
View       Content
========== ===========================================================
GDS        Merged layout of the block
LEF        Abstract with the notched outline, pins and obstructions
Liberty    Timing model of the ports at the slow, typical and fast
           corners
Netlist    Final Verilog netlist with the scan chains
SPEF       Parasitics extracted from the final layout
SDC        Constraints for the ``func`` and ``shift`` modes
========== ===========================================================

The ECO script, the timing and IR reports and the run records come with the
views. None of the views has been built yet.
