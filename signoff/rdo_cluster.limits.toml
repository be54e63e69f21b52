kind = "block"
kit = "asap7"
cells = 24000

[limits]
# Static drop scales with current, so 1.9% at the workload's own power is
# 2.375% at 1.25 times it. The lane takes the other 0.625% of the 3% per rail.
ir_drop_pct = 1.9

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
# The peak workload is the sustained part of the workload run, between
# the bench's own figures, so the table load and the drain are left out.
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"

# CORE CLOCK
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.030]

# REGISTER PORT CLOCK
[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.030]

# SCAN SHIFT
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# RESIDUAL STREAM
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# OUTPUT STREAMS
[[timing.port]]
name = "lvl_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "rec_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "cost_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# REGISTER PORT
[[timing.port]]
name = "cfg_req"
modes = ["func"]
input_ns = [0.0, 2.25]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "cfg_we"
modes = ["func"]
input_ns = [0.0, 2.25]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "cfg_addr*"
modes = ["func"]
input_ns = [0.0, 2.25]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "cfg_wdata*"
modes = ["func"]
input_ns = [0.0, 2.25]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "cfg_ack"
modes = ["func"]
output_ns = [0.0, 2.25]
load_ff = 10

[[timing.port]]
name = "cfg_rdata*"
modes = ["func"]
output_ns = [0.0, 2.25]
load_ff = 10

# THROUGHPUT
[[goal]]
figure = "bench_cycles_per_block"
max = 224

# DROP AT 1.25 TIMES PEAK POWER
[[goal]]
figure = "ir_drop_at_peak_pct"
value = "ir_drop_pct * 1.25"
max = 2.375

# OUTLINE
# Set at the RTL freeze of release 1.1: 597.888 x 490.320 um, two rows of
# four lanes of 139.968 x 222.480 um with their channels, edges and spine.
[[goal]]
figure = "die_area_um2"
max = 293157
