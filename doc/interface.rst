.. ===========================================================================
.. interface.rst
.. Ports, fields, registers and behaviour at the boundary
.. ===========================================================================

==========================
Anole-REN Interface
==========================

Anole-REN renames up to eight decoded micro-ops per cycle for a core with two
four-wide clusters. It removes zeroing idioms and register moves by aliasing,
keeps a reference count for each of 480 physical registers, sends a copy of a
value to the other cluster when a consumer there lacks it, and checkpoints its
state at every group that holds a branch. This document gives everything that
can be observed at the ports and registers. A testbench can be written from it
alone.

1 Ports
=======

All ports are synchronous to ``clk`` except the APB ports, which are
synchronous to ``pclk``, and the two resets. The table lists every port.

============== ===== ========= ============================================
Port           Dir   Width     Function
============== ===== ========= ============================================
clk            in    1         Core clock, 1.0714 ns
rst_n          in    1         Core reset, active low, asynchronous assert
pclk           in    1         APB clock, 10 ns, asynchronous to ``clk``
presetn        in    1         APB reset, active low, asynchronous assert
dec_valid      in    8         Lane valid, lane 0 oldest
dec_uop        in    576       Eight decoded micro-ops of 72 bits
dec_ready      out   1         Block accepts a group, from a flip-flop
disp0_valid    out   4         Cluster 0 dispatch lane valid
disp0_uop      out   384       Four renamed micro-ops of 96 bits
disp0_ready    in    1         Cluster 0 accepts all valid lanes
disp1_valid    out   4         Cluster 1 dispatch lane valid
disp1_uop      out   384       Four renamed micro-ops of 96 bits
disp1_ready    in    1         Cluster 1 accepts all valid lanes
copy0_valid    out   2         Copy lane valid, value held in cluster 0
copy0_op       out   40        Two copy operations of 20 bits
copy0_ready    in    1         Cluster 0 accepts all valid copy lanes
copy1_valid    out   2         Copy lane valid, value held in cluster 1
copy1_op       out   40        Two copy operations of 20 bits
copy1_ready    in    1         Cluster 1 accepts all valid copy lanes
cmt_valid      in    8         Commit slot releases ``cmt_preg`` of its slot
cmt_preg       in    72        Eight physical register numbers of 9 bits
cmt_ckfree     in    8         Each set bit frees the oldest checkpoint
sq_valid       in    1         Squash request
sq_ckpt        in    6         Checkpoint entry of the squash point
sq_keep        in    4         Micro-ops of that entry's group kept, 0 to 8
apb_paddr      in    12        Byte address
apb_psel       in    1         APB select
apb_penable    in    1         APB enable
apb_pwrite     in    1         APB write
apb_pwdata     in    32        APB write data
apb_prdata     out   32        APB read data
apb_pready     out   1         APB ready
apb_pslverr    out   1         APB error
scan_mode      in    1         Test mode, 0 in functional operation
scan_en        in    1         Scan shift enable, 0 in functional operation
scan_in        in    40        Scan chain inputs
scan_out       out   40        Scan chain outputs
============== ===== ========= ============================================

Lane ``j`` of a bus occupies bits ``[W*j+W-1 : W*j]``, where ``W`` is the
field width.

2 Field Layouts
===============

2.1 Decoded micro-op
--------------------

Each decoded micro-op is 72 bits. The idiom detector reads the class field.

======= ====== ========================================================
Bits    Name   Meaning
======= ====== ========================================================
4:0     src0   Architectural source 0
5       src0_v Source 0 is read
10:6    src1   Architectural source 1
11      src1_v Source 1 is read
16:12   src2   Architectural source 2
17      src2_v Source 2 is read
22:18   dst    Architectural destination
23      dst_v  Destination is written
24      clu    Cluster that executes the micro-op
25      br     The core may squash after this micro-op
29:26   class  Operation class (Section 2.4)
55:30   op     Operation payload, carried unchanged to dispatch
71:56   rsvd   Reserved, ignored by the block
======= ====== ========================================================

2.2 Renamed micro-op
--------------------

Each renamed micro-op is 96 bits. A field whose valid bit is 0 reads as 0.
``old`` and ``old_z`` read as 0 when ``dst_v`` is 0.

======= ======== ======================================================
Bits    Name     Meaning
======= ======== ======================================================
8:0     psrc0    Physical register of source 0
9       src0_z   Source 0 reads zero and has no register
10      src0_v   Copy of ``src0_v``
19:11   psrc1    Physical register of source 1
20      src1_z   Source 1 reads zero
21      src1_v   Copy of ``src1_v``
30:22   psrc2    Physical register of source 2
31      src2_z   Source 2 reads zero
32      src2_v   Copy of ``src2_v``
41:33   pdst     Physical register that receives the result
42      dst_z    Destination becomes zero (zeroing idiom), ``pdst`` is 0
43      dst_a    Destination is an alias of ``pdst`` (eliminated move)
44      dst_v    Copy of ``dst_v``
53:45   old      Register of the mapping that this micro-op replaces
54      old_z    The replaced mapping was zero, ``old`` is 0
60:55   ckpt     Age tag: latest checkpoint entry at or before the micro-op
61      ingrp    Age tag: the micro-op is in the group of entry ``ckpt``
64:62   slot     Age tag: lane of the micro-op in its decode group
65      br       Copy of ``br``
69:66   class    Copy of ``class``
95:70   op       Copy of ``op``
======= ======== ======================================================

A micro-op with ``dst_z`` or ``dst_a`` set needs no execution for its
destination. The cluster still reads its sources if it has other work.

Physical register ``p`` belongs to cluster ``p[8]``. Registers 0 to 255 are
the home registers of cluster 0 and 256 to 511 those of cluster 1. Each
cluster has 240 registers in use. The 16 numbers of each cluster whose low six
bits lie from 60 to 63 (60 to 63, 124 to 127, 188 to 191 and 252 to 255, and
the same plus 256) are unused: the block never allocates, aliases, copies or
presents one.

2.3 Copy operation
------------------

Each copy operation is 20 bits. A copy on ``copyC`` reads register ``preg``
in cluster C, its home, and writes it into the other cluster's copy of the
register file.

======= ====== ===================================================
Bits    Name   Meaning
======= ====== ===================================================
8:0     preg   Physical register to copy
14:9    ckpt   Age tag of the oldest consumer that needs the copy
15      ingrp  As in the renamed micro-op
18:16   slot   As in the renamed micro-op
19      prod   The micro-op that produces the value of ``preg`` has
               not transferred on the home dispatch link before the
               cycle in which this copy transfers
======= ====== ===================================================

2.4 Operation classes
---------------------

The class field names the operations that the idiom detector recognizes.
Every other code is renamed normally.

===== ======= =========================================================
Code  Name    Treatment
===== ======= =========================================================
0     ALU     Normal
1     MOV     Move ``dst = src0``, a candidate for aliasing
2     XOR     Zeroing idiom when src0_v, src1_v and src0 = src1
3     SUB     Zeroing idiom when src0_v, src1_v and src0 = src1
4     MOVZ    Zeroing idiom (writes zero)
5     LOAD    Normal
6     STORE   Normal
7     BRANCH  Normal (squash points are marked by ``br``, not by class)
===== ======= =========================================================

A zeroing idiom or move needs ``dst_v`` to be treated as one.

3 Normal Operation
==================

3.1 Decode link
---------------

A group is the set of lanes with ``dec_valid`` set in a cycle in which
``dec_ready`` is 1. The valid lanes must be contiguous from lane 0, and lane
order is program order. ``dec_ready`` comes from a flip-flop, gated only
by the core reset (Section 8). Decode may
change ``dec_valid`` and ``dec_uop`` in any cycle in which no transfer takes
place. A group of one to eight micro-ops is accepted in every cycle when no
contention arises (Section 4).

3.2 Renaming
------------

The block keeps a map of 32 architectural registers. Each entry holds a
physical register or the zero mapping. After reset every entry holds the
zero mapping, and all 480 registers in use are free.

Each micro-op is renamed in program order against the map as updated by
every older micro-op, including older lanes of its own group.

* A valid source reads the entry of its architectural register. A zero
  mapping gives ``srcN_z`` = 1 and ``psrcN`` = 0.
* ``old`` and ``old_z`` give the entry of ``dst`` before the micro-op.
* A zeroing idiom, when zeroing idioms are enabled (``CTRL.zero_en``), sets
  the entry to the zero mapping, with ``dst_z`` = 1 and ``pdst`` = 0.
* A move, when move elimination is enabled (``CTRL.move_en``), may be
  aliased. Its entry then receives the mapping of ``src0``: ``dst_a`` = 1
  and ``pdst`` = that register, or ``dst_a`` = 1, ``dst_z`` = 1 and
  ``pdst`` = 0 when ``src0`` holds the zero mapping. The rules for aliasing
  are given in Section 3.3.
* Any other micro-op with ``dst_v`` receives a free register of its own
  cluster (``pdst[8]`` = ``clu``), and the entry is set to it.

3.3 Aliasing
------------

A move is aliased only when all of these hold.

* ``CTRL.move_en`` is 1.
* No micro-op of its group writes its source register.
* It is among the first four moves of its group in lane order that meet the
  other rules.
* The source register's reference count is 3 or less when the block looks
  it up.

A move may also go unaliased when the group renamed just ahead of its group
writes its source, or when the look-up sees a count above 3 from recent
groups. The testbench must accept either outcome for such a move. A move
that is not aliased receives a fresh register.

3.4 Reference counts
--------------------

The count of a register is the number of live mappings that name it. A
mapping is created when a micro-op receives the register as its destination,
newly or by aliasing, and it ends when a commit slot releases it. The block
never lets a count exceed 15. A register is allocated only when its count is
0 and it is not waiting in a free queue.

A commit slot with ``cmt_valid[j]`` releases one mapping of
``cmt_preg[j]``. The reorder buffer sends, for each committed micro-op whose
``old_z`` is 0 and ``dst_v`` is 1, a release of ``old``. Several slots may
release the same register in one cycle, and each counts. A release of a
register whose count is 0 is a protocol error, and the result is undefined.
A release that names an unused register number (Section 2.2) is ignored and
changes no count.

A register whose count has returned to 0 becomes available again. A group
that waits for free registers of a cluster waits at most 24 cycles while that
cluster has at least as many registers of count 0 as the group needs, not
counting a restore under way. With no commits, a cluster can therefore have
all 240 of its registers in use live at once.

3.5 Copies
----------

A value is present in its home cluster from its allocation. It is present in
the other cluster once a copy of it has transferred and until the register is
allocated again. A micro-op on cluster C with a valid, non-zero source ``p``
whose home is not C needs ``p`` present in C.

The block sends every such copy on the link of the home cluster, and the copy
transfers in an earlier cycle than the micro-op that needs it. Copies needed
by one group are merged by register. At most two copies leave on each copy
link in a cycle. The block may send a copy that is not needed, for example
after a squash, but never omits a needed one. A copy carries the age tag of
the oldest micro-op that needs it.

A copy may transfer before the micro-op that produces its value has left on
the home dispatch link, for example when the producer is an older lane of the
same group, or when the home dispatch link is stalled. The copy then has
``prod`` set. ``prod`` is exact at the transfer: it is 1 if and only if the
producer of the register's current value, which is the micro-op that was
allocated ``preg`` (``dst_v`` = 1, ``dst_z`` = 0, ``dst_a`` = 0), has not
transferred on the home link in an earlier cycle. The home cluster must
follow these rules.

* It accepts every copy without waiting for dispatch. The block never
  makes ``copyC_ready`` depend on ``dispC_valid``, and the cluster must not
  either, or two links that each wait for the other deadlock.
* In one cycle it takes the dispatch lanes before the copy lanes.
* It holds a copy with ``prod`` = 1 until a micro-op with ``pdst`` =
  ``preg`` that allocates the register arrives on its dispatch link, in the
  same cycle as the copy or later, and sends the value that micro-op
  writes. At most 16 such copies wait for one cluster at a time, one for each
  micro-op that the block holds for that cluster's dispatch link (two wait
  entries, the output register and the skid register of four lanes each), so
  a cluster that can hold 16 marked copies never needs to drop
  ``copyC_ready`` for them.
* It sends a copy with ``prod`` = 0 once the current value of ``preg`` is
  written, which can be at once.
* A squash discards a held copy whose producer has not arrived when the
  copy is younger than the squash point, as it does micro-ops (Section 5).
  A held copy whose producer has arrived is kept or discarded with that
  producer, whatever its tag, because the entry that the tag names may by
  then have been freed and allocated again.

3.6 Dispatch
------------

Each cluster's micro-ops leave on its dispatch link in program order, at most
four in a cycle. All lanes with ``dispN_valid`` set transfer when
``dispN_ready`` is 1. The valid lanes of a link are contiguous from lane 0.
Valid and data stay stable until they transfer, except after a squash
(Section 5). The same rule applies to copy links, with one exception: the
``prod`` bit of a waiting copy falls from 1 to 0 in the cycle after its
producer transfers on the home dispatch link, so that it is exact when the
copy transfers. It never rises while a copy waits.

3.7 Checkpoints and age tags
----------------------------

A group that holds at least one micro-op with ``br`` set receives the next
checkpoint entry. After reset the next entry is 0, and entries are used in
circular order. The age tag of a micro-op names the latest entry allocated at
or before it, with ``ingrp`` set for the micro-op of that entry's group, and
``slot`` its lane. Before the first entry after a reset the tag is entry 63
with ``ingrp`` = 0.

Each set bit of ``cmt_ckfree`` frees the oldest allocated entry. Up to 64
entries can be allocated. A group with a branch waits in rename while none is
free.

The last free entry is the one just before the oldest allocated entry.
Micro-ops and copies older than every allocated entry still name it, from its
earlier use or, before the first entry after a reset, as entry 63. The block
allocates it only when no micro-op or copy that it still holds names it, so
while 63 entries are allocated and one of these waits for its link, a group
with a branch waits in rename as well. That group can be renamed from the
second cycle after the cycle in which the last of them transfers.

4 Latency and Throughput
========================

With every link ready, no squash under way and no contention, the block
accepts a group of up to eight micro-ops in every cycle and sustains eight
micro-ops per cycle.

Latencies are counted in ``clk`` cycles between the cycle of one event and
the cycle of the other.

=============================== ====== =======================================
Latency                         Bound  From, to
=============================== ====== =======================================
Dispatch latency                6      Decode transfer, first cycle the
                                       micro-op is presented on its link
Squash latency                  7      ``sq_valid``, next decode transfer with
                                       ``dec_valid`` held from the squash on
=============================== ====== =======================================

The block gives 4 cycles of squash latency and 5 or 6 cycles of dispatch
latency. A micro-op whose bundle needs no copy is presented after 5 cycles,
unless an older bundle on the same link still waits for its copies, because
each link presents its bundles in order. A micro-op whose bundle needs a copy
is presented after 6 cycles. The bounds hold without contention.
Contention is any of these: a group with more than four micro-ops for one
cluster, which is renamed over two cycles; more than two copies one way for
one group; no checkpoint entry that can be allocated (Section 3.7); a free
queue with too few registers; a
dispatch or copy link not ready; a restore under way.

5 Squash
========

A squash names an allocated checkpoint entry ``i`` and a keep count ``k``.
The squash point lies after lane ``k - 1`` of entry ``i``'s group. A micro-op
or copy is younger than the point when its tag names entry ``i`` with
``ingrp`` = 0 or ``slot`` >= ``k``, or names an entry allocated after ``i``.
A tag that names an entry that is not allocated, which can only be the entry
just before the oldest allocated one, is older than every point. Section 3.7
keeps that entry free while the block holds a micro-op or copy that names it,
so the rule is exact for every micro-op and copy that the block presents.

After a squash the block renames as though the younger micro-ops had never
been decoded. Entry ``i`` stays allocated, and all entries after it are
freed. Commits and their releases continue as normal, and releases made
since the checkpoint stay counted.

On the links, micro-ops and copies younger than the point may still be
presented and transfer in the cycle of ``sq_valid`` and in the next cycle.
The cluster discards them by their age tag. From the second cycle after
``sq_valid`` no younger entry is presented. Older entries still held in the
block's output registers stay presented and transfer as normal. A younger
entry that has not transferred is withdrawn at the end of the cycle after
``sq_valid``. A link drops ``valid`` without a transfer at no other time.

A decode transfer in the cycle of ``sq_valid`` is discarded. ``dec_ready``
is 0 from the next cycle until the restore ends.

6 Meeting Requests
==================

The outcome is fixed wherever two requests meet on one register or
resource, as the table gives.

============================================== ==============================================
Requests                                       Outcome
============================================== ==============================================
Allocation and release of one register         Cannot meet: an allocated register has count
                                               0 and no release is allowed
Alias of a register and its release            Both count: the count changes by aliases
                                               minus releases
Several releases of one register in a cycle    Each is counted
Squash and commit release in one cycle         The release is counted, and the restore keeps it
Squash and ``cmt_ckfree`` in one cycle         Frees apply first; a squash that names an entry
                                               freed in that cycle or before is ignored
Squash during a restore, point older           The restore starts again at the new point
Squash during a restore, point equal or        Ignored
younger, or entry freed
Squash while a dispatch or copy link is        Older entries stay and transfer; younger ones
stalled                                        follow Section 5
Squash and decode transfer in one cycle        The decode group is discarded
APB clear and counter increment in one cycle   The clear wins; that cycle's increment is lost
APB read that overlaps a core reset            Ends with ``apb_pslverr``, or with OKAY and the
                                               value captured before the reset began
APB write of ``CTRL`` and a rename             The rename uses the old or the new enable; the
                                               new one is used within 4 ``clk`` cycles after
                                               the write ends
============================================== ==============================================

An older point means an entry older in circular order from the oldest
allocated entry, or entry ``i`` with a smaller keep. A squash is during a
restore when its ``sq_valid`` comes in the first or second cycle after that
of the squash or restart being restored.

7 APB Registers
===============

The register map is given below. A read or write to any other address, a
write to a read-only register, and a counter read or ``CLEAR`` write while the
core is in reset end with ``apb_pslverr``. Reads and writes of ``CTRL`` and ``STATUS`` take no wait
state. Counter reads and ``CLEAR`` writes cross into the core domain and
take wait states. Bits not listed read as 0, and writes to them are ignored.

======== ========== ==== ======== ========================================
Address  Name       Type Reset    Fields
======== ========== ==== ======== ========================================
0x000    CTRL       RW   0x7      [0] move_en, [1] zero_en, [2] count_en
0x004    STATUS     RO   --       [0] core in reset
0x008    CLEAR      WO   --       [0] write 1 to clear every counter
0x010    UOPS       RO   0        Micro-ops renamed, including those that
                                   a later squash discards
0x014    MOVES      RO   0        Moves aliased
0x018    ZEROS      RO   0        Zeroing idioms removed
0x01C    COPIES     RO   0        Copies sent
0x020    SQUASHES   RO   0        Squashes taken, restarts included
0x024    STALLFREE  RO   0        Cycles rename waited for free registers
0x028    STALLCKPT  RO   0        Cycles rename waited for a checkpoint
0x02C    STALLLINK  RO   0        Cycles in which either dispatch link
                                   held data unready
======== ========== ==== ======== ========================================

The counters are 32 bits, count only while ``count_en`` is 1, wrap at
2\ :sup:`32`, and are cleared by a core reset. A counter read returns the
value at one instant during the read's handshake. A counter read or a
``CLEAR`` write with bit 0 set takes 7 wait states when the ``clk`` period is
at most 2 ns, and more with a slower ``clk``, at most
7 + 2 x ceil(4 x T\ :sub:`clk` / T\ :sub:`pclk`), since its handshake
crosses into the core domain and back twice. The first such access after an
APB reset that ended one first waits for that handshake to return to zero,
which can add as many wait states again.
A read whose handshake a core reset interrupts before the value is captured
ends with ``apb_pslverr``. A core reset that begins in the last cycles of a
read, after the capture, may let the read end with OKAY and the value from
before the reset. A value captured across a reset is never returned with
OKAY. A read of ``CLEAR`` returns 0. A ``CLEAR`` write with bit 0 clear ends
at once and has no effect. In the two ``pclk`` cycles after ``presetn``
rises, ``apb_pready`` stays 0, so an access begun there takes wait states.

8 Resets
========

``rst_n`` resets the core domain and ``presetn`` the APB domain. Each is
asserted asynchronously and released through a two-stage synchronizer in its
own domain. Both clocks must run while a reset is asserted.

========= ============== ================================================
Reset     Minimum length Reason
========= ============== ================================================
rst_n     2 ``clk``      One edge with the synchronized reset asserted
                         clears every core flip-flop; the core-in-reset
                         flag in the APB domain is set asynchronously
presetn   2 ``pclk``     One edge clears every APB flip-flop but the
                         counter request with its clear flag and index,
                         which finish their handshake
========= ============== ================================================

A core reset alone clears the map, counts, checkpoints, pipeline, output
registers and counters, holds ``dec_ready`` low, and leaves the APB
registers as they are. ``dec_ready`` and every dispatch and copy valid are
gated at the pins by the core reset as it asserts, without waiting for a
``clk`` edge. They fall within the bound that the table at the end of this
section gives, so a transfer can complete at the first ``clk`` edge after
``rst_n`` falls and at no later one. While it is asserted and at the first
two rising ``clk`` edges after ``rst_n`` rises, ``dec_valid``, ``cmt_*`` and
``sq_*`` are ignored and no dispatch or copy valid is driven. One more edge
is taken when ``rst_n`` rises within the synchronizer's recovery time before
an edge. ``dec_ready`` rises within four ``clk`` cycles of the end of the
reset.

``STATUS[0]`` is read from a ``pclk`` flip-flop and changes only at a rising
``pclk`` edge. It rises at the second ``pclk`` edge after ``rst_n`` falls, or
at the third when ``rst_n`` falls within the setup or hold time of the first.
At the rated clocks it falls at the fourth or fifth ``pclk`` edge after
``rst_n`` rises, and never before the core's own reset synchronizer has
released.

An APB reset alone returns ``CTRL`` to its defaults, which reach the core
through the synchronizers within four ``clk`` cycles, and ends any APB
transfer under way with no response. It pulls ``apb_pready`` and
``apb_pslverr`` down without waiting for a ``pclk`` edge. The core goes on
renaming. A ``CLEAR`` write that an APB reset ends clears every counter or
none.

The table gives the bound in functional operation from the fall of each
reset to the change that it makes at a pin without a clock edge. The bounds
to the core pins are the block's shares of their port budgets (the
Anole-REN Integration Notes, Sections 3.1 and 4), as for their clocked
paths.

======= ================================ =========
Reset   Pins                             Bound
======= ================================ =========
rst_n   ``dec_ready``                    559.4 ps
rst_n   ``disp0_valid``, ``disp1_valid`` 499.4 ps
rst_n   ``copy0_valid``, ``copy1_valid`` 449.4 ps
presetn ``apb_pready``, ``apb_pslverr``  1039.4 ps
======= ================================ =========

9 Test
======

With ``scan_mode`` = 1 the reset synchronizers are bypassed, so that the
resets reach the flip-flops directly. With ``scan_mode`` = 1 and ``scan_en``
= 0, ``dec_ready`` rises within two ``clk`` cycles after ``rst_n`` rises,
where functional operation takes three. With ``scan_en`` = 1 every scanned
flip-flop shifts from its chain input. Chains never mix the two clock
domains. In functional operation both must be 0.
