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

[[crossing]]
scheme = "reset"
from = ["rst_n", "lite_rst_n"]
modes = ["shift"]
reason = "the same synchronizers in shift mode, where zce_clock_mux clocks both from clk"

# Inputs that the interface ignores
[[allow]]
what = "unread_input"
names = ["desc_tdata[60]", "desc_tdata[61]", "desc_tdata[62]", "desc_tdata[63]", "desc_tdata[80]", "desc_tdata[81]", "desc_tdata[82]", "desc_tdata[83]", "desc_tdata[84]", "desc_tdata[85]", "desc_tdata[86]", "desc_tdata[87]", "desc_tdata[88]", "desc_tdata[89]", "desc_tdata[90]", "desc_tdata[91]", "desc_tdata[92]", "desc_tdata[93]", "desc_tdata[94]", "desc_tdata[95]", "desc_tdata[96]", "desc_tdata[97]", "desc_tdata[98]", "desc_tdata[99]", "desc_tdata[100]", "desc_tdata[101]", "desc_tdata[102]", "desc_tdata[103]", "desc_tdata[104]", "desc_tdata[105]", "desc_tdata[106]", "desc_tdata[107]", "desc_tdata[108]", "desc_tdata[109]", "desc_tdata[110]", "desc_tdata[111]", "desc_tdata[112]", "desc_tdata[113]", "desc_tdata[114]", "desc_tdata[115]", "desc_tdata[116]", "desc_tdata[117]", "desc_tdata[118]", "desc_tdata[119]", "desc_tdata[120]", "desc_tdata[121]", "desc_tdata[122]", "desc_tdata[123]", "desc_tdata[124]", "desc_tdata[125]", "desc_tdata[126]", "desc_tdata[127]"]
reason = "descriptor bits outside the header and range fields, which the interface says are ignored"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_wstrb"]
reason = "registers are whole 32-bit words: the byte offset and wstrb are ignored, as the interface states"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the port answers only OKAY (0) or SLVERR (2), so the low response bit is always 0"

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
