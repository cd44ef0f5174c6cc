include = ["signoff/lpm_stage.limits.toml", "signoff/parts/lpm_stage.toml"]
name = "lpm_stage-g125"
design = "designs/g125/lpm_stage.json"

[vars]
variant = "g125"

# MODES
# Speed grade g125, a core clock of 1.25 GHz
[[mode]]
name = "func"
sdc = ["constraints/lpm_stage.sdc"]
vars = { SPEED_GRADE = "g125" }

[[mode]]
name = "shift"
sdc = ["constraints/lpm_stage.sdc"]
vars = { SPEED_GRADE = "g125" }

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
