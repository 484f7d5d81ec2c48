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

The picture shows the routed filter of release 1.1 (clean run `C7`, the
partition and the top after ECO 1): the die outline, the four partitions
with their tag arrays and data banks (dark green) and cells (blue), the
lower pair mirrored, the spine with its context and tracker SRAMs and cells
(ochre), and the H-tree trunk and legs (red).

## Targets and results

Release 1.1 is commit `efa17ef`, tagged `release-1.1`: release 1.0 with
functional ECO 1 on its routed top (see Release 1.1 below). `make signoff`
on a clean clone of that commit (run `C7`, record
[c7_clean_signoff.rst](runs/c7_clean_signoff.rst)) rebuilt release 1.0 and
ECO 1 in 3 hours 38 minutes and gave SIGNOFF PASS on `tdf_slice` (28
passed) and `tdf_top` (30 passed), SIGNOFF OPEN on the ECO configuration
`tdf_top_eco1` (29 passed; only the equivalence item is open, as a tool
item, see Status), and all 12 own checks passing on each top. Release 1.0
is commit `a5f00dc` (clean run `C4`), tagged `release-1.0`. C7's
final netlists of the partition and of the release 1.0 top are identical,
byte for byte, to those of `C4` and of runs `R6` and `R11`, and its ECO 1
netlist to trial `E1b`'s, so the release 1.0 column below is `C4`'s and
`C7`'s alike. Records are in [runs/](runs/runs.rst), one row a run in
[runs/runs.csv](runs/runs.csv). Figures marked as estimates rest on the
SRAMs' typical-only models.

| Target | Limit | Release 1.1 (`C7`) | Release 1.0 (`C4`, `C7`) | Source |
|---|---|---|---|---|
| Throughput, hits spread across slices | 1 header per cycle | 1.000 | 1.000 | bench `workload`, both levels |
| Throughput, burst to one slice | 1 header per cycle | 1.000 | 1.000 | bench `burst` |
| Hit latency without contention | at most 14 cycles | 13 | 13 | bench `workload` |
| Line and branch coverage | 90% | 100% / 100%, both levels | 100% / 100%, both levels | `signoff` coverage |
| Setup at SS / hold at FF, partition, routed | no violation | +3.1 / +4.7 ps | +3.1 / +4.7 ps | `signoff` |
| Setup at SS / hold at FF, top, routed | no violation | +25.9 / +9.6 ps | +26.4 / +9.9 ps | `signoff` |
| Flat timing across both levels, SS / FF | no violation | setup +3.1 / +196.9 ps, hold +15.3 / +4.7 ps | setup +3.1 / +197.4 ps, hold +14.7 / +4.7 ps | own check |
| Slew, top | at most 0.32 ns | 0.2825 ns at SS, 0.2487 ns at FF | the same | `signoff` |
| Clock slew | at most 60 ps | 33.4 ps partition, 42.5 ps top | the same | `signoff` |
| Static IR drop, partition / top | 1.0% / 2.0% (3% in all) | 0.61% / 1.41% (estimates) | the same | `signoff` |
| Insertion delay | at most 600 ps | 421.7 ps | 421.7 ps | own check |
| Skew across the domain | at most 100 ps | 85.2 ps at SS, 49.5 ps at FF | 84.6 ps at SS, 49.4 ps at FF | own check |
| H-tree tap spread at SS | at most 15 ps | 1.0 ps (0.9 ps at FF) | the same | own check, [record](runs/tap_spread_hold_share.rst) |
| Hold buffers, share of cell area, partition / top | under 10% | 6.62% / 6.46% | 6.62% / 6.48% | own check |
| SLVT cells, partition / top | at most 35% | 16.2% / 10.5% | 16.2% / 10.2% | own check |
| Routing and DRC, partition / top | no marker | 0 / 0 router markers, 0 / 0 DRC | the same | `signoff` |
| Partition outline | about 3:2, 52% start | 123.984 x 84.78 um, aspect 1.46, 52.0% | the same | own check, run `R6` |
| Die | at most 64,500 um2 | 269.568 x 236.79 um, 63,831 um2 | the same | `signoff` goal |
| Channel between partitions | at most 12 um | 10.80 um | 10.80 um | own check |
| Scan shift, 20 chains | every bit | pass, 2,098 cycles | pass, 2,098 cycles | own simulation |

The measured size of the design is given below, against the specification's
estimate, with `MISS_ENTRIES` at its maximum of 24.

| Level | Placed cells, release 1.1 | Release 1.0 | SRAMs | Source |
|---|---|---|---|---|
| `tdf_slice`, one copy | 20,221 | 20,221 | 3 | run `C7` (`R6`) |
| `tdf_slice`, four copies | 80,884 | 80,884 | 12 | run `C7` (`R6`) |
| `tdf_top` | 21,038 | 20,954 | 4 | run `C7` (`E1b`, `R11`) |
| Whole filter | 101,922 | 101,838 | 16 | about 112,000 cells and 16 SRAMs estimated |

## Release 1.1: ECO 1

Release 1.1 refuses a `CTX_WRITE` whose stream context is valid, readable
and in CONFIG_LOCKED or RUN, with the new reason 13 (Interface
Specification, section 4.2); release 1.0 takes such a write. The change is
made as an ECO on the released top, whose layout is frozen: the committed
RTL, bench and flow scripts still rebuild release 1.0, the RTL, bench and
model changes are patches in `eco/eco1` that `make` applies to a copy in
`build/eco1/src`, and `flow/tdf_top/eco1.tcl` adds the 84 cells of the
change to the final database of the top (Implementation Plan, section 7.2).
The partition is not touched. `signoff/tdf_top_eco1.toml` judges the result
against the top's locked limits, with the patched RTL for bench, RTL and
mutants, the resynthesized patched RTL for equivalence, a `[frozen]` table
against the release database and the plan's goals on the frozen figures.
The figures below are `signoff run` of `C7`; trial `E1b` (record
`e1_top_eco1.rst`) and clean run `C6` gave the same.

| Figure | Release 1.0 (`C4`, `C7`) | Release 1.1 (`C7`) | Goal |
|---|---|---|---|
| Setup WNS at SS | +26.4 ps | +25.9 ps | no violation |
| Hold WNS at FF | +9.9 ps | +9.6 ps | no violation |
| Slew at SS / FF | 0.2825 / 0.2487 ns | 0.2825 / 0.2487 ns | at most 0.32 ns |
| Frozen: ports, clock tree, placement, pins, pin order, outline | | kept | kept |
| Cells added / moved / removed / resized | | 84 / 0 / 0 / 0 | at most 92 / 0 / 0 / 0 |
| Nets routed again | | 564 | at most 700 |

The six directed tests of the change fail on the release 1.0 RTL and pass on
the patched RTL (in `C7` as in every run since they were written), all
twelve bench runs pass on the patched RTL, coverage stays at 100% of lines
and branches, and the mutant check catches 27 of 30 and 19 of 20 (Verification
Plan, section 10). The message model passes with the new rule and finds all
of its faults (Protocol Models, section 7). The own equivalence check
(`scripts/eco/equiv.sh`, yosys and ABC) proves the ECO's netlist equal to
the resynthesized patched RTL, register by register, in 48 s of proof in
`C7`.

`signoff run --release` on C7's databases ends SIGNOFF PASS on `tdf_slice`
(28 passed) and `tdf_top` (30 passed). On `tdf_top_eco1` it ends SIGNOFF
FAIL with 29 passed, failed only on the open equivalence item, which a
release run does not accept (2,848 s).
`make handoff` in the clone of `C7` wrote and read back every view of the
partition and of the top after ECO 1 (GDS, LEF, Liberty and SPEF at three
corners, SDC of both modes) in 531 s.

## Status

Closed: the specification and plan, the protocol models, the RTL of both
levels at full size, the reference model and self-checking testbench, the
constraints by mode, scan with all 20 chains shifting in the routed
netlists, the revised floorplan (Implementation Plan, section 5, review
findings R18 to R23), both levels routed to GDS with no router marker and no
DRC error, the ECO stage on the routed top (Implementation Plan, section
7.1), release 1.0 (commit `a5f00dc`, run `C4`), functional ECO 1 and
release 1.1 (commit `efa17ef`, run `C7`). The RTL of release 1.0 is frozen
at commit `41aaa70`; release 1.1 changes it only through the patches in
`eco/eco1`.

Open:

- **The ECO configuration's equivalence item.** The equivalence check of
  `signoff` leaves 133 of 4,065 register next states of `tdf_top_eco1`
  undecided, all in the SEC-DED decoder cones. Three attempts left the same
  133: register names aligned (3,097 s), `patience = 24` (2,813 s; the
  check's conflict limits stay at 1,000 and 50,000), and a resynthesis of a
  patch form that keeps the release's port and register names (2,617 s).
  `C7` tried it again with `signoff` 1.6d and left the same 133 (3,592 s).
  `make eco1-probe` shows the cause: any change of the flat top, even a
  port rename, makes the flow's ABC mapping choose other XOR trees than the
  release netlist has, and only 39.9% of the ECO top's logic in those cones
  has a functional twin in the resynthesis, against 96.8% for the release
  pair (record `e1_top_eco1.rst`, section 6). The item stands in
  `signoff/pending` with a reason starting 'tool:', and the own check
  `scripts/eco/equiv.sh` stands in for it. With that row, `tdf_top_eco1`
  ends SIGNOFF OPEN, not SIGNOFF PASS, and `signoff run --release` on it
  cannot pass: release 1.1 is made with this item open.
- **Weaknesses.** The sign-off part of `make signoff` needs the machine's
  memory to itself: in clean run `C6` three `--release` runs started beside
  it took all 47 GB and the kernel ended a `signoff run` (record
  `c6_clean_signoff.rst`, section 2). The message model checks a refusal
  only through the context it leaves (Protocol Models, section 7). Whether
  an injection of kind 5 stays armed across a refused write cannot be seen
  at the ports (Verification Plan, section 10).

Since release 1.1, commit `3cc83d9` keeps the partition's views while their
inputs and outputs match (SHA-256 sums in `build/views/READY`), so that a
second `make` in a finished build no longer starts the top afresh; tried on
the build of `C6`. It changes only whether the views are written again.

The CI test, `.ci/run` on a clean clone with an empty home folder, also
runs the ECO's bench and mutants (`lock,design,bench` and `mutants` of
`signoff/tdf_top_eco1.toml`); the ECO's coverage runs in `make signoff`
only. A dry run of `.ci/run` on a clean clone of commit `e534fb6`, with an
empty home folder, passed in 12 minutes 40 seconds, the ECO's mutants
included, alone on the machine (and one of `3cc83d9` in 15 minutes, beside
the ECO configuration's `--release` run and `make handoff` of `C7`); later
commits change only documents.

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
| `make gds` | both levels to GDS, with the partition's abstract and timing views, and the top's ECO stage (release 1.0) |
| `make eco1` | release 1.0, then ECO 1: the patched copy, its resynthesis and `flow/tdf_top/eco1.tcl` on the final top |
| `make eco1-model` | the message models of the patched copy |
| `make eco1-probe` | after `make signoff`, how much of the logic that the ECO configuration's equivalence check leaves undecided has a functional twin in resyntheses of variants of the RTL (`scripts/eco/resynth_probe.sh`; a measure, not a check) |
| `make signoff` | both levels and ECO 1 rebuilt, then side by side the scan shift simulations, the four-state checks, the ECO's release tests and own equivalence check, and `signoff run` on `tdf_slice` and, once that has ended, on `tdf_top` and `tdf_top_eco1`, then the own sign-off scripts on both tops (`scripts/signoff/run_all.sh`) |
| `make -f scripts/signoff/signoff.mk own-checks` | the project's own sign-off scripts |
| `make handoff` | after `make signoff`, the hand-off views of the partition and of the top after ECO 1 into `build/handoff/LEVEL` (GDS, LEF, Liberty and SPEF per corner, netlists, SDC per mode) |
| `scripts/eco/release_tests.sh` | the directed tests of ECO 1 on the release 1.0 RTL, where each must fail, and on the patched RTL |
| `scripts/eco/equiv.sh` | own register-matched equivalence of two top netlists (yosys and ABC) |
| `make picture` | a picture like the one above, from the final databases of the partition and of the release 1.0 top; the one above was drawn with `PICTURE_TOP=build/flow/tdf_top/results/asap7/tdf_top/eco1/6_final.odb`, the top after ECO 1 |
| `scripts/stage_times.sh` | wall time of every flow stage and `make signoff` step |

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
