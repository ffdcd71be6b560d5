include = "signoff/rop_part.limits.toml"
design = "designs/rop_part.json"

[files]
synth = "build/rop_part/1_synth.v"
odb = "build/rop_part/6_final.odb"
gds = "build/rop_part/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rop_part/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rop_part/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/rop_part/mbist.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before placement and the chains are stitched after it"

# port budgets, one for every port so that they hold in each orientation
[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# coverage
[[coverage.exclude]]
module = "rop_fill_evict"
text = ["end else if (refill) begin"]
reason = "a flush selects only a line that its scan found valid and dirty, and nothing cleans or invalidates that line in the cycle before the select, so the fall back to the scan is never taken"
