.. ===========================================================================
.. signoff-13.rst
.. Where the timing audit spends its time
.. ===========================================================================

==================================================
signoff-13: Where the Timing Audit Spends Its Time
==================================================

1 Question
==========

On the third freeze's layouts the sign-off runs signoff-09 and signoff-10
were stopped inside the timing audit (runs/signoff-09.rst), and the record
put part of its cost down to the functional constraints: the clear-pin arcs
that time the reset bounds of the Anole-REN Interface, Section 8, and the
reset exceptions. This record times the audit's phases in a run of its own
and measures what a single path search costs with and without each part of
the constraints, on the same database.

2 The Partial Run
=================

signoff-13 is the constrained check alone on route-20's repaired base
(repair-08, ``repair.def`` MD5 ``d081330cca64``), from a clone of commit
``d66aeaf`` whose build folder held hard links to route-20's files::

   signoff run signoff/anole_ren.toml --only constrained -j 2 --out build/signoff/diag

It exported the layout and the parasitics, ran the six corner timings
(01:52 to 02:29), and started the functional mode's timing audit at SS. The
shift mode's audit waited for it, although one of the two jobs was free.
The audit's table gives its phases:

==================================================== =============== =========
Phase of the functional audit                        Time            Minutes
==================================================== =============== =========
Read, unconstrained endpoints and inputs             02:29 to 02:40  11
Port census without the exceptions, 1,472 ports      02:40 to 03:44  64
Coverage of each of the 11 exceptions                03:44 to 04:07  23
Port census with the exceptions                      from 04:08      --
==================================================== =============== =========

The census traces every port bit alone. Of the 1,715 ports, 780 are
inputs; a row of an input costs a path search from it, and the 935 outputs
went by at about 165 rows a minute. The run was stopped at 04:17, before
the second census wrote its first port row, to free memory when the
machine ran out of it beside the whole run signoff-14 and its RTL check
(runs/signoff-14.rst). It gave no verdict.

3 The Cost of One Search
========================

The searches were timed in OpenSTA, one thread, on the database and SS
parasitics that signoff-13 exported, with the functional constraints as
committed and in eight variants. Each figure is the time of one search of
every path from one input (``find_timing_paths -from`` with an unlimited
group path count), for four to six inputs among ``dec_uop[3]``,
``dec_valid[0]``, ``cmt_preg[5]``, ``sq_ckpt[1]``, ``disp0_ready`` and
``apb_pwdata[3]``. Three to five other single-thread jobs shared the
machine, and repeats of one search differed by up to about 30%.

=================================================== ============= =============
Constraints                                         Setup (s)     Hold (s)
=================================================== ============= =============
As committed                                        4.1 to 5.6    0.3 to 1.0
Without ``sta_preset_clear_arcs_enabled``           5.1 to 6.3    0.5 to 1.0
Main core synchronizer's clear arc disabled         4.7 to 5.6    0.4 to 0.9
Without any exception                               3.8 to 4.9    0.4 to 0.6
Without any exception or the clear-pin arcs         4.0 to 5.1    0.4 to 0.6
Without the two clock-crossing bounds               4.4 to 6.0    0.4 to 1.0
``apb_clk`` at 10.714 ns, ten core periods          4.7 to 6.0    0.4 to 0.8
The two clocks as asynchronous groups               3.2 to 4.9    0.3 to 0.8
=================================================== ============= =============

The last three rows were diagnostic only: they leave paths untimed or change
a clock. These searches were made by scratch scripts of the kind that
follows, which are not kept.

``flow/search_cost.tcl`` follows the audit's order: six searches from
inputs without the path exceptions, then all exceptions added, then the
same searches again, then one search restricted to the endpoints that an
input reaches and one over every endpoint without a filter. Run with the
functional constraints less their exceptions, and the exceptions from a
file of their own, on the same database:

=================================================== ============= =============
Search                                              Setup (s)     Hold (s)
=================================================== ============= =============
From one input, without exceptions                  4.6 to 5.4    0.5 to 0.9
From one input, with the exceptions                 5.6 to 7.2    0.5 to 1.1
From ``dec_uop[4]`` to the endpoints it reaches     0.014         --
Every endpoint, no filter                           10.7          --
=================================================== ============= =============

A scratch run in the same order with setup and hold in one search gave 3.3
to 5.1 s without the exceptions, and with them 5.2 to 6.4 s with the
clear-pin arcs and 5.6 to 6.4 s without them. The same script without the
arcs was stopped before its end to free memory.

4 Findings
==========

- A search from one input costs 4 to 6 s at setup, whatever the
  constraints, and nearly all of it goes to visiting the block's 74,370
  timed endpoints: restricted to the endpoints that the input reaches, the
  same search takes 14 ms.
- The clear-pin arcs and the reset exceptions do not change that cost
  beyond the spread between repeats. The difference that signoff-09's
  record gave (2.6 to 4.0 s without the arcs against 3.9 to 6.7 s) did not
  show here.
  Adding the exceptions makes each search a fifth to a third slower, with
  or without the arcs.
- The census without exceptions took 64 minutes, about 4.5 s for each input
  row once the outputs' five minutes are taken off, which matches the single
  searches. With the census with exceptions at about 6.5 s an input (about
  90 minutes), the functional audit takes about 3.1 hours, and the shift
  mode's follows it. signoff-09's rate of 5.4 to 7.3 rows a minute in that
  census would have made it four hours or more.
- The earlier RTL's audits took 124 to 150 minutes a mode (signoff-07,
  signoff-08), with 65,581 timed endpoints against 74,370 now.

So the reset bounds stay timed as they are: dropping the arcs or the
exceptions would leave the Interface's bounds untimed and would shorten
only the second census, by a quarter at most. A whole run of one revision takes about seven hours on
this design, which fits an eight-hour session only when it starts at the
session's start, and two runs side by side share the machine's 47 GB.

5 Not Done
==========

The second census was not timed in a sign-off run, since signoff-13 was
stopped before it. The same searches were not timed on the earlier RTL's
layout: its rebuild from ``d24e332`` was stopped to free memory for the
sign-off runs signoff-14 and signoff-15. The variants of the first table
were timed by scratch scripts, which are not kept.
