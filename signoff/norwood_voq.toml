include = "signoff/norwood_voq.limits.toml"
name = "norwood_voq-$rev"
design = "design.json"

[vars]
rev = "base"

[files]
synth = "build/norwood_voq/$rev/synth.v"
odb = "build/norwood_voq/$rev/final.odb"
gds = "build/norwood_voq/$rev/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/norwood_voq.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/norwood_voq.shift.sdc"]

# drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# scan ports in functional mode, with the budget of the enqueue ports beside them
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# shift at 100 MHz: the core takes half of the scan cycle
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# reset synchronisers: the central one before the registered reset tree and
# one beside the pins of each of the west, south and east edges
[[crossing]]
scheme = "reset"
from = ["rst_n"]
stages = 2
reason = "rst_n is asserted asynchronously and clears only the two stages of the four reset_sync instances, whose release is taken through both stages; the central one feeds the registered reset tree and each edge's one gates that edge's ready or valid outputs"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "voq_slice"
lef = "build/voq_slice/$rev/views/voq_slice.lef"
gds = "build/voq_slice/$rev/final.gds"
lib = { slow = "build/voq_slice/$rev/views/voq_slice_ss.lib", typical = "build/voq_slice/$rev/views/voq_slice_tt.lib", fast = "build/voq_slice/$rev/views/voq_slice_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"
