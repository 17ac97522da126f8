.. ===========================================================================
.. README.rst
.. Table of implementation runs
.. ===========================================================================

================
Anole-REN Runs
================

Each run that decided something has a record in this folder. The table lists
every such run with the stage it reached. Slack is at the slow corner (SS,
0.63 V, 100 C) with the 5% and 10% derates and 32 ps setup uncertainty, in
ns. Hold is at the same corner unless stated. Area is standard-cell area
without the macros. A dash means that the stage did not produce the figure.

========== ========= ============ ========= ========= ======== ========= ===== =========== ===============
Run        Commit    Stage        WNS       TNS       Hold     Overflow  DRC   Area um2    Record
========== ========= ============ ========= ========= ======== ========= ===== =========== ===============
synth-01   (a)       synthesis    (c)       --        --       --        --    14,397      synth-01.rst
synth-02   bd1d07e   synthesis    -0.196    -37.6     --       --        --    14,112      synth-01.rst
synth-03   7575fba   synthesis    -0.229    -141.7    --       --        --    14,259      synth-01.rst
place-01   (b)       placement    -0.421    -380.9    -0.009   25,270    --    19,700      place-01.rst
place-02   7575fba   placement    -0.322    -335.1    -0.010   --        --    20,115      place-01.rst
place-03   d974f5a   placement    -0.385    -58.4     --       --        --    20,057      place-03.rst
place-04   046e354   placement    -0.329    -60.1     --       --        --    --          place-03.rst
place-05   (d)       placement    -0.636    -103.3    --       --        --    --          place-03.rst
route-01   (e)       final        -0.091    -3.9      0.007    55        14    21,129      route-01.rst
route-02   (f)       final        -0.212    -38.6     0.005    2,620     14    21,322      route-01.rst
route-03   (f)       detail route -0.294    -74.9     0.001    163       25    21,197      route-01.rst
route-04   (g)       final        -0.083    -1.9      0.004    160       14    21,163      route-01.rst
route-05   0b4de5d   final        -0.120    -6.8      0.004    176       0     20,570      route-05.rst
synth-04   b0f8558   synthesis    -0.097    --        --       --        --    14,992      place-06.rst
place-06   7edef91   placement    -0.007    -0.007    -0.009   --        --    21,585      place-06.rst
route-06   (h)       final        -0.195    -86.1     0.007    --        --    22,865      route-07.rst
route-07   7edef91   final        -0.077    -64.7     0.002    124       0     22,768      route-07.rst
route-08   (i)       final        -0.077    -64.7     0.002    124       0     22,768      route-07.rst
eco-01     265ffd8   ECO          -0.068    -55.7     0.011    --        0     22,922      eco-01.rst
synth-05   fbb29c4   synthesis    -0.107    --        --       --        --    15,277      route-09.rst
route-09   fbb29c4   final        -0.038    -1.2      0.007    411       0     22,770      route-09.rst
eco-02     fbb29c4   ECO          -0.027    -1.5      0.012    --        0     22,943      route-09.rst
synth-06   (j)       synthesis    -0.096    --        --       --        --    --          eco-03.rst
route-10   (j)       final        -0.087    -77.7     0.004    --        --    23,381      eco-03.rst
synth-07   (k)       synthesis    -0.105    --        --       --        --    --          eco-03.rst
route-11   (k)       final        -0.064    -24.0     0.007    351       --    22,871      eco-03.rst
route-12   (l)       global route -0.082    -46.0     --       --        --    --          eco-03.rst
route-13   f7db5a2   final        -0.038    -1.2      0.007    411       0     22,770      eco-03.rst
eco-03     386e9d4   ECO          +0.001    0.0       0.012    --        0     23,040      eco-03.rst
place-07   (m)       global route -0.050    -46.2     0.005    75        --    23,389      place-07.rst
route-14   (m)       final        -0.041    -20.6     0.007    75        0     23,389      route-14.rst
repair-01  (m)       repair       -0.041    -20.5     0.008    --        0     23,415      route-14.rst
eco2-01    (n)       second ECO   -0.048    -0.33     0.021    --        0     23,070      eco2-01.rst
synth-08   61fe363   synthesis    (o)       --        --       --        --    15,753      synth-08.rst
route-15   (p)       final        -0.053    -0.060    0.008    22        0     23,755      route-15.rst
repair-02  (p)       repair       +0.010    0.0       0.011    --        3     23,892      route-15.rst
eco2-02    (p)       second ECO   +0.001    0.0       0.006    --        0     23,905      eco2-02.rst
repair-03  (q)       repair       +0.010    0.0       0.011    --        0     23,896      repair-04.rst
repair-04  248c4ab   repair       +0.007    0.0       0.011    --        0     23,896      repair-04.rst
route-16   30de55e   final        +0.036    0.0       0.007    65        0     23,549      route-16.rst
repair-05  30de55e   repair       +0.035    0.0       0.011    --        0     23,646      route-16.rst
eco2-03    e044f2f   second ECO   +0.023    0.0       0.006    --        0     23,648      eco2-03.rst
route-17a  (r)       global route -0.068    -0.763    0.008    145       --    24,588      route-17.rst
route-17b  (s)       global route >= 0      0.0       0.009    95        --    23,693      route-17.rst
route-17c  (t)       global route >= 0      0.0       0.009    45        --    23,745      route-17.rst
route-17d  (u)       global route >= 0      0.0       0.009    33        --    23,791      route-17.rst
synth-09   5258659   synthesis    (v)       --        --       --        --    --          route-18.rst
route-18   5258659   final        >= 0      0.0       0.009    39        0     25,663      route-18.rst
repair-06  5258659   repair       +0.014    0.0       0.010    --        0     25,722      route-18.rst
eco2-04    (w)       second ECO   +0.007    0.0       0.005    --        0     --          route-18.rst
synth-10   947998a   synthesis    (v)       --        --       --        --    --          route-18.rst
route-19   947998a   final        >= 0      0.0       0.009    30        0     25,816      route-18.rst
repair-07  947998a   repair       +0.015    0.0       0.011    --        0     25,988      route-18.rst
eco2-05    e914d9d   second ECO   +0.012    0.0       0.006    --        0     25,997      route-18.rst
route-20   5ccebaf   final        >= 0      0.0       0.009    36        0     25,733      route-18.rst
repair-08  5ccebaf   repair       +0.009    0.0       0.011    --        0     25,934      route-18.rst
eco2-06    5ccebaf   second ECO   +0.009    0.0       0.006    --        0     25,942      route-18.rst
synth-11   394e452   synthesis    (v)       --        --       --        --    --          synth-11.rst
route-21   c37bac9   final        >= 0      0.0       0.009    30        0     25,816      route-21.rst
repair-09  c37bac9   repair       +0.015    0.0       0.011    --        0     25,988      route-21.rst
eco2-07    c37bac9   second ECO   +0.012    0.0       0.006    --        0     25,997      route-21.rst
========== ========= ============ ========= ========= ======== ========= ===== =========== ===============

(a) RTL before the first commit of the front pipeline, medium effort.
(b) A netlist of the RTL before bd1d07e, with the first floorplan scripts
    before their commit.
(c) Not recorded as a slack. The tool's layout estimate missed the core clock
    by about 0.110 ns, which led to high effort from synth-02 on.
(d) Commit ``046e354`` with placement regions for the link registers and the
    map, not committed.
(e) The netlist in the build folder (110,542 cells) on commit ``cc6ecd8``,
    with the clock tree, routing and final scripts before their commit.
(f) The same netlist on commit ``046e354``, with those scripts. route-03 took
    a lower routing reserve, and its WNS and TNS are from global routing.
(g) As (f), with the decode pins over the map column, not committed.
(h) The netlist of ``b0f8558`` with the flow of ``7edef91`` before its scan
    output budget was corrected, so its WNS is on the scan outputs.
(i) As route-07, with the clock trunks limited to M4 to M7 in the floorplan
    and routing hooks, not committed. Every report equals route-07's.
(j) A withdrawn RTL change on ``fbb29c4`` that moved reset into the last
    ready-selection cell, through copies of the selection, not committed.
(k) As (j), with one kit AND-OR cell of two early terms in place of the
    copies, and the flow of ``f7db5a2``, not committed.
(l) As (k), with a clock tree that may spend skew on data paths, stopped
    after global routing.
(m) The RTL of ``fbb29c4`` at the 1.0714 ns clock (122,248 cells) with the
    flow of place-07 before its commit. repair-01 is its repair stage for
    hold alone.
(n) The second stepping's ECO on route-13's repaired base (eco-03) with the
    scripts of ``eco/`` before their commit, at the ECO's own margins (10 ps
    hold uncertainty); hold here is at SS.
(o) Not a slack: the synthesis tool's layout estimate missed the clock by
    85 ps on ``presetn`` to ``apb_pslverr``. Area is the placed cell area
    of the outline report.
(p) The RTL frozen at ``61fe363`` with the flow of the commit that records
    route-15, from an empty build folder.
(q) The flow of ``248c4ab`` without routing slow nets on M5 to M7
    (``REPAIR_SLOW_NET_LAYERS`` empty).
(r) The flow of the commit that records route-17 with a larger and denser
    partial blockage at the notch corner on make's command line, stopped
    after global routing.
(s) As (r), with seven row grids between the north count macros.
(t) As (r), with the rename unit's named cells padded in global placement
    by a hook given in route-17.rst.
(u) As (t), with the notch's pins kept 15 um from its corner.
(v) Not a slack: the synthesis tool's layout estimate missed the clock on
    the reset paths that the constraints of the third freeze time (162 ps
    on synth-09, from ``rst_n`` to ``disp1_valid[1]``), and the layout met
    them. synth-09 has 135,118 cells and synth-10 134,914. synth-11 is
    the count by unit (``make unit-cells``) of synth-10's RTL.
(w) On repair-06 with the ECO scripts of ``ff4dcdf`` (three rounds), whose
    last round left one pin at 77.0 ps, and again with those of
    ``6fefae8`` (a buffer at a slow input port), whose figures are given.

The second ECO rows from eco2-02 on give hold at FF under the second
stepping's 10 ps of uncertainty. repair-03 to repair-05 and eco2-03 were
run at ``LAYOUT_THREADS=8`` (repair-03, repair-04) and 4 (route-16,
repair-05, eco2-03).

The sign-off command's whole run on eco-01's layout, and its drop analysis
repeated with the renewed feed points, are recorded in signoff-01.rst
(signoff-01 and signoff-01b), with the figures in signoff.csv. Its timing
group, repeated with a longer time-out, is signoff-02 (signoff-02.rst).
The whole run on eco-03's layout is signoff-03 (signoff-03.rst), which
rewrote signoff.csv. The whole run on repair-05 is signoff-04
(signoff-04.rst), which the kernel stopped for memory, and signoff-05
(signoff-05.rst), which gave SIGNOFF PASS and rewrote the base's rows of
signoff.csv. eco2-03's partial runs are recorded in eco2-03.rst. The whole
run of the ECO configuration on eco2-03 is signoff-06 (signoff-06.rst),
which gave SIGNOFF PASS and wrote the ECO's rows of signoff.csv. signoff-05b, a
partial run of the base configuration on repair-05 for report excerpts, is
recorded there too. The excerpts of both revisions' timing and drop reports
are signoff-05b-excerpt.txt and signoff-06-excerpt.txt, and the ECO's
pictures eco2-03-units.png and eco2-03-wires.png. ``make signoff`` on
commit ``d24e332``, part by part from clean checkouts, is signoff-07
(signoff-07.rst): the base's run with the release bars, which gave SIGNOFF
PASS, and the project's own checks on both layouts; its excerpt is
signoff-07-excerpt.txt. Its ECO part, ``make signoff-eco`` from a clean
checkout of the same commit, is signoff-08 (signoff-08.rst), which gave
SIGNOFF PASS with the release bars; its excerpt is signoff-08-excerpt.txt.

From route-18 on the runs are of the RTL frozen at ``2ea5944`` with the
constraints that time the resets through the synchronizers' clear pins
(route-18.rst). route-18 and its runs were not taken further, because an
inferred clock gate broke one scan chain, and route-19 and its runs were
not taken further either, because their die came to 93,745 um2 at the
flow's 52% starting utilization, over the limit of 88,800 um2. route-20, at
55%, was its base until the outline went back to the specified 52% with a
die limit of 93,800 um2: route-21 (route-21.rst) is the base of that RTL
now, with repair-09 and eco2-07. The sign-off command's runs on repair-08
(signoff-09) and eco2-06 (signoff-10) are recorded in signoff-09.rst with
their excerpts signoff-09-excerpt.txt and signoff-10-excerpt.txt; both were
stopped in the timing audit and gave no verdict. signoff-13 (signoff-13.rst)
times that audit's phases on repair-08 and measures what its path searches
cost. The runs on repair-09 and eco2-07, signoff-14 to signoff-19, are
recorded in signoff-14.rst, the whole runs on them that followed,
signoff-20 to signoff-23, in signoff-20.rst, and the ECO's whole run alone,
signoff-24, in signoff-24.rst.

From synth-04 on, placement includes setup repair with ideal clocks, and
place-06's unrepaired WNS was -0.315 ns. The ECO and repair rows give the
stage's own extraction of its result, with hold at the fast corner. Up to
eco-03 the base flow's post-route repair was called ECO. From route-14 it
is the repair stage, and ECO names the second stepping's change alone.

Synthesis slack is the synthesis tool's own figure with ideal clocks and
wires estimated by fanout, before any repair. Overflow is from a global route
of the placed design, which the placement stage does not run itself. For the
routed runs it is the flow's own global route after the clock tree and
repair, hold is at the fast corner (FF, 0.77 V, 25 C), slack is after
extraction, and DRC counts the detailed router's violations.
