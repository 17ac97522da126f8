<!-- ==========================================================================
README.md
Rename-stage move elimination and copy scheduler block
=========================================================================== -->

# Anole-REN

Anole-REN is the rename stage of a clustered eight-wide application core. It
renames up to eight micro-ops per cycle through a 32-entry map, removes
zeroing idioms and register moves by aliasing, keeps a reference count for
each of 480 physical registers (240 per cluster), sends cross-cluster copies
when a consumer's cluster lacks a value, and checkpoints its state in 14
`fakeram7_64x256` macros for squash recovery. It is built flat in ASAP7 at
933.3 MHz (1.0714 ns), with one level and one top module, both named
`anole_ren`.

![Cells by unit on the repaired base, run repair-09](doc/images/layout.png)

The picture shows the cells of the repaired base layout (run repair-09)
coloured by unit, drawn by `make pictures`: the count slices in red around
the count macros in the west and south, the north count pair with its
channel, the replica array in blue across the north band and down the
middle, the copy scheduler in purple beside the links, decode, idiom and
map logic under the decode edge in the north-east, the two links
in green towards the notch corner, and the notch for the reorder buffer in
the south-east. The wire view and the congestion maps of earlier runs are
in runs/.

## Targets and Results

The table compares the specification's targets with measured results for
both revisions of the RTL frozen at `2ea5944` (the Anole-REN
Specification, Section 12): the base (first silicon, repair-09) and the
second stepping's ECO on it (eco2-07), laid out at the specified 52%
starting utilization with the flow of commit `c37bac9`
(runs/route-21.rst). Timing targets apply at SS, 0.63 V and 100 C with 5%
OCV. The base is signed off by the whole run signoff-22; no whole run has
ended on the ECO, so it has no verdict. Figures marked signoff-14 to signoff-19 come from the sign-off
command's own reports of its whole runs, ended early, and partial runs on
them (runs/signoff-14.rst), signoff-20 to signoff-23 are the whole runs
that followed (runs/signoff-20.rst), and signoff-24 is the ECO's whole run
alone (runs/signoff-24.rst); the others are the layout flow's and the
project's own checks'. Each figure names the run that made it
(runs/README.rst).

| Target                      | Specification                                   | Base (repair-09)                          | ECO (eco2-07)                 |
|-----------------------------|-------------------------------------------------|-------------------------------------------|-------------------------------|
| Setup slack                 | At least 0 at 1.0714 ns, 32 ps uncertainty      | +0.016 SS, +0.139 TT, +0.193 ns FF (signoff-16); +0.015 SS in the flow (repair-09) | +0.016 SS, +0.136 TT, +0.192 ns FF (signoff-17); +0.012 SS in the flow (eco2-07) |
| Hold slack, func            | At least 0, 5 ps uncertainty (10 ps in the ECO) | +0.027 SS, +0.018 TT, +0.011 ns FF (signoff-16) | +0.022 SS, +0.013 TT, +0.006 ns FF (10 ps uncertainty, signoff-17) |
| Hold slack, shift           | At least 0                                      | +0.027 SS, +0.018 TT, +0.011 ns FF (signoff-16) | +0.022 SS, +0.013 TT, +0.006 ns FF (signoff-17) |
| Reset to gated pins         | Interface, Section 8: 449.4 to 559.4 ps from `rst_n`, 1039.4 ps from `presetn` | met: least margin 67.2 ps, 382.2 ps to `copy0_valid[1]` against 449.4 ps at SS (`make reset-paths`, repair-09) | met: least margin 57.6 ps, 391.8 ps to `copy1_valid[0]` against 449.4 ps at SS (`make reset-paths`, eco2-07) |
| Sustained throughput        | At least 8 micro-ops per cycle                  | 8.000, also 8.000 when every group needs a copy (bench-05) | same RTL |
| Dispatch latency            | At most 6 cycles                                | 6, with a copy (bench-05)                 | same RTL                      |
| Squash latency              | At most 7 cycles                                | 4 (bench-05)                              | same RTL                      |
| Max transition, signal nets | 100 ps (75 ps in the ECO)                       | worst 80.4 ps at SS (signoff-16) | worst 72.2 ps at SS (signoff-17) |
| Max transition, clock nets  | 75 ps (60 ps at TT at sign-off)                 | 50.4 ps at SS, 38.6 ps at TT, own check of every tree pin (repair-09) | 50.4 ps at SS, 39.4 ps at TT (eco2-07) |
| Flip-flop clock skew        | Given in the Specification, Section 8.4         | 32.8 ps at SS (`make clock-skew`, repair-09) | tree unchanged |
| SLVT cells                  | At most 25% of cells                            | 13.3% of logic cells (`make targets`, repair-09) | 13.3% (`make targets`, eco2-07) |
| Hold buffers                | Under 10% of cell area                          | 5.6% (`make targets`, repair-09) | 5.6% (`make targets`, eco2-07) |
| Cells                       | About 135,000 (Specification, Section 4.2)      | 134,914 after synthesis (synth-10)        | same netlist plus 115 cells |
| Starting utilization        | 52%                                             | 52%: outline sized to it, 51.4% once the die is snapped to the placement grid; the floorplan check holds the setting and the outline to 52% (route-21) | same outline |
| Die area                    | At most 93,800 um2                              | 93,745 um2 (387.5 x 241.9 um) (route-21)  | same                          |
| SRAM macros                 | 14                                              | 14                                        | 14                            |
| Global-route overflow       | The flow's own aim, not a specification target: 0 before detailed routing | 30 tracks (route-21), not met | -- |
| ECO instances touched       | At most 3%, moves of three rows at most         | --                                        | 486 (0.21%), largest move 3 rows (eco2-07) |
| Equivalence to the RTL      | Proved                                          | proved (sign-off equivalence and RTL checks, signoff-14; `make equiv-place`, route-21) | proved (signoff-15; `make equiv-eco`, eco2-07) |
| Scan chains                 | 40 chains shift                                 | pass, 16,364 scan flip-flops (`make scan-shift`, repair-09) | pass, 16,364 scan flip-flops (`make scan-shift`, eco2-07) |
| Static IR drop              | At most 2% per rail                             | 1.58% VDD, 1.74% VSS (signoff-16) | 1.58% VDD, 1.74% VSS (signoff-17) |
| DRC and LVS                 | No class of error beyond a stock block's        | DRC and LVS pass (signoff-22) | DRC pass (signoff-24); LVS pass (signoff-21, signoff-24) |
| Constraints                 | Every exception reasoned and real, nothing unconstrained | the sign-off audit passes exceptions, constrained, clocks and sdc (exceptions 3 of 3, constrained 19 of 19, clocks 16 of 16, sdc 23 of 23, signoff-22); own `make sdc-checks` 44 of 44 pass (repair-09) | early run passes (signoff-19); own `make sdc-checks` 44 of 44 pass (eco2-07) |
| Sign-off verdict            | SIGNOFF PASS for both revisions                 | SIGNOFF PASS, whole run signoff-22 with its figures recorded in runs/signoff.csv (runs/signoff-20.rst) | none: no whole run has ended; signoff-24 passed every group that ended, drc and mutants included, and could not finish the audit's four, ir and routing within the machine's session (runs/signoff-24.rst) |

## Status

The RTL was reopened after both revisions of the earlier RTL had been
signed off and is frozen a third time at commit `2ea5944`, for the faults
that the Anole-REN Specification, Section 12, lists: the restore write-back
after a restart, age tags with all 64 checkpoint entries allocated, held
copies after a squash that keeps their consumers, `STATUS[0]` read
asynchronously, and the counter request's clear flag and index moving under
an APB reset. The functional constraints also time the paths from the
resets through the synchronizers' clear pins to the gated pins, at
sign-off, in the layout's repair and in the hand-off timing models. Each
repair has a directed test that fails on the earlier RTL and passes on the
frozen one (runs/bench-05.rst), and the design review gained rows D5 to
D11.

The layout is at the specified 52% starting utilization: the base
(route-21, repaired as repair-09) and the second stepping's ECO on it
(eco2-07) meet setup, hold and the transition limits in the flow's own
extraction, and the placed base netlist and the ECO's netlist are proved
equal to the RTL (runs/route-21.rst). The die is 93,745 um2 against the
limit of 93,800 um2.

The base of this RTL (repair-09) is signed off: the whole run signoff-22
gave SIGNOFF PASS at 16:02 after 312 minutes, with its figures written to
runs/signoff.csv (runs/signoff-20.rst). The second stepping's ECO (eco2-07)
is not signed off: no whole sign-off run has ended on it. The timing audit that the exceptions, constrained, clocks and sdc
checks read spends about 4 to 7 s on a path search from each of the 780
input bits in each of its two port censuses, over all 74,370 timed
endpoints, whatever the constraints; the clear-pin arcs and the reset
exceptions make no measurable difference, so the reset bounds stay timed
(runs/signoff-13.rst). Each mode's audit takes about 3.1 hours. With three
jobs the command ran the two modes' audits one after the other, since the
functional mode's three corners took all three of its threads, and a whole
run took about seven hours; with four jobs (`SIGNOFF_JOBS`) the two audits
ran side by side in signoff-22 (runs/signoff-20.rst). They did not in
signoff-24, the ECO's run of four jobs alone on the machine: the command
starts a timing run on the layout only while its own process and the runs
already going fit in 80% of the machine's memory, and with its own
process at 27.8 GB the functional mode's audit waited for the shift
mode's, which put the run's end past the machine's session
(runs/signoff-24.rst). The first runs on route-21 were
ended early, by memory and by a full disk, and partial runs followed
(runs/signoff-14.rst). The whole runs signoff-20 (base) and signoff-21
(ECO), at three jobs, passed every group but drc, mutants and the four
that read the audit, the ECO's routing check included, and were stopped
when it was clear that their second audits would end after the machine's
session; signoff-23, the ECO's run at four jobs, was stopped for memory so
that the base's signoff-22 could go on alone. signoff-24, the ECO's run
alone, passed every group that ended, drc and mutants included. For the ECO the four
audit checks stand in signoff/pending as not judged, and the project's own
checks stand in for them: `make sdc-checks` (clock periods and
uncertainty, unconstrained endpoints, and each exception's reason, paths
and reach) passes 44 of 44 items on repair-09 and on eco2-07, `make
reset-paths`, `make clock-slew` and `make clock-skew` pass as listed in
the table, and the sign-off command's early run (ideal clocks and no
parasitics) on the routed DEF of each revision passes its exceptions,
constrained and sdc checks (signoff-18 and signoff-19). Port budgets,
derates, drivers and loads at the routed layout with its parasitics have no
check that stands in.

Release 1.0 is commit `d24e332`, the signed-off state of the earlier RTL
(`61fe363`): `make signoff` passed on it with the release bars, part by
part, each from a clean checkout. Its base part and own checks are
signoff-07 and its ECO part signoff-08, each SIGNOFF PASS with every figure
equal to the record (runs/signoff-07.rst, runs/signoff-08.rst, and the
excerpts runs/signoff-07-excerpt.txt and runs/signoff-08-excerpt.txt). That
RTL has the faults that the third freeze repairs, so the release serves as
the record of what was signed off, and a block for integration is to come
from the frozen RTL once its own sign-off runs have passed.

Closed in this state:

- the specification, interface, microarchitecture, integration notes and
  review table in doc/, with the rules that the repairs changed at the
  ports (Interface, Sections 3.5, 3.7, 5, 7 and 8)
- the RTL and the self-checking testbench with its twelve runs, which pass
  the sign-off command's lock, design, bench and coverage checks on the
  frozen RTL (signoff-14) and its mutant check (29 of 30 and 19 of 20
  mutants caught, bench-06 and signoff-09, after a walk through every
  register in the replica run); survivors 18 and 94 are proved equal by
  `make mutant-proofs`; the limits run checks the interface's depth of 64
  checkpoint entries from the bench's own model, and the same sign-off
  checks pass on that bench with the same figures (runs/bench-07.rst)
- the floorplan at the specified 52% starting utilization, which the
  floorplan check now holds itself, and the base flow to GDS (`make
  final`), its post-route repair (`make repair`) and the second stepping's
  ECO (`make eco`) on the frozen RTL, with the checks listed in the table
- the project's own checks on both layouts: the scan shift through all 40
  chains, the target checks, the clock-slew check at 75 ps, the clock-skew
  report, the reset-path bounds, the constraint checks (`make sdc-checks`,
  with a probe) and the four-state reset check
- the hand-off views of both revisions (`make views`), built on repair-09
  and eco2-07 with the reset arcs in every timing model, whose check passed
  and which `make views-probe` shows failing on slow models under the fast
  corner's names (the Anole-REN Integration Notes, Section 11)
- the layout pictures of repair-09 (doc/images/layout.png,
  runs/repair-09-wires.png) and of eco2-07 with its touched instances
  (runs/eco2-07-units.png, runs/eco2-07-wires.png)
- where the timing audit spends its time (runs/signoff-13.rst), with
  `flow/search_cost.tcl`, a diagnostic outside the build and CI that times
  single path searches

Open:

- the sign-off verdict of the second stepping's ECO (eco2-07): no whole
  run has ended on it, so the timing audit's exceptions, constrained,
  clocks and sdc checks are listed as not judged for it (signoff/pending)
  and the own checks above stand in; signoff-24 passed every other group
  that ended, drc and mutants included, and by 15:55 had not judged ir
  and routing either (runs/signoff-24.rst);
  runs/signoff.csv holds the base's figures from signoff-22 and still the
  earlier RTL's for the ECO. A whole run of the ECO takes about five hours
  when the two audits run side by side and more than eight and a half when the command's
  memory gate runs them one after the other, longer than one session of
  the machine; it is to be started alone at the start of a session
- global-route overflow of 30 tracks at the base flow's global route
  (route-21), against the flow's own aim of none before detailed routing,
  which the specification does not set; the detailed router ends with no
  violation
- the earlier RTL's mutant survivors 14, 92 and 107, unproved for that RTL
  (runs/bench-03.rst)

No ECO script or patch became unneeded with the new base: the second
stepping's ECO in eco/ runs on it as on the earlier bases, with two rounds
and no port buffer (runs/route-21.rst).

## Building

`make synth`, `make place`, `make equiv-place`, `make early` and `make bench`
run the steps through placement. `make final` builds the base to GDS, `make
repair` runs its post-route repair, `make eco` the second stepping's ECO on
the repaired base, `make equiv-eco` proves the ECO netlist against the RTL,
and `make views VIEWS_REVISION=base` or `eco` builds the hand-off views
(`make views-probe` then shows their check failing on a bad copy). `make
eco-pictures` draws the ECO's layout with its touched instances, and `make
signoff-excerpt EXCERPT_RUN=FOLDER EXCERPT_NAME=NAME` writes
runs/NAME-excerpt.txt from a sign-off run's output folder.
`make sdc-checks` checks the constraints of each mode on the repaired base
(on the ECO with `SDC_CHECK_RESULTS`, `SDC_CHECK_EXTRA` for the ECO's
constraints and `SDC_CHECK_HOLD_PS=10`), and `make sdc-checks-probe` shows
those checks failing on planted faults. `flow/search_cost.tcl` times
single path searches on a sign-off run's exported database
(runs/signoff-13.rst); it is a diagnostic outside the build and CI.
`make signoff` runs three parts in order, each of which builds what it needs
from the committed files and can also run alone from a clean checkout:
`make signoff-base` builds the base and runs the sign-off command on
signoff/anole_ren.toml, `make signoff-eco` builds the base and the ECO and
runs it on signoff/anole_ren_eco.toml, and `make signoff-own` runs the
project's own checks on both layouts (scan shift, targets, clock slew and
skew, four-state reset). The sign-off runs go one after the other on four
jobs each (`SIGNOFF_JOBS`), so that the two modes' timing audits of about
three hours each run side by side (runs/signoff-13.rst,
runs/signoff-20.rst). With no open item listed in signoff/pending or
tb/pending they apply the release bars (`--release`), which compare every
figure with runs/signoff.csv; with one listed they write their figures
there (`--record`) instead. Layout runs repeat exactly at a given
`LAYOUT_THREADS`, and the runs in runs/ name theirs.

## Testing

The test command is `.ci/run`. It installs what it needs, starts from an
empty build folder and runs the lock check, the bench with coverage and
mutants, the four-state reset check, the link cone check, synthesis,
placement, the scan shift simulation, the target checks, the feed-point
check, equivalence after placement and the early sign-off checks, in about
20 minutes.

## Documents

The Anole-REN Specification, Interface, Microarchitecture, Integration Notes
and Design Review are in doc/, in reStructuredText. Run records are in runs/.

## Tools

The project needs the sign-off command `signoff` on the path. Only its
verdict SIGNOFF PASS at every level, with the project's own scripts passing,
counts as signed off. The layout flow runs on OpenROAD-flow-scripts with its
ASAP7 platform. Everything specific to the synthesis, place-and-route,
simulation and equivalence tools, with their versions and the step that each
one runs, is kept in tools/.
