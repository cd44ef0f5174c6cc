# lpm_fe: sign-off settings that every speed grade shares, included by
# signoff/lpm_fe.toml and signoff/g125/lpm_fe.toml

[files]
synth = "build/flow/lpm_fe/results/asap7/lpm_fe/$variant/1_2_yosys.v"
odb = "build/flow/lpm_fe/results/asap7/lpm_fe/$variant/6_final.odb"
gds = "build/flow/lpm_fe/results/asap7/lpm_fe/$variant/6_final.gds"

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

# UNREAD INPUTS
# The config bus goes to every partition alike. The front end decodes the
# command (the top two address bits) and the table entry (the low four),
# and stores a root entry of 28 bits; node addresses and the rest of the
# word are for the stages.
[[allow]]
what = "unread_input"
names = [
  "cfg_addr[4]", "cfg_addr[5]", "cfg_addr[6]", "cfg_addr[7]", "cfg_addr[8]", "cfg_addr[9]",
  "cfg_addr[10]", "cfg_addr[11]", "cfg_addr[12]", "cfg_addr[13]", "cfg_wdata[28]", "cfg_wdata[29]",
  "cfg_wdata[30]", "cfg_wdata[31]", "cfg_wdata[32]", "cfg_wdata[33]", "cfg_wdata[34]", "cfg_wdata[35]",
  "cfg_wdata[36]", "cfg_wdata[37]", "cfg_wdata[38]", "cfg_wdata[39]", "cfg_wdata[40]", "cfg_wdata[41]",
  "cfg_wdata[42]", "cfg_wdata[43]", "cfg_wdata[44]", "cfg_wdata[45]", "cfg_wdata[46]", "cfg_wdata[47]",
  "cfg_wdata[48]", "cfg_wdata[49]", "cfg_wdata[50]", "cfg_wdata[51]", "cfg_wdata[52]", "cfg_wdata[53]",
  "cfg_wdata[54]", "cfg_wdata[55]", "cfg_wdata[56]", "cfg_wdata[57]", "cfg_wdata[58]", "cfg_wdata[59]",
  "cfg_wdata[60]", "cfg_wdata[61]", "cfg_wdata[62]", "cfg_wdata[63]",
]
reason = "config bus bits that only the stages use"
