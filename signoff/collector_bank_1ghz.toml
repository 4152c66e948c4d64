include = "signoff/collector_bank_1ghz.limits.toml"
design = "designs/collector_bank_1ghz.json"

[files]
synth = "build/grade_1ghz/collector_bank/1_synth.v"
def = "build/grade_1ghz/collector_bank/final.def"
gds = "build/grade_1ghz/collector_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/collector_bank_1ghz_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/collector_bank_1ghz_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/collector_bank_1ghz_capture.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# port budgets, registered on both sides of the boundary
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.03, 0.45]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["dir_*", "upd_*"]
modes = ["func"]
input_ns = [0.03, 0.69]

[[timing.port]]
name = ["rsp_tid*", "rsp_agent*", "rsp_data[*]", "rsp_beat", "rsp_dirty", "rsp_shared", "rsp_error*", "rsp_trace"]
modes = ["func"]
input_ns = [0.03, 0.6]

[[timing.port]]
name = ["cmp_credit", "cfg_*", "rst_n"]
modes = ["func"]
input_ns = [0.03, 0.65]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.69]

[[timing.port]]
name = ["dir_*", "cmp_*", "sts_*"]
modes = ["func"]
output_ns = [-0.015, 0.5]

# the functional hold budgets hold in the scan modes too, where the top's registers drive and take the same
# ports; the reset and the chain ports come from and go to the top's pins
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.03, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["rst_n", "scan_in*"]
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["dir_*", "cmp_*", "sts_*"]
modes = ["shift", "capture"]
output_ns = [-0.015, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# the grade is laid out anew in the second revision's bank outline, with its SRAMs where they were; its pins may move
[frozen]
start = "build/revb/collector_bank/frozen_start.def"
keep = ["outline", "placement"]
reason = "the 1 GHz grade keeps release 1.1's bank outline and SRAM places; every other layer is new and the bank's pins may move"

[[goal]]
figure = "bench_early_data_latency_cycles"
max = 12
