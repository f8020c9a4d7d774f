include = "signoff/sge_low_power.limits.toml"
design = "designs/sge_low_power.json"

# lite_clk is clk divided by two outside the block, rising edges aligned
related_clocks = [["clk", "lite_clk"]]

[files]
synth = "build/sge_low_power/synth/sge.v"
def = "build/sge_low_power/final/sge.def"
gds = "build/sge_low_power/final/sge.gds"

[[mode]]
name = "func"
sdc = ["constraints/sge_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sge_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x128"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "lite_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each into its own plain-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "lite_rst_n"]
modes = ["shift"]
reason = "in scan mode the synchronizers are bypassed and the tester holds the resets steady"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added after synthesis"

[power]
workload = "test=workload,cases=cases"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock to the other"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every AXI4-Lite response is OKAY (Interface, Registers)"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "address bits 1 and 0 are ignored, and no register field lies in bytes 2 and 3 (Interface, Registers)"

# The same bench with the checkers of tb/sge_checks.sv bound to the macro and clock-gate pins, for the design
# rules that no port shows: when each SRAM is enabled and when each clock gate may be open (Plan, Memories and
# Clock gating and idle power).
[[extra_bench]]
top = "sge_tb"
files = ["build/sge_low_power/patched/tb/sge_tb.sv", "build/sge_low_power/patched/tb/sge_checks.sv"]
plusargs = ["+test=workload +bound_checks=pins +cases=build/sge_low_power/patched/tests/cases", "+test=idle +bound_checks=pins +cases=build/sge_low_power/patched/tests/cases", "+test=review_passes +bound_checks=pins +cases=build/sge_low_power/patched/tests/cases", "+test=peak_grants +bound_checks=pins +cases=build/sge_low_power/patched/tests/cases"]

