kind = "block"
kit = "asap7"
cells = 54000

[limits]
# Static drop scales with current, so 0.5% at the workload's own power is
# 0.625% at 1.25 times it. The top takes the other 2.375% of the 3% per rail.
ir_drop_pct = 0.5

[routing]
top_layer = "M6"

[power]
corner = "SS"
# The peak workload is the sustained part of the workload run, between
# the bench's own figures, so the table load and the drain are left out.
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"
macro_mw.fakeregfile_64x64 = 1.2
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram_256x128 = 3.0

# CORE CLOCK
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.030]

# SCAN SHIFT
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# THROUGHPUT
[[goal]]
figure = "bench_cycles_per_candidate"
max = 256

# DROP AT 1.25 TIMES PEAK POWER
[[goal]]
figure = "ir_drop_at_peak_pct"
value = "ir_drop_pct * 1.25"
max = 0.625

# OUTLINE
# Set at the RTL freeze of release 1.1: 139.968 x 222.480 um, the die that
# 54% routed utilization of the 1:1.6 core gives the folded lane.
[[goal]]
figure = "die_area_um2"
max = 31141
