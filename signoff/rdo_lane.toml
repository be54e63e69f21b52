include = ["signoff/rdo_lane.limits.toml", "signoff/lane_feeds/u_lane_$placement.toml"]
design = "designs/rdo_lane.json"

# PLACEMENT
# The lane is fed where the cluster's M8 straps land on its M7 pins, which
# differs between its placements. The whole run takes u_lane_0, and make
# lane-ir runs power and drop at every placement with -D placement=N.
[vars]
placement = "0"

[files]
synth = "build/lane/synth/rdo_lane.v"
def = "build/lane/orfs/results/asap7/rdo_lane/base/6_final.def"
gds = "build/lane/orfs/results/asap7/rdo_lane/base/6_final.gds"

# MODES
# The SDC reads SIGNOFF_MODE.
[[mode]]
name = "func"
sdc = ["constraints/rdo_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rdo_lane.sdc"]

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

# LANE PORTS
# 60% of the period lies outside the lane, counted from the mean clock
# arrival at the lane's registers.
[[timing.port]]
name = "*"
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# SRAMS
# The platform's fakeregfile model has other ports than its LEF, and the
# fakeram models OR their writes: the project's own models stand in.
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps the flops for scan flops and stitches four chains; the RTL ties scan_out low"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["job_data[44]", "job_data[45]", "job_data[46]", "job_data[47]", "job_data[48]", "job_data[49]", "job_data[50]", "job_data[51]", "job_data[52]", "job_data[53]", "job_data[54]", "job_data[55]", "job_data[56]", "job_data[57]", "job_data[58]", "job_data[59]", "job_data[60]", "job_data[61]", "job_data[62]", "job_data[63]"]
reason = "bits 63:44 of every job beat are zero by the lane's interface; the port keeps the 64-bit width of the job bus"

# COVERAGE EXCLUSIONS
[[coverage.exclude]]
module = "rdo_cost"
text = ["cost_sum[38:33] != '0 ? COST_MAX"]
reason = "a lane's cost stays below 2^33: lambda x rate / 256 is under 4.16e9 (lambda below 2^24, rate at most 63,376), and the SSE is under 4.24e9, because the inverse transform scales a block's root sum of squares by at most 181.2^2 / 2^17, its input is at most 48 values of 16 bits with LFNST and within 4,096 of each forward coefficient without, and samples lie within -1024 to 1023"

# OUTLINE
# Release 1.1: 139.968 x 222.480 um (31,140.1 um2), the die that the floorplan's sizing
# rule gives the folded lane at its RTL freeze.
[[goal]]
figure = "die_area_um2"
max = 31141
