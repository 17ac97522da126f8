.. ===========================================================================
.. signoff-24.rst
.. Whole sign-off run of the ECO configuration on eco2-07
.. ===========================================================================

=====================================================
signoff-24: Whole Run of the ECO on route-21, eco2-07
=====================================================

1 What Ran
==========

A whole run of the sign-off command on the ECO configuration
(signoff/anole_ren_eco.toml), ``-j 4 --record``, alone on the machine,
from a clean clone of commit ``83402d2``. In the clone, signoff/pending
was deleted in a local commit, as for signoff-22 (runs/signoff-20.rst),
so that every check is judged. The build folder was empty and was filled
first by ``make final repair eco LAYOUT_THREADS=4`` (08:54 to 10:13), which
gave route-21's layouts again, byte for byte: ``final.def`` MD5
``afbe1c5ba098``, ``repair.def`` ``d6bd13e2860f``, ``eco.def``
``5aefe4a66b13``. The run started at 10:13. Two swap files of 16 GB each
were on (the second from 10:45).

2 Groups That Ended
===================

============ ======================== ============ ========================
Group        Items, seconds           Group        Items, seconds
============ ======================== ============ ========================
lock         1 of 1, 0                gatesim      24 of 24, 5243
size         2 of 2, 183              macros       7 of 7, 5625
design       14 of 14, 196            power        4 of 4, 6344
placement    4 of 4, 278              electrical   13 of 13, 7604
structure    7 of 7, 333              parasitics   3 of 3, 7612
grid         7 of 7, 602              slack        42 of 42, 7620
crossings    6 of 6, 680              corners      11 of 11, 7630
coverage     3 of 3, 965              lvs          7 of 7, 7849
bench        16 of 16, 1310           mutants      2 of 2, 8716
frozen       5 of 5, 1338             drc          3 of 3, 8845
equiv        6 of 6, 1341
rtl          6 of 6, 2559
============ ======================== ============ ========================

Every group that ended passed. antenna and rebuilt were not applicable.
drc and mutants had not ended on this layout in any run before. The
mutant check's survivors are 18 and 94, as in the base's signoff-22. The
DRC deck ran on 195 of the die's 975 windows and listed 260,439 markers in
17 rules that stock blocks break too, which the command does not judge.

3 The Audits One After the Other
================================

The six timing sessions had ended by 12:19. The shift mode's audit
started at 12:29; the functional mode's had not started at 14:29, nor had
ir, and routing had run one tile. Only the shift mode's audit was running,
on one core.

The cause is the command's memory gate, as its scheduling code reads:
every run of the timing tool on the layout's database waits until the
command's own process, the runs already going and the new one fit in 80%
of the machine's memory, which here is 40.5 GB; swap is not counted. Each
run on the 289 MB database is taken as 22 times its size, 6.4 GB. The
command's own process had grown to 27.8 GB (33.7 GB at its peak), so
27.8 + 6.4 + 6.4 GB is more than 40.5 GB, and the functional mode's audit,
ir and the routing tiles wait for the shift mode's audit to end. In
signoff-22 the two audits started side by side, before the mutant and DRC
checks had ended; here those two ended at 12:38 and 12:40, after the
audits were asked for at 12:19.

At about 3.1 hours a mode (runs/signoff-13.rst), the shift mode's audit
was expected to end near 15:35. At 15:55 it was still running, after 3
hours 26 minutes, and the functional mode's audit, ir and routing had
still not started. The functional mode's audit alone would end after the
machine's session, so the run cannot give its verdict; it was left
running until the session ended, and no later group is recorded here.

4 State
=======

The ECO is not signed off. The exceptions, constrained, clocks and sdc
checks, which read the audit, and the ir and routing groups were not
judged in this run; ir and routing passed on this layout in signoff-21
(runs/signoff-20.rst).

A whole run of the ECO therefore takes about five hours when the two audits
start side by side, as in signoff-22, and more than eight and a half when
the memory gate runs them one after the other, which is longer than one
session of the machine. Which of the two happens depends on how large the
command's own process is when the audits are asked for; nothing in the
configuration sets it.
