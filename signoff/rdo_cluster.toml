include = ["signoff/rdo_cluster.limits.toml", "signoff/bump_sources.toml"]
design = "designs/rdo_cluster.json"

# The deck on the merged GDS of the top and its eight lanes was still
# running after 75 minutes, so every time-out is tripled.
patience = 3

[files]
synth = "build/top/synth/rdo_cluster.v"
def = "build/top/orfs/results/asap7/rdo_cluster/base/6_final.def"
gds = "build/top/orfs/results/asap7/rdo_cluster/base/6_final.gds"

# MODES
# The SDC reads SIGNOFF_MODE.
[[mode]]
name = "func"
sdc = ["constraints/rdo_cluster.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rdo_cluster.sdc"]

# SCAN AND TEST PORTS
# The specification gives no budget for these, so they get the core
# streams' 40% in functional mode and every port gets it while shifting.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# CLOCKS, RESETS AND TEST MODE
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"

# LANE
# Hardened once and placed eight times. Its views are written per corner
# from the lane's own run.
[[macro]]
name = "rdo_lane"
lef = "build/lane/views/rdo_lane.lef"
gds = "build/lane/orfs/results/asap7/rdo_lane/base/6_final.gds"
lib = { slow = "build/lane/views/rdo_lane_slow.lib", typical = "build/lane/views/rdo_lane_typical.lib", fast = "build/lane/views/rdo_lane_fast.lib" }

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

# MORE SEEDS
# The mutation check's model places candidates on other lanes than the
# RTL does, so a wrong LFNST cost in lane 1 never wins a block in its runs
# of the bench's own seeds (tests/README.rst, survivor 24). The same bench
# with another seed lets such a candidate win.
[[extra_bench]]
top = "rdo_cluster_tb"
files = ["tb/rdo_cluster_tb.sv"]
plusargs = ["+test=lanes +seed=2"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the lanes' and the top's flops become scan flops in layout, and the chains are stitched there"

# RESETS
# Each reset passes an rdo_reset_sync of its own clock domain. The
# synchronizers' instance names go into 'to' once the top's RTL lands.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "outside pin, synchronized to clk"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
modes = ["func"]
reason = "outside pin, synchronized to cfg_clk"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "both resets are held inactive while the chains shift"

# TEST MODE
[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "set before a test and held through it"

# REGISTER PORT HANDSHAKE
# The request level crosses from cfg_clk to clk and the acknowledge back,
# each through an rdo_sync. The request synchronizer is also reset by the
# cfg_clk reset brought into clk, which aborts a waiting access.
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.req_level"]
gated_by = ["u_rst_sync_cfg_core.sync"]
reason = "register port request, cfg_clk to clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack_n"]
reason = "register port acknowledge, clk to cfg_clk, synchronized in its active-low form"

# The access fields are captured in cfg_clk when the request rises and
# held until the acknowledge, so they are stable whenever the clk side
# loads them; the read data is held in clk until the acknowledge falls.
[[crossing]]
scheme = "qualified"
from = ["u_regs.req_we", "u_regs.req_addr", "u_regs.req_wdata"]
reason = "access fields, loaded in clk once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata_q"]
reason = "read data, loaded in cfg_clk once the synchronized acknowledge is seen"

# SUPPLY
# The bumps' pad footprints on M9 are the drop run's sources, in
# signoff/bump_sources.toml (make update-bump-sources).

# COVERAGE EXCLUSIONS
[[coverage.exclude]]
module = "rdo_cost"
text = ["cost_sum[38:33] != '0 ? COST_MAX"]
reason = "a lane's cost stays below 2^33: lambda x rate / 256 is under 4.16e9 (lambda below 2^24, rate at most 63,376), and the SSE is under 4.24e9, because the inverse transform scales a block's root sum of squares by at most 181.2^2 / 2^17, its input is at most 48 values of 16 bits with LFNST and within 4,096 of each forward coefficient without, and samples lie within -1024 to 1023"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["res_data[48]", "res_data[49]", "res_data[50]", "res_data[51]", "res_data[52]", "res_data[53]", "res_data[54]", "res_data[55]", "res_data[56]", "res_data[57]", "res_data[58]", "res_data[59]", "res_data[60]", "res_data[61]", "res_data[62]", "res_data[63]"]
reason = "bits 63:48 of the residual tag are reserved by the interface and ignored"

# OUTLINE
# Release 1.1: 597.888 x 490.320 um (293,156.5 um2), from the 1.1 lane's LEF.
[[goal]]
figure = "die_area_um2"
max = 293157

# WORKLOAD POWER
# Release 1.3's target: 10% below release 1.2's 441.04 mW on the workload
# at SS.
[[goal]]
figure = "power_mw"
max = 396.9
