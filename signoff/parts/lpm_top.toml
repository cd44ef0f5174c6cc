# lpm_top: sign-off settings that every speed grade shares, included by
# signoff/lpm_top.toml and signoff/g125/lpm_top.toml

[files]
synth = "build/flow/lpm_top/results/asap7/lpm_top/$variant/1_2_yosys.v"
odb = "build/flow/lpm_top/results/asap7/lpm_top/$variant/6_final.odb"
gds = "build/flow/lpm_top/results/asap7/lpm_top/$variant/6_final.gds"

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
from = ["u_queue.write_phase", "u_queue.write_ack", "u_queue.read_phase", "u_queue.read_ack", "u_queue.read_stopped"]
reason = "flush request and acknowledge of the queue's reset handshake, levels held until the other side answers; the core side's stopped level, held from its reset until its handshake is back in IDLE"

[[crossing]]
scheme = "synchroniser"
from = ["fence_kept_gray", "fence_forgotten_gray"]
reason = "completed-fence counts in Gray code, into two-flop synchronisers in the AHB slave"

[[crossing]]
scheme = "qualified"
from = ["u_queue.memory"]
reason = "queue words, read on clk only behind the synchronised write pointer"

# A SECOND BENCH
# The AHB master's reset one hclk period before the port's, so that the
# slave takes a first transfer while its reset synchroniser has yet to
# release, and a reset that falls in that held data phase
# (tb/extra/lpm_top_reset_tb.sv); it counts for mutants and coverage.
[[extra_bench]]
top = "lpm_top_reset_tb"
files = ["tb/lpm_ahb_master.sv", "tb/extra/lpm_top_reset_tb.sv"]
plusargs = ["+test=late_release", "+test=reset_in_wait"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow stitches the chains after placement; the RTL ties the scan outputs low"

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
