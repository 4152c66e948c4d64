include = "signoff/zorilla_rsp.limits.toml"
design = "designs/zorilla_rsp.json"

# the constraint audit of a top takes most of an hour on a machine loaded with other top runs
patience = 3

# views of the routed bank; early sign-off in CI points this at the placed bank's
[vars]
bank_views = "build/collector_bank"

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
lef = "$bank_views/collector_bank.lef"
lib = { slow = "$bank_views/collector_bank_slow.lib", typical = "$bank_views/collector_bank_typical.lib", fast = "$bank_views/collector_bank_fast.lib" }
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

# crossings in the scan modes, which come first because they leave out the functional mode
[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers, and the tester changes the resets only between its clock edges"

[[crossing]]
scheme = "other"
from = ["u_ahb.access_index", "u_ahb.access_write", "u_ahb.access_write_data", "u_ahb.access_request", "u_core_registers.access_acknowledge", "u_core_registers.access_read_data", "core_rst_n_taken"]
modes = ["shift", "capture"]
reason = "in the scan modes the tester drives both clocks at 10 ns, together in shift, where every chain stays within one domain, and one domain per capture cycle in capture"

# register handshake between hclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.access_request", "u_core_registers.access_acknowledge", "core_rst_n_taken"]
reason = "request and acknowledge of the register handshake, and the register side's copy of the core reset that opens the core to requests, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.access_index", "u_ahb.access_write", "u_ahb.access_write_data", "u_core_registers.access_read_data"]
reason = "the access and its read data are held stable while the handshake crosses and are taken only on the synchronized request or acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its own two-flop reset synchronizer"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# AHB-Lite inputs that the register map leaves unread
[[allow]]
what = "unread_input"
names = ["htrans[0]", "hwdata[4]", "hwdata[5]", "hwdata[6]", "hwdata[7]", "hwdata[8]", "hwdata[9]", "hwdata[10]", "hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "Zorilla-RSP interface, Registers: only bits 3:0 of hwdata are used (by CONTROL), and htrans[0] is ignored because a sequential transfer is served like a non-sequential one"
