.. ===========================================================================
.. signoff-20.rst
.. Whole sign-off runs on route-21
.. ===========================================================================

==================================================
signoff-20 to signoff-23: Whole Runs on route-21
==================================================

1 What Ran
==========

Whole runs of the sign-off command on both revisions of route-21
(runs/route-21.rst), the repaired base repair-09 and the second stepping's
ECO eco2-07, each with ``--record``. They ran from a clone of commit
``11efcb9``, whose build folder was route-21's own (``repair.def`` MD5
``d6bd13e2860f``, ``eco.def`` ``5aefe4a66b13``, ``final.def``
``afbe1c5ba098``); the commits after ``c37bac9`` change no input of the
layout. In the clone, signoff/pending was deleted: the command reads the
list when a run starts, and a row under which nothing fails then fails its
check, so a run that is to judge the four audit checks must go without
their rows.

========== ============== ===================================================
Run        Started, ended What
========== ============== ===================================================
signoff-20 08:14, 10:50   base, ``-j 3``; stopped (section 2)
signoff-21 08:14, 10:50   ECO, ``-j 3``; stopped (section 2)
signoff-22 10:50, --      base, ``-j 4``; section 4
signoff-23 10:50, 11:41   ECO, ``-j 4``; stopped for memory (section 3)
========== ============== ===================================================

Two runs started at 08:12 with the pending list in place were stopped
within two minutes, when it was seen that the list is read at the start.

2 The Audit of the Two Modes One After the Other
================================================

signoff-20 and signoff-21 passed every group that ended, which is every
group but drc, mutants and the four that read the timing audit:

============ ======================== ========================
Group        Base, signoff-20         ECO, signoff-21
============ ======================== ========================
lock         2 of 2, 0 s              1 of 1, 0 s
design       14 of 14, 65 s           14 of 14, 88 s
size         2 of 2, 66 s             2 of 2, 89 s
structure    7 of 7, 162 s            7 of 7, 212 s
placement    4 of 4, 253 s            4 of 4, 177 s
grid         7 of 7, 354 s            7 of 7, 351 s
equiv        6 of 6, 366 s            6 of 6, 821 s
crossings    6 of 6, 944 s            6 of 6, 801 s
frozen       not applicable           5 of 5, 1738 s
lvs          7 of 7, 1777 s           7 of 7, 4781 s
bench        16 of 16, 5764 s         16 of 16, 3282 s
coverage     3 of 3, 5837 s           3 of 3, 3881 s
macros       7 of 7, 4693 s           7 of 7, 5525 s
rtl          6 of 6, 6388 s           6 of 6, 5574 s
power        4 of 4, 5321 s           4 of 4, 6183 s
ir           2 of 2, 6337 s           2 of 2, 6977 s
electrical   13 of 13, 6884 s         13 of 13, 6285 s
slack        42 of 42, 6895 s         42 of 42, 6301 s
parasitics   3 of 3, 6903 s           3 of 3, 6294 s
corners      11 of 11, 6906 s         11 of 11, 6307 s
routing      6 of 6, 9010 s           6 of 6, 8817 s
gatesim      24 of 24, 9116 s         24 of 24, 8488 s
============ ======================== ========================

antenna and rebuilt were not applicable in both. The ECO's routing check,
which had not ended in signoff-17, passed here.

The functional mode's audit started at 10:00 on the ECO and at 10:16 on
the base, when the six timing sessions of each run had ended; the shift
mode's had not started on either at 10:50. The cause lies in how the
command schedules the audit, as its scheduling code reads: each mode has
one audit, which every session of the mode (one a corner) asks for, and
the sessions ask through a pool with as many threads as the run has jobs,
two at least. With ``-j 3`` the three threads take the functional mode's
three corners, which all wait for its audit, and the shift mode's audit
can start only when the functional one has ended. With an audit of about
3.1 hours a mode (signoff-13), both runs would have ended after 16:15, past
the end of the machine's session, so both were stopped at 10:50 and
started again with ``-j 4``, which gives the shift mode's first corner a
thread of its own.

The audit's time-out is 60 minutes times the configuration's patience. At
the former patience of 3 it was shorter than one mode's audit, so the
configurations now set 6.

3 Memory
========

Each run's own process grew to 11 to 19 GB, the RTL check's elaboration to
about 19 GB, and each timing session to 3 to 6 GB. Side by side, the two
runs filled the machine's 47 GB: from 08:24 to about 09:25, while both
elaborated the RTL, the machine swapped (up to 37 GB of swap in use), and
the ECO's elaboration was held stopped from 08:39 to 08:46 until the
base's had ended. In the second pair the ECO's elaboration was held in the
same way until 11:06, and then ran for 35 minutes while the timing sessions
of both runs were swapping; no group of the base ended between 11:00 and
11:41. signoff-23 was stopped at 11:41 so that signoff-22 could go on
alone. Before it was stopped it had passed lock, design, size, placement,
structure, grid, equiv, bench, crossings, coverage and frozen.

A fourth swap file of 16 GB was added at 09:12; the machine then had 64 GB
of swap.

4 signoff-22
============

signoff-22 is the base's whole run with four jobs. By 12:33 it had passed
these groups, all but the last five of them alone on the machine after
11:41:

============ ======================== ============ ========================
Group        Items, seconds           Group        Items, seconds
============ ======================== ============ ========================
lock         2 of 2, 0                gatesim      24 of 24, 4926
design       14 of 14, 57             lvs          7 of 7, 5008
size         2 of 2, 58               macros       7 of 7, 5053
placement    4 of 4, 145              power        4 of 4, 5550
structure    7 of 7, 167              ir           2 of 2, 6071
grid         7 of 7, 302              electrical   13 of 13, 6123
equiv        6 of 6, 331              parasitics   3 of 3, 6132
crossings    6 of 6, 589              slack        42 of 42, 6136
bench        16 of 16, 3649           corners      11 of 11, 6140
coverage     3 of 3, 3726
rtl          6 of 6, 3922
============ ======================== ============ ========================

frozen, antenna and rebuilt were not applicable. The six timing sessions
had ended at 12:32, and at 12:33 the audits of both modes started side by
side, as the fourth job allows. The functional mode's first port census ran
from 12:45 to about 13:56 and its exceptions' coverage to about 14:19. The
run ended at 16:02, 312 minutes after its start, with the groups that
were still running at 12:33 as follows:

============ ========================
Group        Items, seconds
============ ========================
routing      6 of 6, 18727
drc          3 of 3, 8062
mutants      2 of 2, 8314
exceptions   3 of 3, 17862
constrained  19 of 19, 17864
clocks       16 of 16, 17863
sdc          23 of 23, 17865
goals        4 of 4, 0
record       not applicable
levels       not applicable
faults       not applicable
============ ========================

Its last line::

   SIGNOFF PASS anole_ren: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures: timed_endpoints = 74370, exceptions = 21, excepted_endpoints = 67392, setup_slack_ns = 0.016048, hold_slack_ns = 0.011131, clock_skew_ns = 0.03307600000000005, port_skew_ns = 0.024006835404297044, clock_slew_ps = 26.383, die_area_um2 = 93744.96768. The slack and drop
figures equal signoff-16's, on the same layout; the excerpt
runs/signoff-22-excerpt.txt was written by scripts/signoff_excerpt.py from
the run's output folder.
