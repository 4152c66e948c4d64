include = "signoff/zorilla_rsp.limits.toml"
design = "designs/zorilla_rsp.json"

[files]
synth = "build/zorilla_rsp/1_synth.v"
def = "build/zorilla_rsp/final.def"
gds = "build/zorilla_rsp/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/zorilla_rsp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zorilla_rsp_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/zorilla_rsp_capture.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "collector_bank"
lef = "build/collector_bank/collector_bank.lef"
lib = { slow = "build/collector_bank/collector_bank_slow.lib", typical = "build/collector_bank/collector_bank_typical.lib", fast = "build/collector_bank/collector_bank_fast.lib" }
gds = "build/collector_bank/final.gds"

# the chain ports in functional mode, where the specification gives them no budget
[[timing.port]]
name = ["scan_in[39]", "scan_out[39]"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
