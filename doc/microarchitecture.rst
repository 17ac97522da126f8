.. ===========================================================================
.. microarchitecture.rst
.. Pipeline, units and their internal interfaces
.. ===========================================================================

=============================
Anole-REN Microarchitecture
=============================

This document describes how the block meets the interface document. The
module names, boundaries and timing given here are binding for the RTL.

1 Pipeline
==========

A group moves through six registered stages, as the table gives. A decode
transfer in cycle 0 loads DQ. A micro-op is presented on its dispatch link in
cycle 5, or in cycle 6 when its bundle needs a copy toward its cluster, and
the copies are presented in cycle 4.

===== ============================== ==========================================
Stage Register at its end            Work in the cycle
===== ============================== ==========================================
DQ    ``ren_decode_queue``           Port register with a skid entry;
                                     ``dec_ready`` is a flip-flop
ID    ``ren_idiom`` output           Idiom detection, in-group dependencies,
                                     bundle split, move candidates with the
                                     alias margin check
RN    ``ren_rename`` output          Alias choice, allocation ranks, map read,
                                     override, allocation, map write-back,
                                     count requests, checkpoint allocation, map
                                     snapshot capture
CS    ``ren_copy_link`` and          Replica look-up, copy selection, copy link
      ``ren_dispatch`` entries       and wait entry loaded
CW    ``ren_dispatch`` entries       Micro-ops wait until every copy that names
                                     their entry has transferred
DO    ``ren_disp_link``              Dispatch output register drives the pins,
                                     with a skid register behind it
===== ============================== ==========================================

The cycle after RN is also the update cycle (U) of the count array, in which
the group's allocation and alias requests, registered at the end of RN, are
added. The count macros are written in the U cycle, so that they hold the
counts at the start of the group. The replica macros are written in the cycle
after each bundle of the group leaves CS (Section 2.5). The map macros are
written in the RN cycle of each bundle itself, with the group-start map and
the record so far, because a squash read in the next cycle would otherwise
win over the write and restore a record that lacks the second bundle.

The RN output register has a skid entry behind it, so that renaming never
waits on ``cs_ready``. That signal depends on the replica look-up and
settles late in the cycle.

Each ready input of a dispatch or copy link reaches only registers at its
own edge: the link's output and skid registers, its transfer and stall
records and, for ``dispC_ready``, the producer marks of copy link C
(Section 2.9). CS, CW and RN advance on the registered state of the links
alone, so the port budgets do not depend on the distance from a pin to the
rest of the block. A clock gate sees its clock one subtree ahead of the
registers that it feeds (about 0.2 ns in route-05), and no ready input
reaches a gate's enable. ``scripts/check_link_cones.py`` elaborates the RTL
and fails when a ready input reaches any other register, a clock gate, a
macro or an output port.

1.1 Bundles
-----------

ID splits a group into at most two bundles. The first bundle ends before the
fifth micro-op of either cluster. Each bundle therefore holds at most four
micro-ops of each cluster, and RN takes one bundle a cycle. RN, CS, CW and DO
work on bundles. A micro-op reads an override from an earlier slot of its
own bundle only; a dependence on the first bundle reads the map, which the
first bundle has written.

1.2 Stalls
----------

Each stage holds its content while the next cannot take it. RN is held
while a restore is under way and in the cycle of a registered squash. RN
stalls on a bundle whose allocations exceed the registers in its cluster's
free queue, and on the first bundle of a group with a branch while no
checkpoint entry can be allocated (Section 2.7). CS holds a bundle until each wait entry that it
takes is free or leaving, each copy link that it uses has an empty skid
register, and all its copies are loaded. A wait entry holds its micro-ops
until no copy that names it is held in the other cluster's copy link and the
dispatch skid register is empty. A link whose ready input is low keeps its
output register and takes one more entry into its skid register.

2 Units
=======

2.1 Idiom detector (``ren_idiom``)
----------------------------------

For each slot it computes, from the DQ register and the current map:

* zeroing idiom (class XOR or SUB with equal valid sources, or MOVZ) when
  ``zero_en``;
* move candidates (class MOV with ``src0_v`` and ``dst_v``) when ``move_en``,
  whose source no slot of the group writes and the group in RN does not
  write;
* whether the ``src0`` mapping is zero or has ``low_count`` set (the margin
  check);
* for each source and for the destination's old mapping, the latest earlier
  slot of the same bundle that writes the register, if any;
* whether the slot is the last writer of its destination in its bundle;
* the bundle number.

The margin check reads ``low_count`` straight from the count flip-flops. At
that point the counts hold every group up to three ahead, and miss at most
the group in U, the group in RN and the group itself, four increments each.
A count of 3 or less therefore stays at 15 or less.

2.2 Map unit (``ren_map`` inside ``ren_rename``)
------------------------------------------------

At the start of RN the first four move candidates of the group in lane order
that pass the margin check are aliased, and each receives the alias port
index of its order, 0 to 3. Every other slot with ``dst_v`` that is not a
zeroing idiom allocates, and receives its rank among the allocating slots of
its cluster in its bundle, 0 to 3. ID registers the candidates and the margin
check apart, because the count look-up ends far from the rest of the
detector. The choice and the ranks come from flip-flops and settle before the
free-queue heads, so they stay off the map loop.

The map holds 32 entries of a 9-bit register and a zero flag. In RN each
source and destination reads the map, and the override from an earlier slot
of the bundle replaces the value. A slot's new mapping is the zero mapping,
the map value of its move source (for an alias, never an override), or the
free-queue head of its rank. The last writer of each register writes the map
at the end of RN. This read, override and write-back is the one-cycle loop;
nothing else sits on it.

RN also registers, for the map snapshot, the map at the start of the group
and the group's record, and asks the state unit to write them to the map
macros in the next cycle, after each bundle of a group with a checkpoint.

On a restore the map is loaded with the snapshot, and the record's slots 0 to
``k - 1`` are applied in lane order.

2.3 Reference-count array (``ren_count_array``, ``ren_count_slice``)
--------------------------------------------------------------------

Each of 8 slices covers 64 register numbers, of which offsets 0 to 59 are
in use. A register in use has a 4-bit acquire count A, a 4-bit release count
R and a reserve bit. In every cycle:

* A of each register is raised by the number of allocation ports (4) and
  alias ports (4) that name it, and its reserve bit is cleared by an
  allocation;
* R is raised by the number of release ports (8) that name it;
* a restore loads A from the snapshot and leaves R alone;
* each slice picks its lowest free register (A = R, not reserved) when its
  cluster's free queue has room and no restore is in c2 or c3, sets its
  reserve bit and pushes it into the free queue.

``low_count[p]`` is ``(A - R) mod 16 <= 3``. It is a flip-flop loaded from
the next A and R, so that it changes at the same edge as the counts and the
idiom detector's look-up starts from a register.

Offsets 60 to 63 have no flip-flops. Their ``low_count`` bits and snapshot
fields are constant 0, their restore fields are not connected, and they
enter the picker as constant zeros, so a slice never offers one. The slice
is written for its 60 registers, and ``ren_count_array`` places its fields
in the 64-field words.

Every slice has its own copy of the port registers, loaded at the edge
before the update. Each port register holds a hit bit, set when the request
is valid and names the slice, and the 6-bit offset of the register in the
slice. The update cycle therefore only decodes, counts and adds within the
slice. A release of an unused number loads its hit bit as 0, so it changes
no count and leaves the clock gate of R closed. Allocations and aliases
never name an unused number, and assertions in the slice check this. The
registers are loaded as follows.

============= ================================================================
Ports         Loaded from
============= ================================================================
Allocation    Heads 0 to 3 of the cluster's free queue, enabled when the head
              is popped by RN in that cycle, or the replay in c2
Alias         The alias requests of RN in that cycle, or the replay in c2
Release       ``cmt_valid`` and ``cmt_preg`` at the ports
============= ================================================================

RN takes the heads in order, so its allocations are exactly the popped
heads. An allocation port only adds to bit 0 of the alias sum, because an
allocated register has no mapping and no alias names it. A register named by
an allocation is never named by another port in the same cycle.

The pickers stop in c2 and c3 of the restore sequence. In c3 the counts hold
the snapshot without the kept slots, and after a restart in c2 the next
cycle holds one too. A register that is free in the flush cycle stays free
after the restore, because every mapping that a squashed micro-op created
is still live, so the pickers go on in that cycle.

2.4 Free queues (``ren_free_queue``)
------------------------------------

One queue for each cluster holds up to 16 registers. It takes up to four
picks a cycle, from its cluster's four slices, and gives its four oldest
entries as heads. RN takes ``n`` heads in a cycle by popping ``n``.

The heads are held in registers of their own, so that RN reads them without
the read pointer multiplexer. The next heads are taken from the eight oldest
positions after the cycle's pushes, shifted by the pop. Positions at or
above the fill take the pushes in slice order.

2.5 Replica tracker (``ren_replica``) and copy scheduler (``ren_copy_sched``)
-----------------------------------------------------------------------------

The replica array holds two bits for each register, one for each cluster.
The home bit is 1 in every reachable state, so of the two mask bits only the
other-cluster bit of each of the 480 registers in use is a flip-flop. An
unused number has no flip-flop.
Its snapshot field is written as 0, its restore field is ignored, and the
look-up sees its other bit as a constant 1, so CS never asks for a copy of
one. A pick sets the register's mask to its home bit alone. A scheduled copy
sets the other bit.

A restore must leave the other bit set exactly when a copy of the register's
current value remains after the squash. CS schedules copies in program order
on each link, and a squash drops the copies whose age tag is younger than its
point. The copies that remain are therefore those loaded before the restored
group reached CS, and the group's own copies whose consumer slot is below the
keep. Each register in use has, besides its other bit, a group bit and a
3-bit slot:

============ ===================================================================
Field        Content
============ ===================================================================
Other bit    A copy of the current value has been scheduled
Group bit    That copy was scheduled by the checkpoint group now in CS, or by
             the kept slots of the group last restored
Slot         Consumer slot of the last copy scheduled (the slot of its age tag)
============ ===================================================================

CS marks the first cycle in which a bundle of a new checkpoint group is
present, and every group bit is cleared at that edge. In the cycle after each
bundle of the group leaves CS, the replica macros are written at the group's
entry. The other-bit field of the word then holds the other bit of every
register not set by the group, and the home-bit field holds the bits set by
the group's copies. A restore in c2 keeps a set other bit when its other-bit
field is set, or when its home-bit field is set and its slot is below the
keep, and clears it otherwise. When the flush named the group still tracked
in CS, the group bits stand in for the home-bit field, because the word can
lack the copies of a second bundle that was still in CS. The restore then
loads the group bits with the group copies that it kept.

The replay of a restore in c3 sets the masks of the kept slots' new
registers to the home bit alone unless their group bit is set. Such a
register can have been picked after the word was written, and its other-bit
field can then be left from its previous life. In the cycle after c3 the
restored entry is written again, so that a later squash on it with a larger
keep restores none of the copies that this squash dropped.

Picks and copy sets are registered at the array and applied to the
flip-flops one cycle later. The snapshot and a restore see the flip-flops with
those updates applied, and the look-up compares its index with the registered
updates, so all three see the state of an array updated at once. The picks
and copy sets settle late and far from the array, and this keeps them off its
480 inputs.

CS looks up all 24 sources of its bundle. A source that an earlier slot of
the bundle allocated is taken as home only. A source needs a copy when it is
valid, not zero, its home is not the consumer's cluster, and the other bit
is clear. Needs are merged by register, and up to two a direction are loaded
into the copy link each cycle, each with the age tag of its lowest-numbered
consumer and the number of the wait entry that the consumers take. CS loads
copies, and moves a bundle, only when each wait entry that the bundle takes
is free or leaving and each copy link that it uses has an empty skid
register. The bundle moves to CW in the cycle that its last copies are
loaded. Copies loaded in earlier cycles name the same entry, which stays
free for the bundle because only CS fills the entries, in order. A 24-bit
register marks the local sources whose copies are already loaded, because a
local source has no replica bit to record them. These marks, and the slots
masked at a flush, are cleared in the cycle after the bundle leaves by a
registered copy of ``cs_ready``, so that the late handshake reaches one
flip-flop. The look-up is repeated in every cycle that the bundle waits, and
copies already scheduled are seen as present.

2.6 Dispatch (``ren_dispatch``)
-------------------------------

One instance for each link holds two wait entries of four renamed
micro-ops, used in order from a head pointer. CS loads the next free entry,
which is the head itself when both are full and the head leaves in the same
cycle. Copies for cluster 1 leave on ``copy0`` and copies for cluster 0 on
``copy1``. The head of link 1 moves to its dispatch link when no copy that
names it is held in the output or skid register of ``copy0``, and the
dispatch skid register is empty. Link 0 waits on ``copy1`` alike. The
condition comes from flip-flops only, so a bundle that needs a copy stays
two cycles in CW, and the second entry takes the next bundle meanwhile.

The table follows bundles that each need one copy on ``copy0``, with every
link ready. Bundle Bk is taken by CS in cycle k + 3 and presented on
``disp1`` in cycle k + 6.

===== ========= ============ ============== ============== =========
Cycle CS takes  ``copy0``    CW1 entry 0    CW1 entry 1    ``disp1``
===== ========= ============ ============== ============== =========
3     B0
4     B1        copy for B0  B0 waits
5     B2        copy for B1  B0 moves       B1 waits
6     B3        copy for B2  B2 waits       B1 moves       B0
7     B4        copy for B3  B2 moves       B3 waits       B1
===== ========= ============ ============== ============== =========

2.7 State unit (``ren_state``: counts, free queues, checkpoints)
----------------------------------------------------------------

``ren_state`` contains the count array, both free queues, the checkpoint
controller ``ren_checkpoint`` and the 14 macros behind ``ren_sram_64x256``.

Checkpoint entries form a circular list from ``head`` (oldest) to ``tail``
(next). RN allocates at ``tail`` with the first bundle of a group that holds a
branch. Each bit of ``ckfree`` advances ``head``.

A flush places a tag after the point when its offset from the point is below
that of ``tail``. This is exact as long as no held tag names an entry that
was freed and has been allocated again. Entries from ``head`` on cannot be
freed while anything older than them is held, so the only free entry that a
held tag can name is the one just before ``head``, from its earlier use or as
entry 63 from reset. That entry is given out again as the 64th, and
``ren_checkpoint`` holds ``ck_avail`` low while 63 entries are allocated and
the block still holds a lane that names it. The RN output and skid
registers, each CW entry, and the output and skid registers of every
dispatch and copy link compare the entry of their tag with ``tail`` and
``tail + 1`` and report a match (``tail_named``). Every lane of one of these
registers comes from one bundle, so one comparison for each register is
enough. The OR of the reports is registered as ``last_held_q``, taking the
``tail + 1`` match in a cycle that allocates, so that it always looks at the
entry that ``tail`` names in the next cycle. A flush cycle allocates nothing,
and its new ``tail`` names an entry that held lanes name only when they are
younger and dropped. The flag comes from flip-flops, so it stays off the
rename loop, and no ready input reaches it.

A squash that arrives registered in cycle c1 is accepted when its entry is
allocated (after the frees of c1) and, during a restore, its point is older.
The sequence is:

===== ====================================================================
Cycle Action
===== ====================================================================
c0    ``sq_valid`` at the port; the top registers it
c1    ``flush`` with point and ``tail``; pipeline entries younger than the
      point are dropped at the end of c1; macros read at ``sq_ckpt``;
      ``tail`` set to ``i + 1``
c2    A, replica masks and map loaded from the macros; record registered
c3    Kept slots added to A from the port registers, loaded in c2 from the
      macro word, and the replica home set
c4    Pickers resume; ``dec_ready`` may be 1; replica macros written at the
      restored entry
===== ====================================================================

In c2 each kept alias takes an alias port in slot order, because two of
them can name one register. Each kept allocation takes an allocation port in
slot order, and from the fifth allocation on an alias port from port 3
down. The kept slots number eight at most, so the two never share a port.
A squash accepted in c2 cancels these requests.

A macro read takes priority over a snapshot write in the same cycle. A flush
drops only entries younger than the point. Lanes of a second bundle that a
squash keeps can still wait in ID, RN or its skid entry, and they are renamed
after the restore.

In c3 of each restore the entry is written back with its record cut to the
kept slots. A later squash that names the same entry with a larger keep then
replays nothing that was discarded. A restore that a new squash restarts in
c2 is not written back, because its entry is then either freed or read again
by the new restore.

2.8 Memory words
----------------

The words of the three macro groups are laid out as follows.

=========== ================================================================
Macro       Word at entry ``i``
=========== ================================================================
Count ``j`` A of register ``64j + r`` at bits ``4r+3 : 4r`` for ``r`` from
            0 to 59, and bits 255:240 written as 0
Replica     Mask of register ``128j + r`` at bits ``2r+1 : 2r``, bit 0 for
``j``       cluster 0 and bit 1 for cluster 1, and 00 for an unused number.
            The other-cluster bit holds the copies scheduled before the
            group, and the home-cluster bit those of the group itself
Map         Entries at bits ``10e+9 : 10e`` (register, then zero flag at bit
            9), and record slot ``s`` at bits ``320+17s+16 : 320+17s``
            (valid, destination, zero, alias, register from bit 0 up)
=========== ================================================================

The two map macros hold one word of 512 bits: macro 0 bits 255:0 and macro 1
bits 511:256. Bits 511:456 are written as 0. Every field written as 0 is
ignored when the word is read back.

2.9 Link registers (``ren_disp_link``, ``ren_copy_link``)
---------------------------------------------------------

Each dispatch and copy link has an output register that drives its pins and
a skid register of the same width behind it. An entry transfers from the
output register when the ready input is high. An entry pushed while the
output register is full and the ready input is low goes into the skid
register, which moves up at the next transfer. A link takes a push only when
its skid register is empty, and that flip-flop state is all that CS and CW
see of it. The skid data register loads whenever the skid is empty, so the
ready input reaches only its valid bits. The registers of one link are
listed below.

================ ================================ =============================
Link             Registers                        Reached by the ready input
================ ================================ =============================
Dispatch C       Output valid (4) and micro-ops   ``dispC_ready``
                 (384), skid valid (4), stall
                 record (1)
Dispatch C       Skid micro-ops (384)             None
Copy C           Output valid (2), operations     ``copyC_ready``; the marks
                 (38), marks (2) and entry (1),   also ``dispC_ready``
                 skid valid (2), sent record (2)
Copy C           Skid marks (2)                   ``dispC_ready``
Copy C           Skid operations (38) and entry   None
                 (1)
================ ================================ =============================

Each copy lane carries ``prod`` (Anole-REN Interface, Section 2.3). At the
load it is set when the producer of ``preg``, the micro-op that allocated
it, is an earlier slot of the same bundle (``rn_src_local``), is held in a
wait entry or the skid register of the home link, or is in the home output
register and does not transfer at this edge. At each later edge it is
cleared when a lane of the home output register that allocated ``preg``
transfers. A register is allocated again only after its count returns to 0,
which needs commits of later micro-ops, so at most one producer is in flight
and the mark is exact when the copy transfers. The mark can fall while a
copy is held, and it is the only field of a held copy that changes.

A flush drops the lanes younger than the point from every wait entry,
output and skid register, by their age tags, and no entry is pushed in that
cycle. Older lanes stay and transfer. The flush cycle is the cycle after
``sq_valid``, so younger lanes can transfer in the two cycles that the
interface allows, and none is presented later.

The stall record is set after a cycle in which a dispatch output register
held data and its ready input was low, and the sent record counts the copies
that transferred. ``STALLLINK`` and ``COPIES`` count from these flip-flops,
one cycle late.

2.10 Port reset gate (``ren_port_gate``)
----------------------------------------

``dec_ready`` and the eight dispatch and four copy valid pins each pass one
AND gate with the inverted core reset from ``ren_reset_sync``. That reset
asserts asynchronously with ``rst_n``, so the pins fall within its
propagation delay, which the functional constraints bound (the Anole-REN
Interface, Section 8). A transfer can complete at the first edge after
``rst_n`` falls and at no later one. The release
stays synchronous. The gates sit in one module of their own, so that the
netlist keeps them as a group that can be found by name.

3 Internal Interfaces
=====================

The signals between the pipeline and ``ren_state`` are listed here. Buses of
registers are packed, lane 0 in the low bits.

==================== ===== ======== =====================================================
Signal               Dir   Width    Meaning
==================== ===== ======== =====================================================
rel_valid, rel_preg  in    8, 72    Releases at the ports, registered in the slices
ckfree               in    8        Registered ``cmt_ckfree``
sq_valid, sq_ckpt,   in    1,6,4    Registered squash
sq_keep
alias_valid,         in    4, 36    RN alias increments, registered in the slices at
alias_preg                          the end of RN
fq_pop0, fq_pop1     in    3, 3     Heads taken by RN this cycle
ck_alloc             in    1        RN allocates entry ``ck_next`` this cycle
tail_named           in    2        A held lane names entry ``ck_next`` (bit 0) or
                                    the one after it (bit 1)
rep_snap             in    1024     Replica flip-flops, for the snapshot
rep_snap_we,         in    1, 6     Replica word to write this cycle, after a bundle of
rep_snap_id                         a checkpoint group leaves CS
map_snap_we,         in    1,6,456  Map word to write this cycle
map_snap_id,
map_snap_data
low_count            out   512      Count of 3 or less
fq_count0, fq_count1 out   5, 5     Registers in each free queue
fq_head0, fq_head1   out   36, 36   Four oldest entries of each queue, held in registers
pick_valid,          out   8, 72    Registers picked this cycle, one per slice
pick_preg
ck_avail             out   1        An entry can be allocated
ck_next              out   6        Entry that the next allocation takes
ck_latest            out   6        Latest allocated entry, for age tags
flush                out   1        A squash is accepted this cycle
flush_ckpt,          out   6,4,6    Its point and the ``tail`` before it
flush_keep,
flush_tail
busy                 out   1        Restore under way (c1 to c3)
busy_last            out   1        Last cycle of the restore (c3, no new squash)
rep_restore,         out   1, 1024  Snapshot masks, valid in c2
rep_restore_data
rep_home_valid,      out   8, 72    Replay home-only set, valid in c3
rep_home_preg
map_restore,         out   1, 456,  Snapshot map word and keep, valid in c2. The
map_restore_data,          4        replica restore takes the keep as well
map_restore_keep
==================== ===== ======== =====================================================

3.1 Rename to copy scheduler
----------------------------

``ren_rename`` hands each bundle to ``ren_back``, which holds the replica
array, the copy scheduler and both dispatch units.

================ ===== ======== ===================================================
Signal           Dir   Width    Meaning
================ ===== ======== ===================================================
rn_valid         in    1        RN output register holds a bundle
rn_slot_valid    in    8        Slots of the bundle
rn_slot_cluster  in    8        Cluster of each slot
rn_uop           in    768      Renamed micro-ops in the interface format
rn_src_local     in    24       Bit ``3s+n``: source ``n`` of slot ``s`` was allocated
                                by an earlier slot of the bundle
cs_ready         out   1        CS takes the bundle at this edge
================ ===== ======== ===================================================

The alias requests and pops for the count array are valid only in the cycle
in which RN renames a bundle, so that a bundle held in the RN output
register is counted once.

3.2 Support modules
-------------------

================= =================================================================
Module            Ports
================= =================================================================
ren_clock_gate    ``clk``, ``enable``, ``test_enable``, ``gated_clk``; one
                  ``ICGx1_ASAP7_75t_L`` cell; ``test_enable`` is ``scan_en``
                  everywhere, so that gated registers shift
ren_sync          parameter ``WIDTH``; ``clk``, ``d``, ``q``; two flip-flops a bit,
                  no reset
ren_reset_sync    ``clk``, ``rst_n``, ``scan_mode``, ``reset`` (active high,
                  asserted asynchronously, released after two edges, equal to
                  ``!rst_n`` when ``scan_mode`` is 1, through a kit
                  AND-OR cell so that case analysis cuts the raw reset)
ren_sram_64x256   ``clk``, ``ce``, ``we``, ``addr[5:0]``, ``wdata[255:0]``,
                  ``rdata[255:0]``; one ``fakeram7_64x256``
ren_apb           ``pclk``, ``presetn``, the ``apb_*`` ports, ``scan_mode``,
                  ``scan_en``, ``clk``, ``rst_n``, ``core_reset``, ``events[31:0]`` (eight
                  4-bit increments, Section 7 of the interface document for the
                  order), ``move_en``, ``zero_en`` (core domain)
================= =================================================================

In ``ren_apb`` the core-in-reset flag, set by ``rst_n`` and held until the
core's synchronized reset has been seen in ``pclk``, passes through a
``ren_sync`` whose output drives both ``STATUS[0]`` and the transfer errors.
The counter request and its clear flag and index are kept through an APB
reset, because the core may already have seen the request. The request falls
once the acknowledge is seen in ``pclk``, and a new request starts only when
the request and the synchronized acknowledge are both low, so the flag and
index, which load only at a start, stay still while the core can capture
them at any ``clk`` period. An access that needs the handshake waits, with
``apb_pready`` low, until a request left from before an APB reset has
returned to zero.

Core flip-flops use ``reset`` synchronously. Only the reset synchronizers
have an asynchronous reset.
