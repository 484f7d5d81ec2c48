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
The routed partition is run `R4` (commit `8556389`) and the top level, routed
on the partition's final views, is run `R5` (commit `72fb31f`). Each was
judged by `signoff run signoff/NAME.toml`, and both together by the own
checks (records `r4_slice_route.rst` and `r5_top_route.rst`). The bench
figures come from the sign-off runs of both levels.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput, hits spread across slices | 1 header per cycle | 1.000 | bench `workload`, both levels |
| Throughput, burst to one slice | 1 header per cycle | 1.000 | bench `burst` |
| Hit latency without contention | at most 14 cycles | 13 | bench `workload` |
| Line and branch coverage | 90% | 100% / 100%, both levels | `signoff` coverage |
| Setup at SS, partition, routed | no violation | +10.5 ps | `signoff`, run `R4` |
| Hold at FF, partition, routed | no violation | +3.6 ps | `signoff`, run `R4` |
| Setup at SS / hold at FF, top, routed | no violation | +6.1 / +6.0 ps | `signoff`, run `R5` |
| Flat timing across both levels, SS / FF | no violation | setup -7.5 ps (`fill_req_ready` into the fill queue) / hold +2.9 ps | own check, runs `R4` and `R5`, pending |
| Static IR drop, partition | 1.0% | 0.69% (estimate: SRAM power from their Liberty views) | `signoff`, run `R4` |
| Static IR drop, top | 2.0% | 1.58% VDD, 1.37% VSS (estimate: SRAM power from their Liberty views) | `signoff`, run `R5` |
| Insertion delay | at most 600 ps | 422 ps | own check, runs `R4` and `R5` |
| Skew across the domain | at most 100 ps | 81.5 ps at SS, 52.8 ps at FF | own check, runs `R4` and `R5` |
| H-tree tap spread at SS | at most 15 ps | 1.5 ps | own check, runs `R4` and `R5` |
| Hold buffers, share of cell area, partition / top | under 10% | 6.44% / 6.85% | own check, runs `R4` and `R5` |
| SLVT cells, partition / top | at most 35% | 16.3% / 10.0% | own check, runs `R4` and `R5` |
| Partition routing and DRC | no marker | 2 router markers, 0 DRC | `signoff`, run `R4`, routing pending |
| Partition start utilization | 52% | 52.0% | run `R1` |
| Top routing and DRC | no marker | 0 router markers, 259 DRC at the partitions' spine edges | `signoff`, run `R5`, drc pending |
| Partition aspect | about 3:2 | 1.28 (4:3) | run `R1`, pending |
| Channel between partitions | at most 12 um | 10.80 um | run `P2` |

## Status

Closed: the specification and plan, the protocol models, the RTL of both
levels at full size (`MISS_ENTRIES` = 24), the reference model and
self-checking testbench (lock, design, bench, coverage and mutants pass at
both levels), constraints by mode, scan insertion with all 20 chains shifting
in the routed netlists, both levels routed to GDS with a full sign-off run
each, and the top's IR drop, skew, insertion delay, tap spread, hold-buffer
and SLVT shares. The RTL is frozen at commit `41aaa70`, with the partition
outline fixed at 115.776 x 90.72 um and the die at 253.152 x 248.40 um
(Implementation Plan, section 5.1).

Both levels' sign-off runs end SIGNOFF OPEN: everything that fails stands in
`signoff/pending` with its figure. Open: the partition's two router markers; 259 DRC errors of the top
at the partitions' spine edges (M5 and via spacing); the clock slew at the
typical corner at two top-level pins (61.0 ps against 60 ps); flat setup at
SS on `fill_req_ready` (-7.5 ps); and the partition aspect. `make signoff` has
not been run end to end from a clean checkout; its steps were run one by one
in the build folder. The design is not signed off.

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
