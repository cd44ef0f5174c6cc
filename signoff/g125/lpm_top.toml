include = ["signoff/lpm_top.limits.toml", "signoff/parts/lpm_top.toml", "signoff/g125/lpm_top_sources.toml"]
name = "lpm_top-g125"
design = "designs/g125/lpm_top.json"

[vars]
variant = "g125"
stage = "g125"
fe = "g125"

# MODES
# Speed grade g125, a core clock of 1.25 GHz
[[mode]]
name = "func"
sdc = ["constraints/lpm_top.sdc"]
vars = { SPEED_GRADE = "g125" }

[[mode]]
name = "shift"
sdc = ["constraints/lpm_top.sdc"]
vars = { SPEED_GRADE = "g125" }

# The partitions as hardened blocks: their abstracts and one Liberty view a
# corner, written by the flow into each partition variant's views folder,
# and their GDS; stage and fe name the partitions' variants. Their sign-off
# runs are the grade's own.
[[macro]]
name = "lpm_fe"
lef = "build/flow/views/lpm_fe/$fe/lpm_fe.lef"
gds = "build/flow/lpm_fe/results/asap7/lpm_fe/$fe/6_final.gds"
report = "build/signoff/lpm_fe-g125/report.json"
lib = { slow = "build/flow/views/lpm_fe/$fe/lpm_fe_slow.lib", typical = "build/flow/views/lpm_fe/$fe/lpm_fe_typical.lib", fast = "build/flow/views/lpm_fe/$fe/lpm_fe_fast.lib" }

[[macro]]
name = "lpm_stage"
lef = "build/flow/views/lpm_stage/$stage/lpm_stage.lef"
gds = "build/flow/lpm_stage/results/asap7/lpm_stage/$stage/6_final.gds"
report = "build/signoff/lpm_stage-g125/report.json"
lib = { slow = "build/flow/views/lpm_stage/$stage/lpm_stage_slow.lib", typical = "build/flow/views/lpm_stage/$stage/lpm_stage_typical.lib", fast = "build/flow/views/lpm_stage/$stage/lpm_stage_fast.lib" }
