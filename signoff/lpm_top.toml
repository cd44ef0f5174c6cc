include = ["signoff/lpm_top.limits.toml", "signoff/parts/lpm_top.toml"]
design = "designs/lpm_top.json"

[vars]
variant = "base"
stage = "base"
fe = "base"

# MODES
# Speed grade g1125, the specification's core clock of 1.125 GHz
[[mode]]
name = "func"
sdc = ["constraints/lpm_top.sdc"]
vars = { SPEED_GRADE = "g1125" }

[[mode]]
name = "shift"
sdc = ["constraints/lpm_top.sdc"]
vars = { SPEED_GRADE = "g1125" }

# The partitions as hardened blocks: their abstracts and one Liberty view a
# corner, written by the flow into each partition variant's views folder,
# and their GDS; stage and fe name the partitions' variants.
[[macro]]
name = "lpm_fe"
lef = "build/flow/views/lpm_fe/$fe/lpm_fe.lef"
gds = "build/flow/lpm_fe/results/asap7/lpm_fe/$fe/6_final.gds"
lib = { slow = "build/flow/views/lpm_fe/$fe/lpm_fe_slow.lib", typical = "build/flow/views/lpm_fe/$fe/lpm_fe_typical.lib", fast = "build/flow/views/lpm_fe/$fe/lpm_fe_fast.lib" }

[[macro]]
name = "lpm_stage"
lef = "build/flow/views/lpm_stage/$stage/lpm_stage.lef"
gds = "build/flow/lpm_stage/results/asap7/lpm_stage/$stage/6_final.gds"
lib = { slow = "build/flow/views/lpm_stage/$stage/lpm_stage_slow.lib", typical = "build/flow/views/lpm_stage/$stage/lpm_stage_typical.lib", fast = "build/flow/views/lpm_stage/$stage/lpm_stage_fast.lib" }

# POWER
# The bump array of the top's floorplan: 23 x 4 bumps of 16 um, 27.0 um by 37.8 um
# apart, VDD and VSS in a checkerboard, each fed at three points on every M9
# strap of its rail under the pad. The points follow the die and the grid:
# pdn_post.tcl writes them as power_sources.toml into the top's results at
# each floorplan, and they are copied here again when either changes (these
# from the floorplan of the grid of commit f53f180, top variant pdntest).
[power]
sources.VDD = [
  ["M9", 15.390, 12.372],
  ["M9", 15.390, 18.372],
  ["M9", 15.390, 24.372],
  ["M9", 9.990, 12.372],
  ["M9", 9.990, 18.372],
  ["M9", 9.990, 24.372],
  ["M9", 4.590, 12.372],
  ["M9", 4.590, 18.372],
  ["M9", 4.590, 24.372],
  ["M9", 69.390, 12.372],
  ["M9", 69.390, 18.372],
  ["M9", 69.390, 24.372],
  ["M9", 63.990, 12.372],
  ["M9", 63.990, 18.372],
  ["M9", 63.990, 24.372],
  ["M9", 58.590, 12.372],
  ["M9", 58.590, 18.372],
  ["M9", 58.590, 24.372],
  ["M9", 123.390, 12.372],
  ["M9", 123.390, 18.372],
  ["M9", 123.390, 24.372],
  ["M9", 117.990, 12.372],
  ["M9", 117.990, 18.372],
  ["M9", 117.990, 24.372],
  ["M9", 112.590, 12.372],
  ["M9", 112.590, 18.372],
  ["M9", 112.590, 24.372],
  ["M9", 177.390, 12.372],
  ["M9", 177.390, 18.372],
  ["M9", 177.390, 24.372],
  ["M9", 171.990, 12.372],
  ["M9", 171.990, 18.372],
  ["M9", 171.990, 24.372],
  ["M9", 166.590, 12.372],
  ["M9", 166.590, 18.372],
  ["M9", 166.590, 24.372],
  ["M9", 231.390, 12.372],
  ["M9", 231.390, 18.372],
  ["M9", 231.390, 24.372],
  ["M9", 225.990, 12.372],
  ["M9", 225.990, 18.372],
  ["M9", 225.990, 24.372],
  ["M9", 220.590, 12.372],
  ["M9", 220.590, 18.372],
  ["M9", 220.590, 24.372],
  ["M9", 285.390, 12.372],
  ["M9", 285.390, 18.372],
  ["M9", 285.390, 24.372],
  ["M9", 279.990, 12.372],
  ["M9", 279.990, 18.372],
  ["M9", 279.990, 24.372],
  ["M9", 274.590, 12.372],
  ["M9", 274.590, 18.372],
  ["M9", 274.590, 24.372],
  ["M9", 339.390, 12.372],
  ["M9", 339.390, 18.372],
  ["M9", 339.390, 24.372],
  ["M9", 333.990, 12.372],
  ["M9", 333.990, 18.372],
  ["M9", 333.990, 24.372],
  ["M9", 328.590, 12.372],
  ["M9", 328.590, 18.372],
  ["M9", 328.590, 24.372],
  ["M9", 393.390, 12.372],
  ["M9", 393.390, 18.372],
  ["M9", 393.390, 24.372],
  ["M9", 387.990, 12.372],
  ["M9", 387.990, 18.372],
  ["M9", 387.990, 24.372],
  ["M9", 382.590, 12.372],
  ["M9", 382.590, 18.372],
  ["M9", 382.590, 24.372],
  ["M9", 447.390, 12.372],
  ["M9", 447.390, 18.372],
  ["M9", 447.390, 24.372],
  ["M9", 441.990, 12.372],
  ["M9", 441.990, 18.372],
  ["M9", 441.990, 24.372],
  ["M9", 436.590, 12.372],
  ["M9", 436.590, 18.372],
  ["M9", 436.590, 24.372],
  ["M9", 501.390, 12.372],
  ["M9", 501.390, 18.372],
  ["M9", 501.390, 24.372],
  ["M9", 495.990, 12.372],
  ["M9", 495.990, 18.372],
  ["M9", 495.990, 24.372],
  ["M9", 490.590, 12.372],
  ["M9", 490.590, 18.372],
  ["M9", 490.590, 24.372],
  ["M9", 555.390, 12.372],
  ["M9", 555.390, 18.372],
  ["M9", 555.390, 24.372],
  ["M9", 549.990, 12.372],
  ["M9", 549.990, 18.372],
  ["M9", 549.990, 24.372],
  ["M9", 544.590, 12.372],
  ["M9", 544.590, 18.372],
  ["M9", 544.590, 24.372],
  ["M9", 609.390, 12.372],
  ["M9", 609.390, 18.372],
  ["M9", 609.390, 24.372],
  ["M9", 603.990, 12.372],
  ["M9", 603.990, 18.372],
  ["M9", 603.990, 24.372],
  ["M9", 598.590, 12.372],
  ["M9", 598.590, 18.372],
  ["M9", 598.590, 24.372],
  ["M9", 42.390, 50.172],
  ["M9", 42.390, 56.172],
  ["M9", 42.390, 62.172],
  ["M9", 36.990, 50.172],
  ["M9", 36.990, 56.172],
  ["M9", 36.990, 62.172],
  ["M9", 31.590, 50.172],
  ["M9", 31.590, 56.172],
  ["M9", 31.590, 62.172],
  ["M9", 96.390, 50.172],
  ["M9", 96.390, 56.172],
  ["M9", 96.390, 62.172],
  ["M9", 90.990, 50.172],
  ["M9", 90.990, 56.172],
  ["M9", 90.990, 62.172],
  ["M9", 85.590, 50.172],
  ["M9", 85.590, 56.172],
  ["M9", 85.590, 62.172],
  ["M9", 150.390, 50.172],
  ["M9", 150.390, 56.172],
  ["M9", 150.390, 62.172],
  ["M9", 144.990, 50.172],
  ["M9", 144.990, 56.172],
  ["M9", 144.990, 62.172],
  ["M9", 139.590, 50.172],
  ["M9", 139.590, 56.172],
  ["M9", 139.590, 62.172],
  ["M9", 204.390, 50.172],
  ["M9", 204.390, 56.172],
  ["M9", 204.390, 62.172],
  ["M9", 198.990, 50.172],
  ["M9", 198.990, 56.172],
  ["M9", 198.990, 62.172],
  ["M9", 193.590, 50.172],
  ["M9", 193.590, 56.172],
  ["M9", 193.590, 62.172],
  ["M9", 258.390, 50.172],
  ["M9", 258.390, 56.172],
  ["M9", 258.390, 62.172],
  ["M9", 252.990, 50.172],
  ["M9", 252.990, 56.172],
  ["M9", 252.990, 62.172],
  ["M9", 247.590, 50.172],
  ["M9", 247.590, 56.172],
  ["M9", 247.590, 62.172],
  ["M9", 312.390, 50.172],
  ["M9", 312.390, 56.172],
  ["M9", 312.390, 62.172],
  ["M9", 306.990, 50.172],
  ["M9", 306.990, 56.172],
  ["M9", 306.990, 62.172],
  ["M9", 301.590, 50.172],
  ["M9", 301.590, 56.172],
  ["M9", 301.590, 62.172],
  ["M9", 366.390, 50.172],
  ["M9", 366.390, 56.172],
  ["M9", 366.390, 62.172],
  ["M9", 360.990, 50.172],
  ["M9", 360.990, 56.172],
  ["M9", 360.990, 62.172],
  ["M9", 355.590, 50.172],
  ["M9", 355.590, 56.172],
  ["M9", 355.590, 62.172],
  ["M9", 420.390, 50.172],
  ["M9", 420.390, 56.172],
  ["M9", 420.390, 62.172],
  ["M9", 414.990, 50.172],
  ["M9", 414.990, 56.172],
  ["M9", 414.990, 62.172],
  ["M9", 409.590, 50.172],
  ["M9", 409.590, 56.172],
  ["M9", 409.590, 62.172],
  ["M9", 474.390, 50.172],
  ["M9", 474.390, 56.172],
  ["M9", 474.390, 62.172],
  ["M9", 468.990, 50.172],
  ["M9", 468.990, 56.172],
  ["M9", 468.990, 62.172],
  ["M9", 463.590, 50.172],
  ["M9", 463.590, 56.172],
  ["M9", 463.590, 62.172],
  ["M9", 528.390, 50.172],
  ["M9", 528.390, 56.172],
  ["M9", 528.390, 62.172],
  ["M9", 522.990, 50.172],
  ["M9", 522.990, 56.172],
  ["M9", 522.990, 62.172],
  ["M9", 517.590, 50.172],
  ["M9", 517.590, 56.172],
  ["M9", 517.590, 62.172],
  ["M9", 582.390, 50.172],
  ["M9", 582.390, 56.172],
  ["M9", 582.390, 62.172],
  ["M9", 576.990, 50.172],
  ["M9", 576.990, 56.172],
  ["M9", 576.990, 62.172],
  ["M9", 571.590, 50.172],
  ["M9", 571.590, 56.172],
  ["M9", 571.590, 62.172],
  ["M9", 15.390, 87.972],
  ["M9", 15.390, 93.972],
  ["M9", 15.390, 99.972],
  ["M9", 9.990, 87.972],
  ["M9", 9.990, 93.972],
  ["M9", 9.990, 99.972],
  ["M9", 4.590, 87.972],
  ["M9", 4.590, 93.972],
  ["M9", 4.590, 99.972],
  ["M9", 69.390, 87.972],
  ["M9", 69.390, 93.972],
  ["M9", 69.390, 99.972],
  ["M9", 63.990, 87.972],
  ["M9", 63.990, 93.972],
  ["M9", 63.990, 99.972],
  ["M9", 58.590, 87.972],
  ["M9", 58.590, 93.972],
  ["M9", 58.590, 99.972],
  ["M9", 123.390, 87.972],
  ["M9", 123.390, 93.972],
  ["M9", 123.390, 99.972],
  ["M9", 117.990, 87.972],
  ["M9", 117.990, 93.972],
  ["M9", 117.990, 99.972],
  ["M9", 112.590, 87.972],
  ["M9", 112.590, 93.972],
  ["M9", 112.590, 99.972],
  ["M9", 177.390, 87.972],
  ["M9", 177.390, 93.972],
  ["M9", 177.390, 99.972],
  ["M9", 171.990, 87.972],
  ["M9", 171.990, 93.972],
  ["M9", 171.990, 99.972],
  ["M9", 166.590, 87.972],
  ["M9", 166.590, 93.972],
  ["M9", 166.590, 99.972],
  ["M9", 231.390, 87.972],
  ["M9", 231.390, 93.972],
  ["M9", 231.390, 99.972],
  ["M9", 225.990, 87.972],
  ["M9", 225.990, 93.972],
  ["M9", 225.990, 99.972],
  ["M9", 220.590, 87.972],
  ["M9", 220.590, 93.972],
  ["M9", 220.590, 99.972],
  ["M9", 285.390, 87.972],
  ["M9", 285.390, 93.972],
  ["M9", 285.390, 99.972],
  ["M9", 279.990, 87.972],
  ["M9", 279.990, 93.972],
  ["M9", 279.990, 99.972],
  ["M9", 274.590, 87.972],
  ["M9", 274.590, 93.972],
  ["M9", 274.590, 99.972],
  ["M9", 339.390, 87.972],
  ["M9", 339.390, 93.972],
  ["M9", 339.390, 99.972],
  ["M9", 333.990, 87.972],
  ["M9", 333.990, 93.972],
  ["M9", 333.990, 99.972],
  ["M9", 328.590, 87.972],
  ["M9", 328.590, 93.972],
  ["M9", 328.590, 99.972],
  ["M9", 393.390, 87.972],
  ["M9", 393.390, 93.972],
  ["M9", 393.390, 99.972],
  ["M9", 387.990, 87.972],
  ["M9", 387.990, 93.972],
  ["M9", 387.990, 99.972],
  ["M9", 382.590, 87.972],
  ["M9", 382.590, 93.972],
  ["M9", 382.590, 99.972],
  ["M9", 447.390, 87.972],
  ["M9", 447.390, 93.972],
  ["M9", 447.390, 99.972],
  ["M9", 441.990, 87.972],
  ["M9", 441.990, 93.972],
  ["M9", 441.990, 99.972],
  ["M9", 436.590, 87.972],
  ["M9", 436.590, 93.972],
  ["M9", 436.590, 99.972],
  ["M9", 501.390, 87.972],
  ["M9", 501.390, 93.972],
  ["M9", 501.390, 99.972],
  ["M9", 495.990, 87.972],
  ["M9", 495.990, 93.972],
  ["M9", 495.990, 99.972],
  ["M9", 490.590, 87.972],
  ["M9", 490.590, 93.972],
  ["M9", 490.590, 99.972],
  ["M9", 555.390, 87.972],
  ["M9", 555.390, 93.972],
  ["M9", 555.390, 99.972],
  ["M9", 549.990, 87.972],
  ["M9", 549.990, 93.972],
  ["M9", 549.990, 99.972],
  ["M9", 544.590, 87.972],
  ["M9", 544.590, 93.972],
  ["M9", 544.590, 99.972],
  ["M9", 609.390, 87.972],
  ["M9", 609.390, 93.972],
  ["M9", 609.390, 99.972],
  ["M9", 603.990, 87.972],
  ["M9", 603.990, 93.972],
  ["M9", 603.990, 99.972],
  ["M9", 598.590, 87.972],
  ["M9", 598.590, 93.972],
  ["M9", 598.590, 99.972],
  ["M9", 42.390, 125.772],
  ["M9", 42.390, 131.772],
  ["M9", 42.390, 137.772],
  ["M9", 36.990, 125.772],
  ["M9", 36.990, 131.772],
  ["M9", 36.990, 137.772],
  ["M9", 31.590, 125.772],
  ["M9", 31.590, 131.772],
  ["M9", 31.590, 137.772],
  ["M9", 96.390, 125.772],
  ["M9", 96.390, 131.772],
  ["M9", 96.390, 137.772],
  ["M9", 90.990, 125.772],
  ["M9", 90.990, 131.772],
  ["M9", 90.990, 137.772],
  ["M9", 85.590, 125.772],
  ["M9", 85.590, 131.772],
  ["M9", 85.590, 137.772],
  ["M9", 150.390, 125.772],
  ["M9", 150.390, 131.772],
  ["M9", 150.390, 137.772],
  ["M9", 144.990, 125.772],
  ["M9", 144.990, 131.772],
  ["M9", 144.990, 137.772],
  ["M9", 139.590, 125.772],
  ["M9", 139.590, 131.772],
  ["M9", 139.590, 137.772],
  ["M9", 204.390, 125.772],
  ["M9", 204.390, 131.772],
  ["M9", 204.390, 137.772],
  ["M9", 198.990, 125.772],
  ["M9", 198.990, 131.772],
  ["M9", 198.990, 137.772],
  ["M9", 193.590, 125.772],
  ["M9", 193.590, 131.772],
  ["M9", 193.590, 137.772],
  ["M9", 258.390, 125.772],
  ["M9", 258.390, 131.772],
  ["M9", 258.390, 137.772],
  ["M9", 252.990, 125.772],
  ["M9", 252.990, 131.772],
  ["M9", 252.990, 137.772],
  ["M9", 247.590, 125.772],
  ["M9", 247.590, 131.772],
  ["M9", 247.590, 137.772],
  ["M9", 312.390, 125.772],
  ["M9", 312.390, 131.772],
  ["M9", 312.390, 137.772],
  ["M9", 306.990, 125.772],
  ["M9", 306.990, 131.772],
  ["M9", 306.990, 137.772],
  ["M9", 301.590, 125.772],
  ["M9", 301.590, 131.772],
  ["M9", 301.590, 137.772],
  ["M9", 366.390, 125.772],
  ["M9", 366.390, 131.772],
  ["M9", 366.390, 137.772],
  ["M9", 360.990, 125.772],
  ["M9", 360.990, 131.772],
  ["M9", 360.990, 137.772],
  ["M9", 355.590, 125.772],
  ["M9", 355.590, 131.772],
  ["M9", 355.590, 137.772],
  ["M9", 420.390, 125.772],
  ["M9", 420.390, 131.772],
  ["M9", 420.390, 137.772],
  ["M9", 414.990, 125.772],
  ["M9", 414.990, 131.772],
  ["M9", 414.990, 137.772],
  ["M9", 409.590, 125.772],
  ["M9", 409.590, 131.772],
  ["M9", 409.590, 137.772],
  ["M9", 474.390, 125.772],
  ["M9", 474.390, 131.772],
  ["M9", 474.390, 137.772],
  ["M9", 468.990, 125.772],
  ["M9", 468.990, 131.772],
  ["M9", 468.990, 137.772],
  ["M9", 463.590, 125.772],
  ["M9", 463.590, 131.772],
  ["M9", 463.590, 137.772],
  ["M9", 528.390, 125.772],
  ["M9", 528.390, 131.772],
  ["M9", 528.390, 137.772],
  ["M9", 522.990, 125.772],
  ["M9", 522.990, 131.772],
  ["M9", 522.990, 137.772],
  ["M9", 517.590, 125.772],
  ["M9", 517.590, 131.772],
  ["M9", 517.590, 137.772],
  ["M9", 582.390, 125.772],
  ["M9", 582.390, 131.772],
  ["M9", 582.390, 137.772],
  ["M9", 576.990, 125.772],
  ["M9", 576.990, 131.772],
  ["M9", 576.990, 137.772],
  ["M9", 571.590, 125.772],
  ["M9", 571.590, 131.772],
  ["M9", 571.590, 137.772]
]
sources.VSS = [
  ["M9", 39.690, 12.372],
  ["M9", 39.690, 18.372],
  ["M9", 39.690, 24.372],
  ["M9", 34.290, 12.372],
  ["M9", 34.290, 18.372],
  ["M9", 34.290, 24.372],
  ["M9", 93.690, 12.372],
  ["M9", 93.690, 18.372],
  ["M9", 93.690, 24.372],
  ["M9", 88.290, 12.372],
  ["M9", 88.290, 18.372],
  ["M9", 88.290, 24.372],
  ["M9", 147.690, 12.372],
  ["M9", 147.690, 18.372],
  ["M9", 147.690, 24.372],
  ["M9", 142.290, 12.372],
  ["M9", 142.290, 18.372],
  ["M9", 142.290, 24.372],
  ["M9", 201.690, 12.372],
  ["M9", 201.690, 18.372],
  ["M9", 201.690, 24.372],
  ["M9", 196.290, 12.372],
  ["M9", 196.290, 18.372],
  ["M9", 196.290, 24.372],
  ["M9", 255.690, 12.372],
  ["M9", 255.690, 18.372],
  ["M9", 255.690, 24.372],
  ["M9", 250.290, 12.372],
  ["M9", 250.290, 18.372],
  ["M9", 250.290, 24.372],
  ["M9", 309.690, 12.372],
  ["M9", 309.690, 18.372],
  ["M9", 309.690, 24.372],
  ["M9", 304.290, 12.372],
  ["M9", 304.290, 18.372],
  ["M9", 304.290, 24.372],
  ["M9", 363.690, 12.372],
  ["M9", 363.690, 18.372],
  ["M9", 363.690, 24.372],
  ["M9", 358.290, 12.372],
  ["M9", 358.290, 18.372],
  ["M9", 358.290, 24.372],
  ["M9", 417.690, 12.372],
  ["M9", 417.690, 18.372],
  ["M9", 417.690, 24.372],
  ["M9", 412.290, 12.372],
  ["M9", 412.290, 18.372],
  ["M9", 412.290, 24.372],
  ["M9", 471.690, 12.372],
  ["M9", 471.690, 18.372],
  ["M9", 471.690, 24.372],
  ["M9", 466.290, 12.372],
  ["M9", 466.290, 18.372],
  ["M9", 466.290, 24.372],
  ["M9", 525.690, 12.372],
  ["M9", 525.690, 18.372],
  ["M9", 525.690, 24.372],
  ["M9", 520.290, 12.372],
  ["M9", 520.290, 18.372],
  ["M9", 520.290, 24.372],
  ["M9", 579.690, 12.372],
  ["M9", 579.690, 18.372],
  ["M9", 579.690, 24.372],
  ["M9", 574.290, 12.372],
  ["M9", 574.290, 18.372],
  ["M9", 574.290, 24.372],
  ["M9", 12.690, 50.172],
  ["M9", 12.690, 56.172],
  ["M9", 12.690, 62.172],
  ["M9", 7.290, 50.172],
  ["M9", 7.290, 56.172],
  ["M9", 7.290, 62.172],
  ["M9", 66.690, 50.172],
  ["M9", 66.690, 56.172],
  ["M9", 66.690, 62.172],
  ["M9", 61.290, 50.172],
  ["M9", 61.290, 56.172],
  ["M9", 61.290, 62.172],
  ["M9", 120.690, 50.172],
  ["M9", 120.690, 56.172],
  ["M9", 120.690, 62.172],
  ["M9", 115.290, 50.172],
  ["M9", 115.290, 56.172],
  ["M9", 115.290, 62.172],
  ["M9", 174.690, 50.172],
  ["M9", 174.690, 56.172],
  ["M9", 174.690, 62.172],
  ["M9", 169.290, 50.172],
  ["M9", 169.290, 56.172],
  ["M9", 169.290, 62.172],
  ["M9", 228.690, 50.172],
  ["M9", 228.690, 56.172],
  ["M9", 228.690, 62.172],
  ["M9", 223.290, 50.172],
  ["M9", 223.290, 56.172],
  ["M9", 223.290, 62.172],
  ["M9", 282.690, 50.172],
  ["M9", 282.690, 56.172],
  ["M9", 282.690, 62.172],
  ["M9", 277.290, 50.172],
  ["M9", 277.290, 56.172],
  ["M9", 277.290, 62.172],
  ["M9", 336.690, 50.172],
  ["M9", 336.690, 56.172],
  ["M9", 336.690, 62.172],
  ["M9", 331.290, 50.172],
  ["M9", 331.290, 56.172],
  ["M9", 331.290, 62.172],
  ["M9", 390.690, 50.172],
  ["M9", 390.690, 56.172],
  ["M9", 390.690, 62.172],
  ["M9", 385.290, 50.172],
  ["M9", 385.290, 56.172],
  ["M9", 385.290, 62.172],
  ["M9", 444.690, 50.172],
  ["M9", 444.690, 56.172],
  ["M9", 444.690, 62.172],
  ["M9", 439.290, 50.172],
  ["M9", 439.290, 56.172],
  ["M9", 439.290, 62.172],
  ["M9", 498.690, 50.172],
  ["M9", 498.690, 56.172],
  ["M9", 498.690, 62.172],
  ["M9", 493.290, 50.172],
  ["M9", 493.290, 56.172],
  ["M9", 493.290, 62.172],
  ["M9", 552.690, 50.172],
  ["M9", 552.690, 56.172],
  ["M9", 552.690, 62.172],
  ["M9", 547.290, 50.172],
  ["M9", 547.290, 56.172],
  ["M9", 547.290, 62.172],
  ["M9", 606.690, 50.172],
  ["M9", 606.690, 56.172],
  ["M9", 606.690, 62.172],
  ["M9", 601.290, 50.172],
  ["M9", 601.290, 56.172],
  ["M9", 601.290, 62.172],
  ["M9", 39.690, 87.972],
  ["M9", 39.690, 93.972],
  ["M9", 39.690, 99.972],
  ["M9", 34.290, 87.972],
  ["M9", 34.290, 93.972],
  ["M9", 34.290, 99.972],
  ["M9", 93.690, 87.972],
  ["M9", 93.690, 93.972],
  ["M9", 93.690, 99.972],
  ["M9", 88.290, 87.972],
  ["M9", 88.290, 93.972],
  ["M9", 88.290, 99.972],
  ["M9", 147.690, 87.972],
  ["M9", 147.690, 93.972],
  ["M9", 147.690, 99.972],
  ["M9", 142.290, 87.972],
  ["M9", 142.290, 93.972],
  ["M9", 142.290, 99.972],
  ["M9", 201.690, 87.972],
  ["M9", 201.690, 93.972],
  ["M9", 201.690, 99.972],
  ["M9", 196.290, 87.972],
  ["M9", 196.290, 93.972],
  ["M9", 196.290, 99.972],
  ["M9", 255.690, 87.972],
  ["M9", 255.690, 93.972],
  ["M9", 255.690, 99.972],
  ["M9", 250.290, 87.972],
  ["M9", 250.290, 93.972],
  ["M9", 250.290, 99.972],
  ["M9", 309.690, 87.972],
  ["M9", 309.690, 93.972],
  ["M9", 309.690, 99.972],
  ["M9", 304.290, 87.972],
  ["M9", 304.290, 93.972],
  ["M9", 304.290, 99.972],
  ["M9", 363.690, 87.972],
  ["M9", 363.690, 93.972],
  ["M9", 363.690, 99.972],
  ["M9", 358.290, 87.972],
  ["M9", 358.290, 93.972],
  ["M9", 358.290, 99.972],
  ["M9", 417.690, 87.972],
  ["M9", 417.690, 93.972],
  ["M9", 417.690, 99.972],
  ["M9", 412.290, 87.972],
  ["M9", 412.290, 93.972],
  ["M9", 412.290, 99.972],
  ["M9", 471.690, 87.972],
  ["M9", 471.690, 93.972],
  ["M9", 471.690, 99.972],
  ["M9", 466.290, 87.972],
  ["M9", 466.290, 93.972],
  ["M9", 466.290, 99.972],
  ["M9", 525.690, 87.972],
  ["M9", 525.690, 93.972],
  ["M9", 525.690, 99.972],
  ["M9", 520.290, 87.972],
  ["M9", 520.290, 93.972],
  ["M9", 520.290, 99.972],
  ["M9", 579.690, 87.972],
  ["M9", 579.690, 93.972],
  ["M9", 579.690, 99.972],
  ["M9", 574.290, 87.972],
  ["M9", 574.290, 93.972],
  ["M9", 574.290, 99.972],
  ["M9", 12.690, 125.772],
  ["M9", 12.690, 131.772],
  ["M9", 12.690, 137.772],
  ["M9", 7.290, 125.772],
  ["M9", 7.290, 131.772],
  ["M9", 7.290, 137.772],
  ["M9", 66.690, 125.772],
  ["M9", 66.690, 131.772],
  ["M9", 66.690, 137.772],
  ["M9", 61.290, 125.772],
  ["M9", 61.290, 131.772],
  ["M9", 61.290, 137.772],
  ["M9", 120.690, 125.772],
  ["M9", 120.690, 131.772],
  ["M9", 120.690, 137.772],
  ["M9", 115.290, 125.772],
  ["M9", 115.290, 131.772],
  ["M9", 115.290, 137.772],
  ["M9", 174.690, 125.772],
  ["M9", 174.690, 131.772],
  ["M9", 174.690, 137.772],
  ["M9", 169.290, 125.772],
  ["M9", 169.290, 131.772],
  ["M9", 169.290, 137.772],
  ["M9", 228.690, 125.772],
  ["M9", 228.690, 131.772],
  ["M9", 228.690, 137.772],
  ["M9", 223.290, 125.772],
  ["M9", 223.290, 131.772],
  ["M9", 223.290, 137.772],
  ["M9", 282.690, 125.772],
  ["M9", 282.690, 131.772],
  ["M9", 282.690, 137.772],
  ["M9", 277.290, 125.772],
  ["M9", 277.290, 131.772],
  ["M9", 277.290, 137.772],
  ["M9", 336.690, 125.772],
  ["M9", 336.690, 131.772],
  ["M9", 336.690, 137.772],
  ["M9", 331.290, 125.772],
  ["M9", 331.290, 131.772],
  ["M9", 331.290, 137.772],
  ["M9", 390.690, 125.772],
  ["M9", 390.690, 131.772],
  ["M9", 390.690, 137.772],
  ["M9", 385.290, 125.772],
  ["M9", 385.290, 131.772],
  ["M9", 385.290, 137.772],
  ["M9", 444.690, 125.772],
  ["M9", 444.690, 131.772],
  ["M9", 444.690, 137.772],
  ["M9", 439.290, 125.772],
  ["M9", 439.290, 131.772],
  ["M9", 439.290, 137.772],
  ["M9", 498.690, 125.772],
  ["M9", 498.690, 131.772],
  ["M9", 498.690, 137.772],
  ["M9", 493.290, 125.772],
  ["M9", 493.290, 131.772],
  ["M9", 493.290, 137.772],
  ["M9", 552.690, 125.772],
  ["M9", 552.690, 131.772],
  ["M9", 552.690, 137.772],
  ["M9", 547.290, 125.772],
  ["M9", 547.290, 131.772],
  ["M9", 547.290, 137.772],
  ["M9", 606.690, 125.772],
  ["M9", 606.690, 131.772],
  ["M9", 606.690, 137.772],
  ["M9", 601.290, 125.772],
  ["M9", 601.290, 131.772],
  ["M9", 601.290, 137.772]
]
