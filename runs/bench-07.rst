.. ===========================================================================
.. bench-07.rst
.. Checkpoint depth in the limits run
.. ===========================================================================

============================================
bench-07: Checkpoint Depth in the Limits Run
============================================

1 Test
======

Up to 64 checkpoint entries can be allocated (the Anole-REN Interface,
Section 3.7). The bench's model and the limits run took this depth from
``CKPTS`` in the RTL package, so with ``CKPTS`` set to 63 in the package the
model, the run's checkpoint phase and the full-window shapes all followed
the RTL, and every run passed on a list one entry short. The ports keep
their widths with that fault, since ``CKPT_W`` stays 6.

The model now holds the depth itself (``CKPT_ENTRIES`` = 64), and the
testbench uses it in place of ``CKPTS``. The limits run checks after its
checkpoint phase, in which frees are held back with every link ready and
every group holding a branch, that the group of the 64th entry from the
oldest has a micro-op on a dispatch link and that the group after it has
none. The stimulus is unchanged: the new checks only read the model.

2 Results
=========

The testbench was built with Verilator 5.046 on commit ``d6f4315``, and
with the fault written into a copy of ``anole_ren_pkg.sv`` outside the
repository.

================================ =================================================================
Build                            Limits run
================================ =================================================================
``CKPTS`` = 63, earlier bench    BENCH PASS
``CKPTS`` = 63, this bench       BENCH FAIL: ``with no frees only 63 checkpoint entries were
                                 allocated, expected 64`` (cycle 139), then ``shape 3: the 64th
                                 entry was not allocated after the older micro-op left``
the committed RTL, this bench    BENCH PASS
================================ =================================================================

On the committed RTL all twelve runs pass, and each run's output equals the
earlier bench's line for line, figures included; only the simulator's
closing lines of wall time differ.

The sign-off command's lock, design, bench, coverage and mutant checks
(``signoff run signoff/anole_ren.toml -j 4 --only lock,design,bench,coverage,mutants``)
on commit ``d6f4315`` passed: line coverage 99.48% (1,339 of 1,346),
branch coverage 99.06% (423 of 427), and the mutant check caught 29 of 30
mutants over all modules and 19 of 20 in control logic, with survivors 18
and 94 as in bench-06, which ``make mutant-proofs`` proved equal to the
RTL there; the proofs were not run again, since the RTL is unchanged. Its bench figures equal those that signoff-22 recorded in
runs/signoff.csv. The whole run signoff-22 ran the earlier bench; the RTL
and the layouts it signed off are unchanged.

Not run for this change: the four-state simulator, ``make reset-x`` and
``make link-cones``, which do not use the limits run.

3 Unit Benches
==============

The unit benches in tests/unit are not part of the test command. With the
fault, the state bench (``tests/unit/state/run.sh``, seed 1, 20,000 cycles)
fails: its own list model takes its depth from ``CKPTS`` and wraps at 63
while the RTL's pointers wrap at 64, so it reports ``ck_latest`` from cycle
1, and the assertion at ``ren_state.sv`` line 280 stops it at cycle 6,125.
That failure comes from the wrap, not from a check of the depth. The
back-end bench (``tests/unit/back/run.sh``, seed 1) passes with the fault.
On the committed RTL both pass. The limits run of the top-level bench is
the check in the test command that fails on the fault.
