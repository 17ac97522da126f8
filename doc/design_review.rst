.. ===========================================================================
.. design_review.rst
.. Findings of the plan reviews and their fixes
.. ===========================================================================

==========================
Anole-REN Design Review
==========================

The architecture plan was reviewed before design work by working concrete
cases through it: area and pins against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. The first review found ten faults (F1 to F10) and noted one item
without change (N1). A second review of the revised plan found six more (S1
to S6). The revision after the first full pass (Anole-REN Specification,
Section 12) was reviewed the same way and gave R1 to R5, and the detailed
design of that revision, in the Anole-REN Microarchitecture, was reviewed
once more by a reviewer who had only the requirements, the specification and
the change (D1 onward). Every fix is part of the Anole-REN Specification, Interface and
Microarchitecture. A later change to the architecture is reviewed the same
way and adds its rows here. The repairs after the base's sign-off
(Anole-REN Specification, Section 12) changed the architecture in three
places, whose failing cases are rows D5 to D7, and working cases through the
changed documents and RTL gave D8 to D11.

1 Findings
==========

The table gives, for each finding, the failing case, its severity, the fix
or the reason for none, and what covers it. Bench runs are named by their
test (``test=NAME``), and layout runs by the record that they leave. The
table lists the covering tests and runs only. Whether each of them passes is
recorded in runs/, not here.

==== ================================================== ======== ================================================== ==============================
No.  Failing case                                       Severity Fix, or reason for none                            Covered by
==== ================================================== ======== ================================================== ==============================
F1   Under the first threshold (a count of 7 or less),  Serious  A move is aliased only at a count of 3 or less.    ``test=alias``
     a register with a count of 1 and four back-to-back          The check misses at most three groups of four
     groups, each with four moves from it, all pass the          increments (S3), so a count stays at 15 or less.
     margin check, because each check misses the groups
     still ahead of it. The count reaches 17 and wraps
     to 1, and one release then frees a register that
     16 mappings still name.

F2   Cluster 0 register q was copied to cluster 1 in an Serious  A mask is set to the home bit when its register is ``test=replica``
     earlier life and freed with both mask bits set. It          picked into a free queue. A restore ANDs the
     is allocated just before a group with a branch,             snapshot's other-cluster bit with the current one
     whose snapshot still holds both bits. A squash to           and sets the home bit. A source allocated earlier
     that group restores them, and a cluster 1 consumer          in its bundle is taken as home only.
     of q gets no copy and reads a stale value. A
     cluster 1 consumer of a register allocated earlier
     in its own group fails the same way.

F3   Group i has branches in slots 2 and 5. Squash (i,  Serious  A restore restarts only for an older point, which  ``test=squash``
     keep 3) arrives, and squash (i, keep 6) follows a           is an older entry in circular order or the same
     cycle later. Restarting on the second replays               entry with a smaller keep. Younger points and
     slots 3 to 5, which the clusters have already               freed entries are ignored (Anole-REN Interface,
     discarded, so their consumers wait forever and              Section 6).
     their registers never free. A squash that names a
     freed entry does the same.

F4   Group i has slot 0 for cluster 1 and a branch in   Serious  Every dispatch and copy entry carries an age tag,  ``test=stall_squash``
     slot 1 for cluster 0. The branch leaves, but                and a squash drops only entries younger than its
     ``disp1_ready`` stays low, so slot 0 waits in DO1.          point.
     Squash (i, keep 2) clears DO1, and slot 0 is never
     dispatched. A copy waiting for an older consumer
     is lost the same way.

F5   A group's copies and micro-ops enter their output  Serious  Copies are loaded in CS, a stage ahead of DO. A    ``test=copies``
     registers together. In the next cycle                       micro-op moves from CW to DO only when the copies
     ``copy0_ready`` is 0 and ``disp1_ready`` is 1, so           held for the other link transfer, a condition
     the consumer transfers before its copy. Gating the          taken from flip-flops and the copy ready alone.
     dispatch valid with the copy ready in the same
     cycle is impossible, because 590 ps and 540 ps add
     up to more than 1071.4 ps.

F6   The count slices need about 14,850 to 18,950 cells Serious  SLVT is used only on the rename loop and the worst runs/ placement record
     of port matches, popcounts and adders, which is             port paths. The slices close in LVT and RVT by     (Vt-mix script), on every
     30% to 38% of 50,000 cells, so SLVT on the slices           structure, with releases merged by register in the placed run
     alone breaks the 25% limit.                                 commit register if they miss.

F7   The first floorplan put 256 registers, at about    Serious  Three count columns of two macros stand in the     runs/ first placement record
     8.4 um2 of cells each, into each 35 by 93.6 um              southwest, each with a 30 um channel for 128       (channel density, congestion
     channel. That is 63% to 67% density before                  registers (about 38%), and the fourth pair stands  map)
     buffers, hold cells and ECO room, and the band              in the north band. Channel widths are set from the
     west of the notch could not widen.                          density measured at the first placement.

F8   A group split over two RN cycles, or one needing   Moderate The bound applies without contention, which the    ``test=workload``
     more than two copies one way, reached dispatch in           Anole-REN Interface, Section 4 defines. The        (``dispatch_latency_cycles``),
     six or seven cycles, so the reserve cycle that the          pipeline gives five cycles with or without copies, ``test=limits``
     plan claimed did not exist.                                 leaving one cycle of the bound unused.

F9   If insertion delay counted against the port        Moderate Port budgets count from the mean clock arrival at  Clock tree stage port-skew
     budget, the copy port's 449.8 ps would leave about          the registers, so insertion delay is not part of   report (not run yet)
     343 ps for insertion, against 280 to 405 ps                 them. The limit is the skew of the port registers
     estimated for a trunk that reaches DO1 beyond the           from that mean, which the trunk must meet at DQ,
     notch.                                                      DO0, DO1 and the commit registers.

F10  A counter read's acknowledge is in the APB         Moderate A core-in-reset flag is set asynchronously in the  ``test=apb``,
     synchronizer when ``rst_n`` falls, and the hold             APB domain. A read that a core reset interrupts    ``test=reset_core``
     register clears before the APB side samples it, so          before its value is captured ends with
     the read returns 0 or mixed bits with OKAY.                 ``apb_pslverr``, and a value captured across the
                                                                 reset is never returned with OKAY.

N1   Each register holds two 4-bit counters, eight      None     No change. The count itself is 4 bits. The release ``test=squash``
     flip-flops against the four bits that the                   counter lets a restore keep the releases made
     specification names.                                        since the snapshot in one cycle, so it serves the
                                                                 function.

S1   With one dispatch register per link, a micro-op    Serious  A wait register (CW) stands ahead of DO on each    ``test=workload``,
     that waits there for its copies blocks the link,            link. Micro-ops wait in CW while their copies      ``test=copies``
     and a stream of groups that need copies sustains            transfer, and DO keeps transferring.
     about 5.3 micro-ops per cycle against the
     specification's eight.

S2   Copies carried only a checkpoint entry. After      Serious  Every copy carries the full age tag (entry,        ``test=stall_squash``,
     squash (i, keep 3), a copy for slot 1 of group i            ``ingrp`` and slot) of its oldest consumer, 19     ``test=replica``
     cannot be told from one for slot 5, so dropping it          bits with the register.
     can lose a copy that a kept consumer needs.

S3   Count updates land in the U cycle after RN. A      Serious  The margin check reads the count flip-flops        ``test=alias``
     margin flag read a cycle before ID then misses              directly and misses only the groups in U and RN
     four groups, so a count of 3 can reach 19, and a            and the group itself, so 3 + 12 = 15. The count
     count snapshot written in RN misses the increments          and replica macros are written in the U cycle,
     of the group ahead.                                         when the flip-flops hold the state at the start of
                                                                 the group.

S4   A younger micro-op presented in the cycle of       Serious  Settled in the Anole-REN Interface, Section 5.     ``test=squash``,
     ``sq_valid`` can transfer before the block has              Younger entries may transfer in the cycle of       ``test=stall_squash``
     registered the squash, and so enters a cluster              ``sq_valid`` and the next, and the clusters
     that has already flushed.                                   discard them by age tag.

S5   A group with a branch that is split over two       Serious  The map word is written after each bundle, with    ``test=limits``
     bundles is renamed over two cycles. One map-macro           the map at the start of the group and the record
     write after the first bundle lacks the record of            so far.
     the second, so a squash with a keep beyond the
     first bundle replays too few slots.

S6   A kept slot's new register can have its            Serious  The replay of the kept slots sets the masks of     ``test=replica``
     other-cluster bit set both in the snapshot, left            their new registers to the home bit alone.
     from its previous life, and in the current mask,
     set by a copy for a squashed consumer that the
     squash then drops. The AND keeps the bit, so the
     restored mask claims a copy that never
     transferred.


R1   Every group has four micro-ops per cluster, and    Serious  CW is two entries deep on each link, each with its ``test=workload`` (phase in
     one cluster-1 micro-op of each reads a register             own copies-transferred flag, and each copy names   which every group needs one
     that the group before wrote on cluster 0. With one          the entry that waits for it. CS loads a bundle     copy: 8 micro-ops a cycle,
     CW register per link, each bundle holds CW for two          whenever an entry is free or leaving, judged from  latency at most 6)
     cycles, so groups enter every second cycle (4               registered state.
     micro-ops a cycle) and pass the six-cycle bound.

R2   Slot 0 on cluster 0 is given register 17, just     Serious  Each copy carries the producer mark ``prod``,      ``test=copies`` (producer in
     freed and picked again, and slot 4 on cluster 1             exact at its transfer, and the Anole-REN           the same and the previous
     reads it. Its copy transfers before slot 0 is               Interface, Section 3.5, gives the home cluster's   group, home dispatch link held
     dispatched, and cluster 0 sends the value of the            rules. The bench's cluster model keeps a value and with the copy link ready);
     register's previous life. Making the copy wait for          a ready flag per register and checks every         every run checks consumer
     dispatch instead deadlocks two bundles that copy            consumer's value.                                  values
     to each other.

R3   ``rst_n`` falls 0.3 ns after an edge with          Serious  ``dec_ready`` and every dispatch and copy valid    ``test=reset_core`` (six
     ``dec_ready`` and ``disp0_valid`` at 1. Core flip-          are gated at the pins by a reset that asserts with resets dropped mid-cycle with
     flops reset at the next edge, so both stay 1, and           ``rst_n``, from a reset synchronizer at each edge  every valid and ready high,
     a group and four micro-ops transfer from a block            (``ren_port_gate``).                               lengths 7 and 2)
     in reset.

R4   With a 48-register fourth slice and registers      Moderate Four slices of 60 registers per cluster, with      ``test=limits`` (unused
     returning to their own slice, the short slice runs          numbers 60 to 63 of each slice unused. The Anole-  numbers never seen, releases
     dry at about 176 registers in use, and at 200 the           REN Specification, Section 4.1, derives the rate   of them change nothing, free-
     cluster gets about 3.85 registers a cycle.                  at high occupancy.                                 queue wait at high occupancy)

R5   The rule that a ready input reaches only its       Moderate Each ready input reaches its link's output and     ``test=apb`` (STALLLINK after
     link's output and skid registers forbids the flip-          skid registers and the flip-flops that record its  stalls of 17 to 35 cycles),
     flop that records a copy's transfer, and a stall            transfers and stalls. The stall event counts one   ``make link-cones``
     counter that watches only those registers misses a          cycle late from the record flip-flop.
     stall with a full output register and nothing
     behind it.

D1   Every link is ready. Group G0 needs one copy for   Moderate The Anole-REN Interface, Section 4, gives 5 cycles ``test=workload`` (latency
     its cluster-1 lane and G1, one cycle behind it,             only when no older bundle on the same link waits   figures with and without
     needs none. G0 waits one cycle in CW for its copy,          for its copies, and 6 otherwise. The bound of 6 is copies)
     and G1 cannot pass it, so G1 is presented after 6           unchanged.
     cycles where the interface promised 5 without a
     copy.

D2   The enable of each CW entry's clock gate comes     Serious  No RTL change. The gate enables are timed and      Timing of each layout run and
     from the CS load, which depends on the replica              repaired like any other path, and no ready input   sign-off slack
     look-up and on the other link's copy state. The             reaches a gate. The placed run of the revised RTL  (runs/route-15.rst)
     gate's clock pin sees the clock one tree level              met them after the clock tree (+3.7 ps at SS), and
     early, so the path loses about 220 ps against a             the repaired base meets setup at sign-off (+0.017
     register.                                                   ns at SS).

D3   The home dispatch link is held while bundles whose Moderate The interface states the bound: at most 16 marked  Assertion in the bench's
     producers sit in it send copies to the other                copies wait for one cluster, one for each micro-op cluster model, in every run;
     cluster. The interface gave no bound on the marked          held for its dispatch link.                        ``test=copies`` reaches 8
     copies that the home cluster must hold, and a
     cluster that drops ``copyC_ready`` when its buffer
     fills deadlocks the two links.

D4   The specification still sent the ready inputs to   Moderate The Anole-REN Specification, Sections 2.3, 8.4,    Document change only
     the old CW-to-DO loads, said that output flip-              10.4 and 12, and the Anole-REN Interface, Sections
     flops drive the pins directly, kept the delay               1 and 3.1, describe the revised RTL.
     buffers after the ready registers' gates, and
     named the old frozen RTL.

D5   Micro-op X, older than every entry (the tag of     Serious  The entry just before the oldest is not allocated  ``test=limits`` (full-window
     reset, entry 63), waits in the disp0 output                 while a register of the block holds a lane whose   shapes: X with the tag of
     register while 64 groups with a branch take                 tag names it. A registered flag, one cycle late,   reset or of a reused entry, a
     entries 0 to 63. Tail then equals head, so the              looks at the entry that tail names next. The       held copy and its consumer, the
     younger test places entry 63, now the newest,               Anole-REN Interface, Sections 3.5, 3.7 and 5,      64th entry after X leaves),
     after any point, and squash (5, keep 2) drops X,            gives the rule, and a held copy whose producer has ``make link-cones``
     which never transfers. Lanes and copies whose tag           arrived goes with that producer.
     names a freed entry given out again are lost
     alike, and so is a held copy at a cluster that
     applies the interface's rule.

D6   Four producer groups for cluster 0 and four        Serious  Each register has a group bit and a consumer slot. ``test=copies`` (held-copy
     consumer groups with a branch for cluster 1 fill            The replica snapshot is written after each bundle  phases at keeps 5 and 2, six
     the held copies with 16 marked copies while disp0           of a group leaves CS, with the copies before the   repeats), the bound of 16 in
     is not ready. A squash on the last consumer group           group and the group's own copies apart. A restore  the cluster model,
     keeps all four consumers. The restore ANDs the              keeps a group copy only when its slot is below the ``test=replica``
     snapshot, written at the group's start, with the            keep, and a dropped copy still clears its bit (F2,
     current bits, so it clears the bits that the kept           S6).
     copies set, and the next consumers of the same
     registers get 20 marked copies, 40 after six such
     squashes.

D7   A CLEAR write is cut short by an APB reset that    Serious  The request, its clear flag and its index are kept ``test=reset_apb`` (CLEAR cut
     clears the request's clear flag and index at the            through an APB reset. The request falls only once  at four ``clk`` phases and
     edge where the core captures the request (4 ns              acknowledged, and a new request starts only when   nine points at a 40 ns
     ``clk``), or a counter read begun just after the            the request and the synchronized acknowledge are   ``clk``), the assertion
     APB reset loads new ones while the core still sees          low.                                               ``request_lines_held``
     the cut request (40 ns ``clk``). The counters can
     be left partly cleared.

D8   At power-up the core reset lasts 2.2 ns, before    Moderate The synchronized core-in-reset flag clears the     ``make reset-x`` (second
     the first ``pclk`` edge, so no ``pclk`` edge sees           request. The core holds the acknowledge high       power-up with the short core
     the acknowledge high and the request, which has no          through its reset, so it captures nothing that     reset and a counter read)
     reset, stays unknown. The first counter read never          this clears.
     ends in a four-state simulation, and in silicon
     one unrequested handshake may run.

D9   With a 40 ns ``clk`` the first counter read after  Minor    The Anole-REN Interface, Section 7, states that    Document change only
     an APB reset that ended one waits for the earlier           such an access can take as many wait states again.
     handshake and takes 43 wait states, over the bound
     of 39 that the Anole-REN Interface, Section 7,
     gave.

D10  The Anole-REN Specification, Sections 4.2 and 8.4, Minor    Both sections give the figures of the repaired     Document change only
     still gave the cells and flip-flops of the RTL              RTL.
     before D5 to D7.

D11  Unconfirmed: a squash that names a group before    Minor    No RTL change. The Anole-REN Integration Notes,    Document change only
     its first bundle has left CS would restore a                Section 7.3, state that the squash point comes
     replica word from the entry's previous use.                 from a micro-op that has transferred, which a
                                                                 reorder buffer needs to know the point at all.
==== ================================================== ======== ================================================== ==============================
