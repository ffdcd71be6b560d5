include = ["signoff/rop_top.limits.toml", "signoff/rop_top.bumps.toml"]
design = "designs/rop_top.json"
patience = 3

[files]
synth = "build/rop_top/1_synth.v"
odb = "build/rop_top/6_final.odb"
gds = "build/rop_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rop_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rop_top/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/rop_top/mbist.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "rop_part"
lef = "build/rop_part/rop_part.lef"
gds = "build/rop_part/6_final.gds"
lib = { slow = "build/rop_part/rop_part_slow.lib", typical = "build/rop_part/rop_part_typical.lib", fast = "build/rop_part/rop_part_fast.lib" }

[[inserted]]
hold = { tst_scan_en = 0 }
ports = ["tst_scan_in*", "tst_scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before placement and the chains are stitched after it"

[[allow]]
what = "unread_input"
names = ["frag_data[111]", "frag_data[112]", "frag_data[113]", "frag_data[114]", "frag_data[115]", "frag_data[116]",
  "frag_data[117]", "frag_data[118]", "frag_data[119]", "frag_data[120]", "frag_data[121]", "frag_data[122]",
  "frag_data[123]", "frag_data[124]", "frag_data[125]", "frag_data[126]", "frag_data[127]"]
reason = "fragment bits 127 to 111 are reserved, sent as zero and ignored (the fragment format in doc/spec.rst)"

[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]", "axi_araddr[6]",
  "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]", "axi_awaddr[6]",
  "axi_arlen", "axi_awlen", "axi_arsize", "axi_awsize", "axi_arburst", "axi_awburst"]
reason = "every AXI transfer is one 128-byte line: addresses aligned to 128 bytes, INCR bursts of four 32-byte beats"

[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "lockup latch of scan chain 16, where it passes from the pclk flops to the clk flops"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func", "mbist"]
reason = "each reset is asserted asynchronously and released through a reset synchronizer in each clock domain"

# Shift mode is not searched for crossings, since it only shifts the chains.

# command and status handshake between pclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb*cmd_toggle*", "u_core_ctrl*ack_toggle*", "u_core_ctrl*err_toggle*", "u_apb*err_echo*"]
reason = "toggle handshake: each toggle, and the echo of the error toggle, crosses through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb*cmd_code*", "u_apb*surface_base*", "u_apb*surface_pitch*", "u_apb*tile_*shift*", "u_core_ctrl*bist_cycles*", "u_mbist*result*"]
reason = "commands, configuration and status are held steady while their toggle crosses and are taken only after the synchronized toggle shows"

# Outside shift the scan enable is held low, so every scan flop inside the
# partitions takes its D input and the scan data they are sent is ignored.
[[crossing]]
scheme = "other"
from = ["tst_scan_in*"]
to = ["u_part_*scan_in*"]
modes = ["func", "mbist"]
reason = "scan data is ignored outside shift: with scan enable low every scan flop takes its D input"

# clock, test and reset pins outside shift
[[timing.port]]
name = "tst_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rst_n"
modes = ["func", "mbist"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "presetn"
modes = ["func", "mbist"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*clk"
modes = ["func", "mbist"]
driver = "BUFx2_ASAP7_75t_R"

# coverage
[[coverage.exclude]]
module = "rop_fill_evict"
text = ["end else if (refill) begin"]
reason = "a flush selects only a line that its scan found valid and dirty, and nothing cleans or invalidates that line in the cycle before the select, so the fall back to the scan is never taken"
