include = "signoff/sge.limits.toml"
design = "design.json"

# lite_clk is clk divided by two outside the block, rising edges aligned
related_clocks = [["clk", "lite_clk"]]

[files]
synth = "build/flow/synth/sge.v"
def = "build/flow/final/sge.def"
gds = "build/flow/final/sge.gds"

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
workload = "test=workload"
