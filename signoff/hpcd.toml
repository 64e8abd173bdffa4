include = ["signoff/hpcd.limits.toml", "signoff/hpcd.bumps.toml"]
design = "design.json"
# the top's layout holds four partitions, and its checks take longer
patience = 2

[files]
synth = "build/hpcd/1_synth.v"
odb = "build/hpcd/6_final.odb"
gds = "build/hpcd/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hpcd.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hpcd.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "hpcd_part"
lef = "build/hpcd_part/views/hpcd_part.lef"
gds = "build/hpcd_part/6_final.gds"
lib = { slow = "build/hpcd_part/views/hpcd_part_slow.lib", fast = "build/hpcd_part/views/hpcd_part_fast.lib", typical = "build/hpcd_part/views/hpcd_part_typical.lib" }

# chain 0 passes from the clk flops to the ring_clk flops through a lockup
# latch on clk
[[allow]]
what = "latch"
names = ["scan_lockup_0_0"]
reason = "lockup latch where scan chain 0 passes from the clk flops to the ring_clk flops, latch on clk"

# clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_config.acknowledge", "u_config.need", "u_config.request", "u_counters.acknowledge", "u_counters.request"]
reason = "request, acknowledge and need of the configuration and counter snapshot handshakes, each into a two-stage sync_bit"

# the second stage of each reset synchronizer is named after the net that it
# drives once the netlist is flat
[[crossing]]
scheme = "synchroniser"
from = ["ring_reset_n_direct"]
reason = "the ring reset synchronizer's second stage, low from the assertion of ring_rst_n, into a two-stage sync_bit that tells the core side of the configuration handshake whether the ring is out of reset"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.meta_n", "ring_reset_n_direct"]
reason = "asserted asynchronously into the ring reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.meta_n", "u_core_reset.reset_n_direct"]
reason = "asserted asynchronously into the core reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config.holding"]
reason = "the ring holds the configuration word from the request until the acknowledge, and the core loads it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["snapshot_data"]
reason = "the core holds the counter snapshot from the request until the acknowledge, and the ring loads it through a clock gate opened by the synchronized acknowledge"

# reserved status bits
[[allow]]
what = "constant_output"
names = ["out_status[3]", "out_status[46]", "out_status[47]"]
reason = "status bits 3, 46 and 47 are reserved and zero"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and scan_en only shifts them and opens the clock gates' test pins"

# shift keeps the functional budgets on the data ports, and every clock and
# reset port is driven like the data ports
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.376]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "out_*"
modes = ["shift"]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# in func, the scan ports carry the core budgets of the data ports
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.376]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_clk"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_n"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_rst_n"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_en"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
