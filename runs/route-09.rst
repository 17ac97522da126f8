.. ===========================================================================
.. route-09.rst
.. Ready selection in kit cells, routed and repaired
.. ===========================================================================

==================================================
route-09: Ready Selection in Kit Cells (eco-02)
==================================================

1 Cause
=======

In signoff-01, 1,793 of the 1,822 setup misses started at a ready input,
1,709 of them at ``copy1_ready`` and 84 at ``copy0_ready``. The worst path
left the pin at 1.079 ns and spent 0.21 ns in eight gates before
``cs_ready``, 0.2 ns more in the load select, the buffer tree and the hold
mux of ``u_rename.out_q``, and missed by 68 ps. Synthesis had merged the
16-way selection by the four readies into the logic ahead of it, so a ready
input sat at the front of the cone.

A synthesis run with the ready inputs' budgets 150 ps tighter (an
experiment, not committed) moved ``copy1_ready`` to ``out_q`` by only 15 ps
with ideal wires, so the structure was fixed in the RTL instead.

2 Change
========

Commit ``fbb29c4`` forms each term that the readies select (the handshake,
both wait-register loads, the copy-link loads, the rename output load and
the two dispatch moves) for every value of the readies, and selects through
one kit AND-OR cell a level (``ren_late_or``, ``ren_ready_select``). Each
term can only rise when a link becomes ready, which an assertion checks,
so a level is early term OR (ready AND late term). The dispatch readies
select first and the copy readies last.

The equivalence checker proved the synthesized netlist of ``b0f8558`` equal
to the new RTL::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate
   of mode replace, with registers free (not paired one to one), assuming
   inputs held at constants: scan_en=0

The bench passed its 16 items with the same figures as before (2,168
cycles, 8 micro-ops a cycle, dispatch latency 5).

The assertion that each selected term rises with every ready input was seen
to fail on a term that falls when ``copy0_ready`` rises, and to pass on one
that rises, with ``tests/cases/ready_select_tb.sv`` run in the simulator on
``ren_ready_select`` alone (with and without ``+falling``). The unit
testbench of ``ren_back`` (tests/unit/back) passed with seed 1 once the two
new files were added to its source list.

3 Synthesis
===========

synth-05 has 123,027 cells (120,960 in synth-04). The table gives the
latest arrival at each register group by a short OpenSTA script on the
synthesized netlists, with ideal clocks and wires and the SDC's input
delays (ps, required time about 1,040).

============================== =========== ===========
From ``copy1_ready`` to        synth-04    synth-05
============================== =========== ===========
``u_rename.out_q``             1,064       832
``u_dispatch0.wait_uop_q``     1,044       858
``u_dispatch0.out_uop_q``      1,018       892
``u_rename.skid_valid_q``      941         688
============================== =========== ===========

``disp0_ready``, which now passes four cells, reaches ``u_dispatch0.
wait_uop_q`` at 943 ps, the latest of the four inputs.

4 Layout
========

route-09 is ``make final LAYOUT_THREADS=8`` on commit ``fbb29c4`` from an
empty layout folder (10 minutes), and eco-02 is ``make eco`` on it from the same commit
(3 minutes, one round). The flow's own figures at SS:

================ ======== ========= ======== ==========
Stage            WNS (ns) TNS (ns)  Hold     Cells
================ ======== ========= ======== ==========
Placement        0.000    0.000     -0.013   --
Clock tree       -0.025   -15.0     0.006    201,030
Global route     -0.067   -23.4     0.006    205,742
Final            -0.038   -1.16     0.007    205,742
ECO              -0.027   -1.45     0.012    207,940
================ ======== ========= ======== ==========

Against route-07 the final TNS fell from -64.7 to -1.2 ns. Global routing
ended with 411 tracks over the adjusted capacity on 408 gcell edges, all
with free tracks (124 on 117 in route-07), and detailed routing had no
violation. The ECO added 2,198 cells, resized 433 and rewired 1,896, with
no routing violation, and left 118 slew or capacitance misses by its own
extraction. SLVT cells are 17.8%, hold buffers 3.4% of the cell area.

After the ECO the flow's extraction puts 379 endpoints below zero: 296 in
``u_rename.out_q`` and 71 in the wait registers from ``disp0_ready`` (worst
-28.6 ps), 11 in dispatch link 0 from ``copy1_ready`` (-11.5 ps) and one
from ``copy0_ready``. ``disp0_ready`` enters the selection at its first
level and crosses from the west edge, so the next step is to let it select
later than ``disp1_ready``.

5 Sign-off Timing
=================

The sign-off command's slack and electrical groups ran on eco-02's DEF and
GDS with the synthesized netlist of ``fbb29c4``, from a separate checkout
(``signoff run signoff/anole_ren.toml --only slack,electrical -j 4``, 17
minutes). Lines from its output::

   fail setup/func/SS: -0.025526 ns (at least 0), disp0_ready to
        u_rename.out_q[447]$_SDFFE_PP0P_/D; 269 of 29404 endpoints miss,
        by 1.258 ns in all
   fail pending/output_setup/func/SS: nothing fails under the pending row
   fail slew/func/SS: 96 pins over; worst rebuffer26987/A 0.2287 ns

The table compares the main figures with signoff-01 on eco-01.

============================== ====================== ======================
Check at SS unless stated      eco-01                 eco-02
============================== ====================== ======================
Setup WNS, func (ns)           -0.068                 -0.026
Setup failing endpoints        1,822                  269
Setup TNS (ns)                 -53.8                  -1.26
Setup WNS at TT and FF (ns)    +0.056, +0.119         +0.084, +0.140
Output setup (ns)              -0.013                 met
Hold at SS, TT and FF (ns)     +0.031, +0.018, +0.011 +0.026, +0.018, +0.011
Signal slew over 100 ps        170 pins               96 pins
============================== ====================== ======================

The output-setup row was taken out of signoff/pending, and the setup and
slew rows carry the new figures.

The project's own checks on eco-02's layout pass: scan shift through all 40
chains (13,112 flops), the targets (SLVT 18.5% of cells, hold buffers 3.42%
of cell area, utilization 61.5%) and the clock slew (64.9 ps worst at SS).

6 Mutants
=========

The mutant set follows the RTL, so it changed with the two new modules. In
the landing checks on commit ``712c00e`` (``--only lock,design,bench,
coverage,mutants``) the mutants check passed, with four survivors that get
no better test yet:

* 14: the test enable held at 1 at the clock gate of copy link 0's
  registers (``rtl/ren_clock_gate.sv``, line 13). The registers keep their
  hold muxes, so an always-open gate does not change what they hold. This
  is reasoned, not proved.
* 23: bit 0 of the constant compared with a replica entry's home register
  inverted (``rtl/ren_replica.sv``, line 140), in entry 412.
* 92: the acquire enable of count slice 1 held at 1
  (``rtl/ren_count_slice.sv``, line 116).
* 107: the pick-valid condition of free queue 0's entry update held at 1
  (``rtl/ren_free_queue.sv``, line 73).

The earlier survivor 22 and the reasoned-equivalent mutants 91 and 106 of
bench-02 are numbers of the earlier set.

7 Not Run
=========

The whole sign-off has not run on eco-02. Its other groups, among them the
bench on the netlists, equivalence of the final netlist, mutants, DRC, LVS
and the drop analysis, were last run on eco-01 (signoff-01, signoff-02).
