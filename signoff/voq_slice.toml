include = "signoff/voq_slice.limits.toml"
name = "voq_slice-$rev"
design = "designs/voq_slice.json"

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
reason = "scan flops are swapped in and stitched by the flow after synthesis"
