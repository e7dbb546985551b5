include = "signoff/join_cluster.limits.toml"
design = "designs/join_cluster.json"

[files]
synth = "build/join_cluster/synth.v"
odb = "build/join_cluster/final.odb"
gds = "build/join_cluster/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/join_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/join_cluster.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v"]

# Models of the top's memories, which the top's bench instantiates
[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/macros/fakeram7_128x64.v"]

[[allow]]
what = "constant_output"
names = ["coll_data[96]", "coll_data[97]", "coll_data[98]", "coll_data[99]", "coll_data[100]", "coll_data[101]", "coll_data[102]", "coll_data[103]", "coll_data[104]", "coll_data[105]", "coll_data[106]", "coll_data[107]", "coll_data[108]", "coll_data[109]", "coll_data[110]", "coll_data[111]", "coll_data[112]", "coll_data[113]", "coll_data[114]", "coll_data[115]", "coll_data[116]", "coll_data[117]", "coll_data[118]", "coll_data[119]", "coll_data[120]", "coll_data[121]", "coll_data[122]", "coll_data[123]", "coll_data[124]", "coll_data[125]", "coll_data[126]", "coll_data[127]"]
reason = "the top 32 bits of the 128-bit collector word carry no field and are tied low in the RTL"

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched into chains after synthesis"

# Spine interface in functional mode
# Each port keeps half the period inside the cluster, against the cluster's own registers' clock.
# The top clocks those registers 80 ps after the spine's (cluster_register_offset in
# flow/top/backend.tcl), so that scan_enable reaches the clusters in time; the spine side then
# has about half the period plus 80 ps (551 ps) to a cluster input and half less 80 ps (391 ps)
# from a cluster output, where coll_valid also drives clock gate enables and fill counters in
# the collector before any register.
# scan_enable reaches every scan flop and clock gate, and keeps three quarters for its tree.
[[timing.port]]
name = "scan_enable"
modes = ["func"]
input_ns = [0.0, 0.235]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Tester budget in scan shift, 40% of the shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
