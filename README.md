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

![Routed partition](runs/tdf_slice_routed.png)

The picture shows the routed partition `tdf_slice` (run `R4`), with the tag
array at the west edge, the two data banks at the east edge and the spine-edge
pins at the bottom. M1 rails are dark red, M4 cyan and M5 green.

## Targets and results

Figures come from the runs named in the last column, whose commits stand in
[runs/runs.csv](runs/runs.csv); [runs/runs.rst](runs/runs.rst) has the records.
The routed partition is run `R1` (commit `41aaa70`), signed off by
`signoff run signoff/tdf_slice.toml`. Top-level and flat figures come from run `R2c`
(commit `f1888c0`), which was routed on early partition views, judged by
`signoff` and the own checks together with `R1` (record `S1`, commit
`334d0b0`). They are estimates until the top is routed on the final views. The
bench figures come from the sign-off run of `R1`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput, hits spread across slices | 1 header per cycle | 1.000 | bench `workload`, both levels |
| Throughput, burst to one slice | 1 header per cycle | 1.000 | bench `burst` |
| Hit latency without contention | at most 14 cycles | 13 | bench `workload` |
| Line and branch coverage | 90% | 100% / 100%, both levels | `signoff` coverage |
| Setup at SS, partition, routed | no violation | +10.5 ps | `signoff`, run `R4` |
| Hold at FF, partition, routed | no violation | +3.6 ps | `signoff`, run `R4` |
| Setup at SS / hold at FF, top, routed on early views | no violation | -2.4 / +4.9 ps | `signoff`, run `R2c`, pending |
| Flat timing across both levels, SS / FF | no violation | setup -89.9 ps (scan inputs in the functional mode) / hold +4.9 ps | own check, runs `R1` and `R2c`, pending |
| Static IR drop, partition | 1.0% | 0.69% | `signoff`, run `R4` |
| Static IR drop, top | 2.0% | 3.50% VDD, 3.06% VSS | `signoff`, run `R2c`, pending |
| Insertion delay | at most 600 ps | 455 ps | own check, runs `R1` and `R2c` |
| Skew across the domain | at most 100 ps | 103.4 ps at SS, 69.5 ps at FF | own check, runs `R1` and `R2c`, pending |
| H-tree tap spread at SS | at most 15 ps | 1.0 ps | own check, runs `R1` and `R2c` |
| Hold buffers, share of cell area, partition / top | under 10% | 6.44% / 6.71% | own check, runs `R1` and `R2c` |
| SLVT cells, partition / top | at most 35% | 16.3% / 10.2% | own check, runs `R1` and `R2c` |
| Partition routing and DRC | no marker | 2 router markers, 0 DRC | `signoff`, run `R4`, routing pending |
| Partition start utilization | 52% | 52.0% | run `R1` |
| Partition aspect | about 3:2 | 1.28 (4:3) | run `R1`, pending |
| Channel between partitions | at most 12 um | 10.80 um | run `P2` |

## Status

Closed: the specification and plan, the protocol models, the RTL of both
levels at full size (`MISS_ENTRIES` = 24), the reference model and
self-checking testbench (lock, design, bench, coverage and mutants pass at
both levels), constraints by mode, scan insertion with all 20 chains shifting in the
routed netlists (record `S1`), and the partition routed to GDS with its
sign-off run. The RTL is frozen at commit
`41aaa70`, with the partition outline fixed at 115.776 x 90.72 um and the die
at 253.152 x 248.40 um (Implementation Plan, section 5.1).

Open: the partition's nine router markers at three M6 pins and one data-bank
pin; the top routed on the final partition views (run `R3` stopped at 344
router markers at the partitions' M6 pins) with its full sign-off run,
including drc, lvs and the function checks; the top's IR drop; flat setup at
SS on the scan inputs; and the skew at SS. Each stands in `signoff/pending`
with its figure. The design is not signed off.

## Use

The required tools are the sign-off command `signoff`, OpenROAD-flow-scripts
with OpenROAD and Yosys, Verilator, Icarus Verilog and KLayout, as installed on
this machine, and the ASAP7 kit of the flow. Rumur (Debian package `rumur`) is
needed for the protocol models only.

| Command | What it does |
|---|---|
| `make test` | the CI test: lock, design, bench, coverage and mutants of both levels, the four-state check, the partition through global placement with its floorplan and scan chain checks, and the early constraint check of both levels |
| `make model` | builds and runs both Murphi models (outside CI) |
| `make place` | the partition flow through placement |
| `make -f flow/flow.mk LEVEL=tdf_top place` | the top flow through placement |
| `make gds` | both levels to GDS, with the partition's abstract and timing views |
| `make signoff` | both levels rebuilt to GDS, the scan shift simulations, `signoff run` on each level and the own sign-off scripts |
| `make -f scripts/signoff/signoff.mk own-checks` | the project's own sign-off scripts |

## Documents

| Document | Contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | implementation plan: levels, pipeline, floorplan, clock, timing, power |
| [doc/interface.rst](doc/interface.rst) | ports, formats, ordering rules and resets |
| [doc/design_review.rst](doc/design_review.rst) | review findings and what covers each |
| [doc/models.rst](doc/models.rst) | protocol models |
| [doc/verification.rst](doc/verification.rst) | testbench, runs and mutant results |
| [doc/signoff.rst](doc/signoff.rst) | the project's own sign-off scripts |
