include = "signoff/lpm_fe.limits.toml"
design = "designs/lpm_fe.json"

[files]
synth = "build/flow/lpm_fe/results/asap7/lpm_fe/base/1_2_yosys.v"
odb = "build/flow/lpm_fe/results/asap7/lpm_fe/base/6_final.odb"
gds = "build/flow/lpm_fe/results/asap7/lpm_fe/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/lpm_fe.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpm_fe.sdc"]

# PORT BUDGETS
# The key ports keep the coprocessor's west budgets in functional mode.
[[timing.port]]
name = "key*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Every other port, and every port in shift mode, meets a register in a
# stage or the top, so the outside has 55% of the period.
[[timing.port]]
name = "*"
input_pct = [0, 55]
output_pct = [0, 55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macro/fakeregfile_64x64.sv"]

# The stages' bank macro, for the top's bench only.
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macro/fakeram_256x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow stitches the chains after placement; the RTL ties the scan output low"
