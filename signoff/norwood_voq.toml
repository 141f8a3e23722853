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
reason = "rst_n is asserted asynchronously and clears only the stages of the four reset_sync instances (two in the central one, four in each edge one), whose release is taken through every stage; the central one feeds the registered reset tree and each edge's one gates that edge's ready or valid outputs"

# request fields that revision base never sets, lane by lane
[[allow]]
what = "constant_output"
names = [
    "req_data[127]", "req_data[128]", "req_data[129]", "req_data[130]", "req_data[133]", "req_data[134]", "req_data[135]", "req_data[136]", "req_data[137]", "req_data[138]", "req_data[139]", "req_data[140]", "req_data[141]", "req_data[142]", "req_data[143]",
    "req_data[271]", "req_data[272]", "req_data[273]", "req_data[274]", "req_data[276]", "req_data[277]", "req_data[278]", "req_data[279]", "req_data[280]", "req_data[281]", "req_data[282]", "req_data[283]", "req_data[284]", "req_data[285]", "req_data[286]", "req_data[287]",
    "req_data[415]", "req_data[416]", "req_data[417]", "req_data[418]", "req_data[420]", "req_data[421]", "req_data[422]", "req_data[423]", "req_data[424]", "req_data[425]", "req_data[426]", "req_data[427]", "req_data[428]", "req_data[429]", "req_data[430]", "req_data[431]",
    "req_data[559]", "req_data[560]", "req_data[561]", "req_data[562]", "req_data[564]", "req_data[565]", "req_data[566]", "req_data[567]", "req_data[568]", "req_data[569]", "req_data[570]", "req_data[571]", "req_data[572]", "req_data[573]", "req_data[574]", "req_data[575]",
    "req_data[703]", "req_data[704]", "req_data[705]", "req_data[706]", "req_data[708]", "req_data[709]", "req_data[710]", "req_data[711]", "req_data[712]", "req_data[713]", "req_data[714]", "req_data[715]", "req_data[716]", "req_data[717]", "req_data[718]", "req_data[719]",
    "req_data[847]", "req_data[848]", "req_data[849]", "req_data[850]", "req_data[852]", "req_data[853]", "req_data[854]", "req_data[855]", "req_data[856]", "req_data[857]", "req_data[858]", "req_data[859]", "req_data[860]", "req_data[861]", "req_data[862]", "req_data[863]",
    "req_data[991]", "req_data[992]", "req_data[993]", "req_data[994]", "req_data[996]", "req_data[997]", "req_data[998]", "req_data[999]", "req_data[1000]", "req_data[1001]", "req_data[1002]", "req_data[1003]", "req_data[1004]", "req_data[1005]", "req_data[1006]", "req_data[1007]",
    "req_data[1135]", "req_data[1136]", "req_data[1137]", "req_data[1138]", "req_data[1140]", "req_data[1141]", "req_data[1142]", "req_data[1143]", "req_data[1144]", "req_data[1145]", "req_data[1146]", "req_data[1147]", "req_data[1148]", "req_data[1149]", "req_data[1150]", "req_data[1151]",
]
reason = "in every lane the drop flags (bits 130 to 127 of the lane) are zero in revision base and bits 143 to 133 are spare and zero, and only lane 0 carries configuration responses (bit 132), as the interface specification's cell request format states"

# spare bits of the enqueue word, which only stream 0 reads, for its
# configuration packets
[[allow]]
what = "unread_input"
names = [
    "enq_data[56]", "enq_data[57]", "enq_data[58]", "enq_data[59]", "enq_data[60]", "enq_data[61]", "enq_data[62]", "enq_data[63]",
    "enq_data[112]", "enq_data[113]", "enq_data[114]", "enq_data[115]", "enq_data[116]", "enq_data[117]", "enq_data[118]", "enq_data[119]",
    "enq_data[168]", "enq_data[169]", "enq_data[170]", "enq_data[171]", "enq_data[172]", "enq_data[173]", "enq_data[174]", "enq_data[175]",
    "enq_data[224]", "enq_data[225]", "enq_data[226]", "enq_data[227]", "enq_data[228]", "enq_data[229]", "enq_data[230]", "enq_data[231]",
    "enq_data[280]", "enq_data[281]", "enq_data[282]", "enq_data[283]", "enq_data[284]", "enq_data[285]", "enq_data[286]", "enq_data[287]",
    "enq_data[336]", "enq_data[337]", "enq_data[338]", "enq_data[339]", "enq_data[340]", "enq_data[341]", "enq_data[342]", "enq_data[343]",
    "enq_data[392]", "enq_data[393]", "enq_data[394]", "enq_data[395]", "enq_data[396]", "enq_data[397]", "enq_data[398]", "enq_data[399]",
]
reason = "bits 7 to 0 of an enqueue word are spare and ignored on streams 1 to 7, as the interface specification's enqueue word format states; stream 0 reads them for configuration packets"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "voq_slice"
lef = "build/voq_slice/$rev/handoff/voq_slice.lef"
gds = "build/voq_slice/$rev/final.gds"
lib = { slow = "build/voq_slice/$rev/handoff/voq_slice_ss.lib", typical = "build/voq_slice/$rev/handoff/voq_slice_tt.lib", fast = "build/voq_slice/$rev/handoff/voq_slice_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"
