# TDISP filter top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x64 = 3.5, fakeregfile_64x64 = 2.0 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Ingress channel from the root ports
[[timing.port]]
name = "ingress_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

# Egress channel and reject report
[[timing.port]]
name = "egress_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# Fill request and fill response, to and from the memory fabric
[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# Throughput on hits spread across slices, and hit latency without contention
[[goal]]
figure = "bench_hit_headers_per_cycle"
min = 1.0

[[goal]]
figure = "bench_hit_latency_cycles"
max = 14

# Die at RTL freeze: four partition outlines, their channels and the spine
[[goal]]
figure = "die_area_um2"
max = 64500
