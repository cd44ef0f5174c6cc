include = "signoff/lpm_top.limits.toml"
design = "designs/lpm_top.json"

[vars]
variant = "base"
partitions = "base"
views = "build/flow/lpm_top/views"

[files]
synth = "build/flow/lpm_top/results/asap7/lpm_top/$variant/1_2_yosys.v"
odb = "build/flow/lpm_top/results/asap7/lpm_top/$variant/6_final.odb"
gds = "build/flow/lpm_top/results/asap7/lpm_top/$variant/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/lpm_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpm_top.sdc"]

# PORTS THAT THE LIMITS LEAVE OUT
# Scan ports have 55% of their chain's clock period outside, in both modes.
[[timing.port]]
name = "scan_*"
input_pct = [0, 55]
output_pct = [0, 55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# In shift mode every other clocked port has 55% of its clock's period outside.
[[timing.port]]
name = "key*"
modes = ["shift"]
input_pct = [0, 55]
output_pct = [0, 55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "res*"
modes = ["shift"]
output_pct = [0, 55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_pct = [0, 55]
output_pct = [0, 55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Clocks and the asynchronous resets: drivers only.
[[timing.port]]
name = "*clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "hresetn"
driver = "BUFx2_ASAP7_75t_R"

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macro/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macro/fakeregfile_64x64.sv"]

# The partitions as hardened blocks: their abstracts and one Liberty view a
# corner, written by the flow into the views folder.
[[macro]]
name = "lpm_fe"
lef = "$views/lpm_fe.lef"
gds = "build/flow/lpm_fe/results/asap7/lpm_fe/$partitions/6_final.gds"
lib = { slow = "$views/lpm_fe_slow.lib", typical = "$views/lpm_fe_typical.lib", fast = "$views/lpm_fe_fast.lib" }

[[macro]]
name = "lpm_stage"
lef = "$views/lpm_stage.lef"
gds = "build/flow/lpm_stage/results/asap7/lpm_stage/$partitions/6_final.gds"
lib = { slow = "$views/lpm_stage_slow.lib", typical = "$views/lpm_stage_typical.lib", fast = "$views/lpm_stage_fast.lib" }

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
reason = "both resets are asserted asynchronously and released through a two-flop reset synchroniser in their own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_queue.write_gray", "u_queue.read_gray"]
reason = "command queue pointers in Gray code, each into a two-flop synchroniser in the other domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_queue.write_phase", "u_queue.write_ack", "u_queue.read_phase", "u_queue.read_ack"]
reason = "flush request and acknowledge of the queue's reset handshake, levels held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from = ["fence_kept_gray", "fence_forgotten_gray"]
reason = "completed-fence counts in Gray code, into two-flop synchronisers in the AHB slave"

[[crossing]]
scheme = "qualified"
from = ["u_queue.memory"]
reason = "queue words, read on clk only behind the synchronised write pointer"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow stitches the chains after placement; the RTL ties the scan outputs low"

# POWER
# The bump array of the top's floorplan: 23 x 4 bumps of 16 um, 27.0 um by 37.8 um
# apart, VDD and VSS in a checkerboard, each fed at three points on every M9
# strap of its rail under the pad. The points follow the die: pdn_post.tcl
# writes them as power_sources.toml into the top's results at each floorplan
# (these from run t5), and they are copied here again when the outline changes.
[power]
sources.VDD = [
  ["M9", 8.640, 12.372],
  ["M9", 8.640, 18.372],
  ["M9", 8.640, 24.372],
  ["M9", 62.640, 12.372],
  ["M9", 62.640, 18.372],
  ["M9", 62.640, 24.372],
  ["M9", 116.640, 12.372],
  ["M9", 116.640, 18.372],
  ["M9", 116.640, 24.372],
  ["M9", 170.640, 12.372],
  ["M9", 170.640, 18.372],
  ["M9", 170.640, 24.372],
  ["M9", 224.640, 12.372],
  ["M9", 224.640, 18.372],
  ["M9", 224.640, 24.372],
  ["M9", 278.640, 12.372],
  ["M9", 278.640, 18.372],
  ["M9", 278.640, 24.372],
  ["M9", 332.640, 12.372],
  ["M9", 332.640, 18.372],
  ["M9", 332.640, 24.372],
  ["M9", 386.640, 12.372],
  ["M9", 386.640, 18.372],
  ["M9", 386.640, 24.372],
  ["M9", 440.640, 12.372],
  ["M9", 440.640, 18.372],
  ["M9", 440.640, 24.372],
  ["M9", 494.640, 12.372],
  ["M9", 494.640, 18.372],
  ["M9", 494.640, 24.372],
  ["M9", 548.640, 12.372],
  ["M9", 548.640, 18.372],
  ["M9", 548.640, 24.372],
  ["M9", 602.640, 12.372],
  ["M9", 602.640, 18.372],
  ["M9", 602.640, 24.372],
  ["M9", 41.040, 50.172],
  ["M9", 41.040, 56.172],
  ["M9", 41.040, 62.172],
  ["M9", 95.040, 50.172],
  ["M9", 95.040, 56.172],
  ["M9", 95.040, 62.172],
  ["M9", 149.040, 50.172],
  ["M9", 149.040, 56.172],
  ["M9", 149.040, 62.172],
  ["M9", 203.040, 50.172],
  ["M9", 203.040, 56.172],
  ["M9", 203.040, 62.172],
  ["M9", 257.040, 50.172],
  ["M9", 257.040, 56.172],
  ["M9", 257.040, 62.172],
  ["M9", 311.040, 50.172],
  ["M9", 311.040, 56.172],
  ["M9", 311.040, 62.172],
  ["M9", 365.040, 50.172],
  ["M9", 365.040, 56.172],
  ["M9", 365.040, 62.172],
  ["M9", 419.040, 50.172],
  ["M9", 419.040, 56.172],
  ["M9", 419.040, 62.172],
  ["M9", 473.040, 50.172],
  ["M9", 473.040, 56.172],
  ["M9", 473.040, 62.172],
  ["M9", 527.040, 50.172],
  ["M9", 527.040, 56.172],
  ["M9", 527.040, 62.172],
  ["M9", 581.040, 50.172],
  ["M9", 581.040, 56.172],
  ["M9", 581.040, 62.172],
  ["M9", 8.640, 87.972],
  ["M9", 8.640, 93.972],
  ["M9", 8.640, 99.972],
  ["M9", 62.640, 87.972],
  ["M9", 62.640, 93.972],
  ["M9", 62.640, 99.972],
  ["M9", 116.640, 87.972],
  ["M9", 116.640, 93.972],
  ["M9", 116.640, 99.972],
  ["M9", 170.640, 87.972],
  ["M9", 170.640, 93.972],
  ["M9", 170.640, 99.972],
  ["M9", 224.640, 87.972],
  ["M9", 224.640, 93.972],
  ["M9", 224.640, 99.972],
  ["M9", 278.640, 87.972],
  ["M9", 278.640, 93.972],
  ["M9", 278.640, 99.972],
  ["M9", 332.640, 87.972],
  ["M9", 332.640, 93.972],
  ["M9", 332.640, 99.972],
  ["M9", 386.640, 87.972],
  ["M9", 386.640, 93.972],
  ["M9", 386.640, 99.972],
  ["M9", 440.640, 87.972],
  ["M9", 440.640, 93.972],
  ["M9", 440.640, 99.972],
  ["M9", 494.640, 87.972],
  ["M9", 494.640, 93.972],
  ["M9", 494.640, 99.972],
  ["M9", 548.640, 87.972],
  ["M9", 548.640, 93.972],
  ["M9", 548.640, 99.972],
  ["M9", 602.640, 87.972],
  ["M9", 602.640, 93.972],
  ["M9", 602.640, 99.972],
  ["M9", 41.040, 125.772],
  ["M9", 41.040, 131.772],
  ["M9", 41.040, 137.772],
  ["M9", 95.040, 125.772],
  ["M9", 95.040, 131.772],
  ["M9", 95.040, 137.772],
  ["M9", 149.040, 125.772],
  ["M9", 149.040, 131.772],
  ["M9", 149.040, 137.772],
  ["M9", 203.040, 125.772],
  ["M9", 203.040, 131.772],
  ["M9", 203.040, 137.772],
  ["M9", 257.040, 125.772],
  ["M9", 257.040, 131.772],
  ["M9", 257.040, 137.772],
  ["M9", 311.040, 125.772],
  ["M9", 311.040, 131.772],
  ["M9", 311.040, 137.772],
  ["M9", 365.040, 125.772],
  ["M9", 365.040, 131.772],
  ["M9", 365.040, 137.772],
  ["M9", 419.040, 125.772],
  ["M9", 419.040, 131.772],
  ["M9", 419.040, 137.772],
  ["M9", 473.040, 125.772],
  ["M9", 473.040, 131.772],
  ["M9", 473.040, 137.772],
  ["M9", 527.040, 125.772],
  ["M9", 527.040, 131.772],
  ["M9", 527.040, 137.772],
  ["M9", 581.040, 125.772],
  ["M9", 581.040, 131.772],
  ["M9", 581.040, 137.772]
]
sources.VSS = [
  ["M9", 35.640, 12.372],
  ["M9", 35.640, 18.372],
  ["M9", 35.640, 24.372],
  ["M9", 89.640, 12.372],
  ["M9", 89.640, 18.372],
  ["M9", 89.640, 24.372],
  ["M9", 143.640, 12.372],
  ["M9", 143.640, 18.372],
  ["M9", 143.640, 24.372],
  ["M9", 197.640, 12.372],
  ["M9", 197.640, 18.372],
  ["M9", 197.640, 24.372],
  ["M9", 251.640, 12.372],
  ["M9", 251.640, 18.372],
  ["M9", 251.640, 24.372],
  ["M9", 305.640, 12.372],
  ["M9", 305.640, 18.372],
  ["M9", 305.640, 24.372],
  ["M9", 359.640, 12.372],
  ["M9", 359.640, 18.372],
  ["M9", 359.640, 24.372],
  ["M9", 413.640, 12.372],
  ["M9", 413.640, 18.372],
  ["M9", 413.640, 24.372],
  ["M9", 467.640, 12.372],
  ["M9", 467.640, 18.372],
  ["M9", 467.640, 24.372],
  ["M9", 521.640, 12.372],
  ["M9", 521.640, 18.372],
  ["M9", 521.640, 24.372],
  ["M9", 575.640, 12.372],
  ["M9", 575.640, 18.372],
  ["M9", 575.640, 24.372],
  ["M9", 14.040, 50.172],
  ["M9", 14.040, 56.172],
  ["M9", 14.040, 62.172],
  ["M9", 68.040, 50.172],
  ["M9", 68.040, 56.172],
  ["M9", 68.040, 62.172],
  ["M9", 122.040, 50.172],
  ["M9", 122.040, 56.172],
  ["M9", 122.040, 62.172],
  ["M9", 176.040, 50.172],
  ["M9", 176.040, 56.172],
  ["M9", 176.040, 62.172],
  ["M9", 230.040, 50.172],
  ["M9", 230.040, 56.172],
  ["M9", 230.040, 62.172],
  ["M9", 284.040, 50.172],
  ["M9", 284.040, 56.172],
  ["M9", 284.040, 62.172],
  ["M9", 338.040, 50.172],
  ["M9", 338.040, 56.172],
  ["M9", 338.040, 62.172],
  ["M9", 392.040, 50.172],
  ["M9", 392.040, 56.172],
  ["M9", 392.040, 62.172],
  ["M9", 446.040, 50.172],
  ["M9", 446.040, 56.172],
  ["M9", 446.040, 62.172],
  ["M9", 500.040, 50.172],
  ["M9", 500.040, 56.172],
  ["M9", 500.040, 62.172],
  ["M9", 554.040, 50.172],
  ["M9", 554.040, 56.172],
  ["M9", 554.040, 62.172],
  ["M9", 608.040, 50.172],
  ["M9", 608.040, 56.172],
  ["M9", 608.040, 62.172],
  ["M9", 35.640, 87.972],
  ["M9", 35.640, 93.972],
  ["M9", 35.640, 99.972],
  ["M9", 89.640, 87.972],
  ["M9", 89.640, 93.972],
  ["M9", 89.640, 99.972],
  ["M9", 143.640, 87.972],
  ["M9", 143.640, 93.972],
  ["M9", 143.640, 99.972],
  ["M9", 197.640, 87.972],
  ["M9", 197.640, 93.972],
  ["M9", 197.640, 99.972],
  ["M9", 251.640, 87.972],
  ["M9", 251.640, 93.972],
  ["M9", 251.640, 99.972],
  ["M9", 305.640, 87.972],
  ["M9", 305.640, 93.972],
  ["M9", 305.640, 99.972],
  ["M9", 359.640, 87.972],
  ["M9", 359.640, 93.972],
  ["M9", 359.640, 99.972],
  ["M9", 413.640, 87.972],
  ["M9", 413.640, 93.972],
  ["M9", 413.640, 99.972],
  ["M9", 467.640, 87.972],
  ["M9", 467.640, 93.972],
  ["M9", 467.640, 99.972],
  ["M9", 521.640, 87.972],
  ["M9", 521.640, 93.972],
  ["M9", 521.640, 99.972],
  ["M9", 575.640, 87.972],
  ["M9", 575.640, 93.972],
  ["M9", 575.640, 99.972],
  ["M9", 14.040, 125.772],
  ["M9", 14.040, 131.772],
  ["M9", 14.040, 137.772],
  ["M9", 68.040, 125.772],
  ["M9", 68.040, 131.772],
  ["M9", 68.040, 137.772],
  ["M9", 122.040, 125.772],
  ["M9", 122.040, 131.772],
  ["M9", 122.040, 137.772],
  ["M9", 176.040, 125.772],
  ["M9", 176.040, 131.772],
  ["M9", 176.040, 137.772],
  ["M9", 230.040, 125.772],
  ["M9", 230.040, 131.772],
  ["M9", 230.040, 137.772],
  ["M9", 284.040, 125.772],
  ["M9", 284.040, 131.772],
  ["M9", 284.040, 137.772],
  ["M9", 338.040, 125.772],
  ["M9", 338.040, 131.772],
  ["M9", 338.040, 137.772],
  ["M9", 392.040, 125.772],
  ["M9", 392.040, 131.772],
  ["M9", 392.040, 137.772],
  ["M9", 446.040, 125.772],
  ["M9", 446.040, 131.772],
  ["M9", 446.040, 137.772],
  ["M9", 500.040, 125.772],
  ["M9", 500.040, 131.772],
  ["M9", 500.040, 137.772],
  ["M9", 554.040, 125.772],
  ["M9", 554.040, 131.772],
  ["M9", 554.040, 137.772],
  ["M9", 608.040, 125.772],
  ["M9", 608.040, 131.772],
  ["M9", 608.040, 137.772]
]

# CONSTANT AND UNREAD PORTS
# Reads return the ID, version and status words; these read-data bits are
# zero in all three.
[[allow]]
what = "constant_output"
names = [
  "ahb_hrdata[2]", "ahb_hrdata[3]", "ahb_hrdata[4]", "ahb_hrdata[5]", "ahb_hrdata[6]", "ahb_hrdata[7]",
  "ahb_hrdata[8]", "ahb_hrdata[9]", "ahb_hrdata[11]", "ahb_hrdata[12]", "ahb_hrdata[13]", "ahb_hrdata[14]",
  "ahb_hrdata[15]", "ahb_hrdata[17]", "ahb_hrdata[18]", "ahb_hrdata[19]", "ahb_hrdata[21]", "ahb_hrdata[23]",
  "ahb_hrdata[24]", "ahb_hrdata[25]", "ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[31]",
]
reason = "read-data bits that are zero in every readable word"

# An AHB-Lite slave decodes only HTRANS[1]: NONSEQ and SEQ start a transfer,
# IDLE and BUSY do not.
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "HTRANS[0] tells SEQ from NONSEQ and BUSY from IDLE, which a slave without bursts need not"
