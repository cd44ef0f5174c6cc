include = "signoff/lpm_stage.limits.toml"
design = "designs/lpm_stage.json"

[vars]
variant = "base"

[files]
synth = "build/flow/lpm_stage/results/asap7/lpm_stage/$variant/1_2_yosys.v"
odb = "build/flow/lpm_stage/results/asap7/lpm_stage/$variant/6_final.odb"
gds = "build/flow/lpm_stage/results/asap7/lpm_stage/$variant/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/lpm_stage.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpm_stage.sdc"]

# PORT BUDGETS
# Every port meets a register in the neighbouring partition or the top, so
# the outside has 55% of the period, in both modes. A ring or return input
# comes from a neighbour's register no earlier than 17.8 ps (2% of the
# functional period) after the mean clock arrival (Timing constraints,
# Partition hops).
[[timing.port]]
name = "ring_in*"
input_pct = [2, 55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ret_in*"
input_pct = [2, 55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
input_pct = [0, 55]
output_pct = [0, 55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macro/fakeram_256x64.sv"]

# The front end's FIFO macro, for the top's bench only.
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macro/fakeregfile_64x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow stitches the chains after placement; the RTL ties the scan output low"

# UNREAD INPUTS
# Bit 13 of the config address is a spare between the command (bits 15 and
# 14) and the stage number (bits 12 and 11).
[[allow]]
what = "unread_input"
names = ["cfg_addr[13]"]
reason = "spare bit of the config address map"
