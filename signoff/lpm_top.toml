include = "signoff/lpm_top.limits.toml"
design = "designs/lpm_top.json"

[vars]
variant = "base"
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
gds = "build/flow/lpm_fe/results/asap7/lpm_fe/base/6_final.gds"
lib = { slow = "$views/lpm_fe_slow.lib", typical = "$views/lpm_fe_typical.lib", fast = "$views/lpm_fe_fast.lib" }

[[macro]]
name = "lpm_stage"
lef = "$views/lpm_stage.lef"
gds = "build/flow/lpm_stage/results/asap7/lpm_stage/base/6_final.gds"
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
