include = "signoff/voq_slice.limits.toml"
name = "voq_slice-$rev"
design = "designs/voq_slice.json"
# the activity bench of a routed slice netlist took Verilator over an hour
# to build, past the check's own time-out
patience = 3

[vars]
rev = "base"

[files]
synth = "build/voq_slice/$rev/synth.v"
odb = "build/voq_slice/$rev/final.odb"
gds = "build/voq_slice/$rev/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/voq_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/voq_slice.shift.sdc"]

# slice port budgets: the top takes 60% of the cycle on every port
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.565]
output_ns = [0.0, 0.565]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# shift at 100 MHz: the top takes 60% of the scan cycle
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# request fields that revision base never sets
[[allow]]
what = "constant_output"
names = ["req_data[127]", "req_data[128]", "req_data[129]", "req_data[130]", "req_data[132]", "req_data[133]", "req_data[134]", "req_data[135]", "req_data[136]", "req_data[137]", "req_data[138]", "req_data[139]", "req_data[140]", "req_data[141]", "req_data[142]", "req_data[143]"]
reason = "the drop flags (bits 130 to 127) are zero in revision base, the slice never sends a configuration response (bit 132), and bits 143 to 133 are spare and zero, as the interface specification's cell request format states"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and stitched into eight chains after placement, which drive scan_out in place of the RTL's ties"
