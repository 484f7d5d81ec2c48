# Eranthis-TDF

Eranthis-TDF is the TDISP security filter partition of a server I/O die. It
checks every request header of one x16 root-port group against its IDE stream
context and against a cached ownership table before the header reaches the
memory fabric, and marks every request that may not pass. It is hierarchical
in ASAP7 at 1.06 GHz (941 ps): the top level `tdf_top` holds the ingress
parser, the context memory, dispatch, a 64-entry in-order tracker, egress and
the fill port along a horizontal spine, and four copies of the partition
`tdf_slice` cache the ownership table, two above and two below the spine.
The whole design has 16 SRAMs.

![Routed filter](runs/tdf_filter.png)

The picture shows the routed filter of release 1.2 (runs `R13` and `R14`,
the top after its ECO stage): the die outline, the four partitions
with their tag arrays and data banks (dark green) and cells (blue), the
lower pair mirrored, the spine with its context and tracker SRAMs and cells
(ochre), and the H-tree trunk and legs (red).

## Targets and results

Release 1.2 is commit `b6518ee`, tagged `release-1.2` (local tag). Both
levels were laid out in a build folder that started empty, the partition
in run `R13` and the top in run `R14`, from sources that no later commit
changes. `make signoff` in that build (sign-off run `S2`, 20 minutes, with
every flow stage up to date) gave SIGNOFF PASS on `tdf_slice` (29 passed)
and on `tdf_top` (31 passed), all 12 own checks passing, and scan shift and
the four-state check passing (record
[r12_release_1_2.rst](runs/r12_release_1_2.rst)). `signoff run --release`
on the same databases then ended SIGNOFF PASS at both levels (29 and 31
passed), and `make handoff` wrote and read back every view of both levels
in 331 s. No clean clone has run `make signoff` at this commit.

Release 1.1 is commit `efa17ef` (clean run `C7`, tagged `release-1.1`):
release 1.0 (commit `a5f00dc`, clean run `C4`, tagged `release-1.0`) with
functional ECO 1 on its routed top, whose equivalence item stayed open as a
tool item. Records are in [runs/](runs/runs.rst), one row a run in
[runs/runs.csv](runs/runs.csv). Figures marked as estimates rest on the
SRAMs' typical-only models.

| Target | Limit | Release 1.2 (`R13`, `R14`, `S2`) | Release 1.1 (`C7`) | Source |
|---|---|---|---|---|
| Throughput, hits spread across slices | 1 header per cycle | 1.000 | 1.000 | bench `workload`, both levels |
| Throughput, burst to one slice | 1 header per cycle | 1.000 | 1.000 | bench `burst` |
| Hit latency without contention | at most 14 cycles | 13 | 13 | bench `workload` |
| Completed miss behind set operations | installed when the operation in progress ends | 785 cycles behind 1, 2 or 5 walks, 70 behind 40 4 KB invalidations | 786, 1,555 and 3,862 cycles, and 137 | bench `install_priority` |
| Line and branch coverage | 90% | 100% / 100%, both levels | 100% / 100%, both levels | `signoff` coverage |
| Setup at SS / hold at FF, partition, routed | no violation | +1.4 / +4.6 ps | +3.1 / +4.7 ps | `signoff` |
| Setup at SS / hold at FF, top, routed | no violation | +40.7 / +8.7 ps | +25.9 / +9.6 ps | `signoff` |
| Flat timing across both levels, SS / FF | no violation | setup +1.4 / +198.3 ps, hold +17.5 / +4.6 ps | setup +3.1 / +196.9 ps, hold +15.3 / +4.7 ps | own check |
| Slew, top | at most 0.32 ns | 0.2848 ns at SS, 0.2459 ns at FF | 0.2825 ns at SS, 0.2487 ns at FF | `signoff` |
| Clock slew | at most 60 ps | 33.4 ps partition, 51.1 ps top | 33.4 ps partition, 42.5 ps top | `signoff` |
| Static IR drop, partition / top | 1.0% / 2.0% (3% in all) | 0.61% / 1.48% (estimates) | 0.61% / 1.41% (estimates) | `signoff` |
| Insertion delay | at most 600 ps | 435.9 ps | 421.7 ps | own check |
| Skew across the domain | at most 100 ps | 81.5 ps at SS, 63.0 ps at FF | 85.2 ps at SS, 49.5 ps at FF | own check |
| H-tree tap spread at SS | at most 15 ps | 0.4 ps (0.5 ps at FF) | 1.0 ps (0.9 ps at FF) | own check, [record](runs/tap_spread_hold_share.rst) |
| Hold buffers, share of cell area, partition / top | under 10% | 6.61% / 6.93% | 6.62% / 6.46% | own check |
| SLVT cells, partition / top | at most 35% | 13.9% / 12.9% | 16.2% / 10.5% | own check |
| Routing and DRC, partition / top | no marker | 0 / 0 router markers, 0 / 0 DRC | the same | `signoff` |
| Partition outline | about 3:2, 52% start | 123.984 x 84.78 um, aspect 1.46, 54.9% at floorplan | 123.984 x 84.78 um, aspect 1.46, 54.8% at floorplan | own check |
| Die | at most 64,500 um2 | 269.568 x 236.79 um, 63,831 um2 | the same | `signoff` goal |
| Channel between partitions | at most 12 um | 10.80 um | 10.80 um | own check |
| Scan shift, 20 chains | every bit | pass, 2,098 cycles | pass, 2,098 cycles | own simulation |

The measured size of the design is given below, against the specification's
estimate, with `MISS_ENTRIES` at its maximum of 24.

| Level | Placed cells, release 1.2 | Release 1.1 | SRAMs | Source |
|---|---|---|---|---|
| `tdf_slice`, one copy | 20,162 | 20,221 | 3 | runs `R13`, `C7` |
| `tdf_slice`, four copies | 80,648 | 80,884 | 12 | runs `R13`, `C7` |
| `tdf_top` | 21,321 | 21,038 | 4 | runs `R14`, `C7` |
| Whole filter | 101,969 | 101,922 | 16 | about 112,000 cells and 16 SRAMs estimated |

## Release 1.2

Release 1.2 is a new layout of both levels with two changes.

- **Stage 7 of the slice.** A completed miss takes stage 7 ahead of the
  input queue as soon as the set operation in progress ends (Interface
  Specification, section 5.4). The miss tracker chooses its offer a cycle
  ahead, and release 1.1 allowed an install on offer only while the
  sequencer was idle, so a miss waited behind every set operation queued
  in its slice (about 769 cycles for each 1 GB walk). The offer is now
  also allowed in a write cycle (`tdf_slice_control.v`). The bench test
  `install_priority` (Verification Plan, section 2.2) fails on the
  release 1.1 slice and passes on release 1.2: a read behind 1, 2 or 5
  walks leaves after 785 cycles, and behind 40 4 KB invalidations after
  70.
- **The refusal of locked context writes** (reason 13, Interface
  Specification, section 4.2), which release 1.1 added as ECO 1 on the
  frozen release 1.0 top, is now part of the RTL, bench and message model,
  and the top is synthesized and laid out with it (Implementation Plan,
  section 7.2). The ECO's patches (`eco/eco1`), its layout script
  (`flow/tdf_top/eco1.tcl`), its scripts in `scripts/eco`, and
  `designs/tdf_top_eco1.json` and `signoff/tdf_top_eco1.toml` stay in the
  tree outside the build and CI, and run at commit `efa17ef` (`make eco1`,
  `make eco1-model`, `make eco1-probe`, `scripts/eco/release_tests.sh`,
  `scripts/eco/equiv.sh`).

CI also runs the placement check of the partition (`check-place`: both
modes' constraints on the placed netlist, macro legality, unplaced cells,
`check_placement`, supply pins and the power grid) and its self-test,
which must see it fail on faulty copies of the placed database and of the
constraints.

Two flow changes were needed to lay release 1.2 out (record
[r12_release_1_2.rst](runs/r12_release_1_2.rst)). The partition's
repair_design aims 15% under the 320 ps slew limit (`SLEW_MARGIN`),
because one net of 53 loads came out 14% slower extracted than on its
global route and failed the sign-off slew check in run `R12`. The top's ECO
stage runs its first round's repairs inside an incremental global route,
because its first size-up crashed in the global router without one.

The Interface Specification also states, where a reader looks for them,
that a `LOCK_SET` refused with reason 6 does not wait (sections 4.2 and
10), that an `ERR_INJECT` of kind 4 to 7 leaving with reason 12 arms
nothing (sections 2.4 and 7), how two header injections in a row apply,
that injections of kinds 1 to 3 need an install that writes a way (section
7), that a fill allocated after an invalidation has marked fills is
installed (section 5.4), the six-cycle minimum of a fill response (section
8.4), that reset disarms every injection (section 6.1), and that the
filter holds at most 72 transfers (section 1.2).

## Status

Closed: the specification and plan, the protocol models, the RTL of both
levels at full size, the reference model and self-checking testbench, the
constraints by mode, scan with all 20 chains shifting in the routed
netlists, the revised floorplan (Implementation Plan, section 5, review
findings R18 to R23), both levels routed to GDS with no router marker and no
DRC error, the ECO stage on the routed top (Implementation Plan, section
7.1), release 1.0 (commit `a5f00dc`, run `C4`), release 1.1 with functional
ECO 1 (commit `efa17ef`, run `C7`), and release 1.2 (commit `b6518ee`,
runs `R13`, `R14` and `S2`).

The ECO configuration `tdf_top_eco1` of release 1.1 is not part of the
build of release 1.2, so its open equivalence item (133 of 4,065 register
next states left undecided by `signoff`'s equivalence check, a tool item,
record `e1_top_eco1.rst`, section 6) no longer stands in `signoff/pending`.
At commit `efa17ef` it stays as it was. The top of release 1.2 is
synthesized with the change, and `signoff`'s equivalence check judges it
like every other level.

Open, as weaknesses:

- The sign-off part of `make signoff` needs the machine's memory to itself:
  in clean run `C6` three `--release` runs started beside it took all 47 GB
  and the kernel ended a `signoff run` (record `c6_clean_signoff.rst`,
  section 2).
- The message model checks a refusal only through the context it leaves
  (Protocol Models, section 7).
- Whether an injection of kind 5 stays armed across a refused write cannot
  be seen at the ports (Verification Plan, section 10).
- The reference model arms injections of kind 4 to 7 when the packet is
  taken, not at its acknowledgement. It therefore disagrees with the RTL
  and the Interface Specification, section 7, for an `ERR_INJECT` of kind 4
  to 7 that leaves with reason 12 (the RTL arms nothing) and for two kind-6
  packets in a row (the RTL gives the second packet reason 12). No bench
  run reaches either case, so the bench does not check them.
- `install_priority` checks the order behind walks with 1, 2 and 5 walks,
  and the round with one walk does not tell the two arbitrations apart
  (785 against 786 cycles). The case of a tracker full of requests held
  behind walks (about 48,000 idle cycles at egress on release 1.1) is not
  run, because it would outlast the bench's watchdog and time limit.
- The placement check and its self-test run on the partition only. The
  top's placed database is not checked in CI.
- ORFS runs its GDS merge rule at every `make` call that reaches a level's
  final stage, and the merged file differs byte for byte each time. A
  partition sign-off made before a later `make` therefore no longer matches
  the partition's GDS, and the top's levels check fails until the partition
  is judged again (record `r12_release_1_2.rst`, section 4). `make signoff`
  judges the partition after its own `make`, so it is not affected.
- The mutant check leaves survivors at both levels (top 5, 11, 27, 91 and
  106, partition 10, 31, 106 and 108, Verification Plan, section 8), and
  three mutants in logic that changed in release 1.2 were set aside
  without proof. Both levels pass the bar, but the better tests that the
  survivors call for are not written yet.

The CI test, `.ci/run` on a clean clone with an empty home folder, runs
the lock, design, bench, coverage and mutant checks of both levels, the
four-state check, and the partition through placement with its floorplan
and placement checks and their self-tests and the early constraint checks.
A dry run on a clean clone of commit `84f414b` passed in 9 minutes 58
seconds, alone on the machine, and one of commit `20577ef` in 12 minutes
25 seconds, beside `signoff run --release` of release 1.2. Later commits
change only documents.

## Use

The required tools are the sign-off command `signoff`, OpenROAD-flow-scripts
with OpenROAD and Yosys, Verilator, Icarus Verilog and KLayout, as installed on
this machine, and the ASAP7 kit of the flow. Rumur (Debian package `rumur`) is
needed for the protocol models only.

| Command | What it does |
|---|---|
| `make test` | the CI test: lock, design, bench, coverage and mutants of both levels, the four-state check, and beside them the partition through global placement with its floorplan and scan chain checks, its placement check (constraints of both modes, supply pins and grid, unplaced cells, macro legality), the self-tests of both checks, and the early constraint check of both levels |
| `make model` | builds and runs both Murphi models (outside CI) |
| `make place` | the partition flow through placement |
| `make -f flow/flow.mk LEVEL=tdf_top place` | the top flow through placement |
| `make -f flow/flow.mk LEVEL=tdf_top eco` | the top flow to GDS with its ECO stage on the routed database |
| `make gds` | both levels to GDS, with the partition's abstract and timing views, and the top's ECO stage |
| `make signoff` | both levels rebuilt, then side by side the scan shift simulations of both levels, the four-state check, and `signoff run` on `tdf_slice` and, once that has ended, on `tdf_top`, then the own sign-off scripts (`scripts/signoff/run_all.sh`) |
| `make -f scripts/signoff/signoff.mk own-checks` | the project's own sign-off scripts |
| `make handoff` | after `make signoff`, the hand-off views of the partition and of the top into `build/handoff/LEVEL` (GDS, LEF, Liberty and SPEF per corner, netlists, SDC per mode) |
| `make picture` | the picture above, from the final databases of the partition and of the top |
| `scripts/stage_times.sh` | wall time of every flow stage and `make signoff` step |

ECO 1 of release 1.1 runs at commit `efa17ef`, where `make eco1` builds
release 1.0 and the ECO, `make eco1-model` runs the patched message model,
`make eco1-probe` measures the equivalence cones, and
`scripts/eco/release_tests.sh` and `scripts/eco/equiv.sh` run its directed
tests and own equivalence check. Its files stay in this tree.

## Documents

| Document | Contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | implementation plan: levels, pipeline, floorplan, clock, timing, power |
| [doc/interface.rst](doc/interface.rst) | ports, formats, ordering rules and resets |
| [doc/design_review.rst](doc/design_review.rst) | review findings and what covers each |
| [doc/models.rst](doc/models.rst) | protocol models |
| [doc/verification.rst](doc/verification.rst) | testbench, runs and mutant results |
| [doc/signoff.rst](doc/signoff.rst) | the project's own sign-off scripts |
| [doc/integration.rst](doc/integration.rst) | integration notes: outline, pins, budgets, clock, power, layers, SRAMs, hand-off files |

## Test inputs

The directed cases, the protocol models' counterexample cases and the scan
shift patterns are written by the project inside its testbenches, which are
kept in `tests/cases/`. No test input is taken from elsewhere, so there is no
`tests/fixtures/` folder.
