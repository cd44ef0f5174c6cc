# SIGN-OFF OF AN ECO VARIANT OF THE TOP, 1.25 GHZ GRADE
# The top's own configuration, and [frozen]: the final layout against the
# routed database that the ECO round started from (the base that
# flow/release.mk names for the variant; make passes it as -D start=...).
# The except list is the one that the round wrote into the variant's results
# (frozen.toml, by flow/lib/eco.tcl, which applies the change list); make
# copies it to build/eco/lpm_top-g125.frozen.toml before each run.
include = ["signoff/g125/lpm_top.toml", "build/eco/lpm_top-g125.frozen.toml"]
name = "lpm_top-g125"

[vars]
start = "g125"

[frozen]
start = "build/flow/lpm_top/results/asap7/lpm_top/$start/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic", "placement"]
reason = "an ECO round changes sizes and buffers only, and moves no start cell other than those it resizes; the except list names each start cell that it resized, moved or removed"
