# Zapateado-ZCE sign-off configuration
include = "signoff/zce.limits.toml"
design = "design.json"
patience = 4

# The two clocks share one source in the SoC clock generator
related_clocks = [["core_clk", "lite_clk"]]

# The build folder that make fills; -D build=DIR judges another run's folder
[vars]
build = "build/zce"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/zce_func.sdc", "constraints/zce_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zce_shift.sdc", "constraints/zce_scan.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by placement after synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_n", "lite_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, released through their own two-stage synchronizers"

[power]
mode = "func"

# Scan ports in functional mode
# constraints/zce_scan.sdc budgets them at 30% of the period on clk in every
# mode. In func mode they reach only scan inputs, which scan_en holds off.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.28]
output_ns = [0.0, 0.28]

# Functional ports during scan
# The tester drives and strobes them at the 10 ns shift period, so they take
# a third of it each way, as constraints/zce_shift.sdc sets.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
