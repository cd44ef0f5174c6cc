include = ["signoff/lpm_fe.limits.toml", "signoff/parts/lpm_fe.toml"]
design = "designs/lpm_fe.json"

[vars]
variant = "base"

# MODES
# Speed grade g1125, the specification's core clock of 1.125 GHz
[[mode]]
name = "func"
sdc = ["constraints/lpm_fe.sdc"]
vars = { SPEED_GRADE = "g1125" }

[[mode]]
name = "shift"
sdc = ["constraints/lpm_fe.sdc"]
vars = { SPEED_GRADE = "g1125" }

# PORT BUDGETS
# The key ports keep the coprocessor's west budgets in functional mode.
[[timing.port]]
name = "key*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# The return bus comes from stage 0's register no earlier than 17.8 ps (2%
# of the functional period) after the mean clock arrival (Timing constraints,
# Partition hops).
[[timing.port]]
name = "ret_in*"
input_pct = [2, 55]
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
