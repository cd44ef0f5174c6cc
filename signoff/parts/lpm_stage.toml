# lpm_stage: sign-off settings that every speed grade shares, included by
# signoff/lpm_stage.toml and signoff/g125/lpm_stage.toml

[files]
synth = "build/flow/lpm_stage/results/asap7/lpm_stage/$variant/1_2_yosys.v"
odb = "build/flow/lpm_stage/results/asap7/lpm_stage/$variant/6_final.odb"
gds = "build/flow/lpm_stage/results/asap7/lpm_stage/$variant/6_final.gds"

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
