include = "signoff/merge_join.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/merge_join/synth.v"
odb = "build/merge_join/signoff.odb"
gds = "build/merge_join/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/merge_join.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/merge_join.shift.sdc"]

# Memory models, the lane memory's for the cluster that the top's bench simulates as RTL
[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v"]

[[macro]]
name = "join_cluster"
lef = "build/join_cluster/views/join_cluster.lef"
gds = "build/join_cluster/final.gds"
report = "build/signoff/join_cluster/report.json"
lib = { slow = "build/join_cluster/views/join_cluster_slow.lib", typical = "build/join_cluster/views/join_cluster_typical.lib", fast = "build/join_cluster/views/join_cluster_fast.lib" }

# Scan ports in functional mode. The clusters take scan_enable a quarter period after their own
# registers' clock, so the top's port takes a tenth and leaves the rest to the wires to them.
[[timing.port]]
name = "scan_enable"
modes = ["func"]
input_ns = [0.0, 0.094]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[crossing]]
scheme = "synchroniser"
from = ["rst_join_n"]
modes = ["func"]
reason = "asynchronous join reset, synchronized by sync_2ff"

# Output bits that no record or status field drives (doc/interface.rst, Joined records and Status
# beat): bits 96 to 127 of each 128-bit record slot, but 96 to 113 of slot 0, which carry the
# status beat's tiles, overflow and limit_reached
[[allow]]
what = "constant_output"
names = ["m_tdata[114]", "m_tdata[115]", "m_tdata[116]", "m_tdata[117]", "m_tdata[118]",
  "m_tdata[119]", "m_tdata[120]", "m_tdata[121]", "m_tdata[122]", "m_tdata[123]", "m_tdata[124]",
  "m_tdata[125]", "m_tdata[126]", "m_tdata[127]", "m_tdata[224]", "m_tdata[225]", "m_tdata[226]",
  "m_tdata[227]", "m_tdata[228]", "m_tdata[229]", "m_tdata[230]", "m_tdata[231]", "m_tdata[232]",
  "m_tdata[233]", "m_tdata[234]", "m_tdata[235]", "m_tdata[236]", "m_tdata[237]", "m_tdata[238]",
  "m_tdata[239]", "m_tdata[240]", "m_tdata[241]", "m_tdata[242]", "m_tdata[243]", "m_tdata[244]",
  "m_tdata[245]", "m_tdata[246]", "m_tdata[247]", "m_tdata[248]", "m_tdata[249]", "m_tdata[250]",
  "m_tdata[251]", "m_tdata[252]", "m_tdata[253]", "m_tdata[254]", "m_tdata[255]", "m_tdata[352]",
  "m_tdata[353]", "m_tdata[354]", "m_tdata[355]", "m_tdata[356]", "m_tdata[357]", "m_tdata[358]",
  "m_tdata[359]", "m_tdata[360]", "m_tdata[361]", "m_tdata[362]", "m_tdata[363]", "m_tdata[364]",
  "m_tdata[365]", "m_tdata[366]", "m_tdata[367]", "m_tdata[368]", "m_tdata[369]", "m_tdata[370]",
  "m_tdata[371]", "m_tdata[372]", "m_tdata[373]", "m_tdata[374]", "m_tdata[375]", "m_tdata[376]",
  "m_tdata[377]", "m_tdata[378]", "m_tdata[379]", "m_tdata[380]", "m_tdata[381]", "m_tdata[382]",
  "m_tdata[383]", "m_tdata[480]", "m_tdata[481]", "m_tdata[482]", "m_tdata[483]", "m_tdata[484]",
  "m_tdata[485]", "m_tdata[486]", "m_tdata[487]", "m_tdata[488]", "m_tdata[489]", "m_tdata[490]",
  "m_tdata[491]", "m_tdata[492]", "m_tdata[493]", "m_tdata[494]", "m_tdata[495]", "m_tdata[496]",
  "m_tdata[497]", "m_tdata[498]", "m_tdata[499]", "m_tdata[500]", "m_tdata[501]", "m_tdata[502]",
  "m_tdata[503]", "m_tdata[504]", "m_tdata[505]", "m_tdata[506]", "m_tdata[507]", "m_tdata[508]",
  "m_tdata[509]", "m_tdata[510]", "m_tdata[511]"]
reason = "bits 96 to 127 of each 128-bit record slot carry no field and are tied low in the RTL; bits 96 to 113 of slot 0 carry the status beat's fields"

# TKEEP bits that the engine does not read: a record is present when tkeep[8r] is 1
# (doc/interface.rst, Jobs)
[[allow]]
what = "unread_input"
names = ["a_tkeep[1]", "a_tkeep[2]", "a_tkeep[3]", "a_tkeep[4]", "a_tkeep[5]", "a_tkeep[6]",
  "a_tkeep[7]", "a_tkeep[9]", "a_tkeep[10]", "a_tkeep[11]", "a_tkeep[12]", "a_tkeep[13]",
  "a_tkeep[14]", "a_tkeep[15]", "a_tkeep[17]", "a_tkeep[18]", "a_tkeep[19]", "a_tkeep[20]",
  "a_tkeep[21]", "a_tkeep[22]", "a_tkeep[23]", "a_tkeep[25]", "a_tkeep[26]", "a_tkeep[27]",
  "a_tkeep[28]", "a_tkeep[29]", "a_tkeep[30]", "a_tkeep[31]", "b_tkeep[1]", "b_tkeep[2]",
  "b_tkeep[3]", "b_tkeep[4]", "b_tkeep[5]", "b_tkeep[6]", "b_tkeep[7]", "b_tkeep[9]",
  "b_tkeep[10]", "b_tkeep[11]", "b_tkeep[12]", "b_tkeep[13]", "b_tkeep[14]", "b_tkeep[15]",
  "b_tkeep[17]", "b_tkeep[18]", "b_tkeep[19]", "b_tkeep[20]", "b_tkeep[21]", "b_tkeep[22]",
  "b_tkeep[23]", "b_tkeep[25]", "b_tkeep[26]", "b_tkeep[27]", "b_tkeep[28]", "b_tkeep[29]",
  "b_tkeep[30]", "b_tkeep[31]"]
reason = "the engine reads one TKEEP bit a record, tkeep[8r], as the interface specifies; the other bytes' bits are ignored"

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched into chains after synthesis"

# The sources are the bumps' landings on the M9 straps of their net, found in the grid by
# flow/top/bumps.tcl. Run make top-sources after a change of the die or the grid.
[power]
# Bump sources, written by make top-sources
sources.VDD = [
  ["M9", 22.200, 12.000],
  ["M9", 22.200, 16.470],
  ["M9", 22.200, 22.470],
  ["M9", 22.200, 28.000],
  ["M9", 16.200, 12.000],
  ["M9", 16.200, 16.470],
  ["M9", 16.200, 22.470],
  ["M9", 16.200, 28.000],
  ["M9", 22.200, 92.000],
  ["M9", 22.200, 94.470],
  ["M9", 22.200, 100.470],
  ["M9", 22.200, 106.470],
  ["M9", 22.200, 108.000],
  ["M9", 16.200, 92.000],
  ["M9", 16.200, 94.470],
  ["M9", 16.200, 100.470],
  ["M9", 16.200, 106.470],
  ["M9", 16.200, 108.000],
  ["M9", 22.200, 172.000],
  ["M9", 22.200, 172.470],
  ["M9", 22.200, 178.470],
  ["M9", 22.200, 184.470],
  ["M9", 22.200, 188.000],
  ["M9", 16.200, 172.000],
  ["M9", 16.200, 172.470],
  ["M9", 16.200, 178.470],
  ["M9", 16.200, 184.470],
  ["M9", 16.200, 188.000],
  ["M9", 64.200, 52.000],
  ["M9", 64.200, 52.470],
  ["M9", 64.200, 58.470],
  ["M9", 64.200, 64.470],
  ["M9", 64.200, 68.000],
  ["M9", 58.200, 52.000],
  ["M9", 58.200, 52.470],
  ["M9", 58.200, 58.470],
  ["M9", 58.200, 64.470],
  ["M9", 58.200, 68.000],
  ["M9", 52.200, 52.000],
  ["M9", 52.200, 52.470],
  ["M9", 52.200, 58.470],
  ["M9", 52.200, 64.470],
  ["M9", 52.200, 68.000],
  ["M9", 64.200, 132.000],
  ["M9", 64.200, 136.470],
  ["M9", 64.200, 142.470],
  ["M9", 64.200, 148.000],
  ["M9", 58.200, 132.000],
  ["M9", 58.200, 136.470],
  ["M9", 58.200, 142.470],
  ["M9", 58.200, 148.000],
  ["M9", 52.200, 132.000],
  ["M9", 52.200, 136.470],
  ["M9", 52.200, 142.470],
  ["M9", 52.200, 148.000],
  ["M9", 64.200, 212.000],
  ["M9", 64.200, 214.470],
  ["M9", 64.200, 220.470],
  ["M9", 64.200, 226.470],
  ["M9", 64.200, 228.000],
  ["M9", 58.200, 212.000],
  ["M9", 58.200, 214.470],
  ["M9", 58.200, 220.470],
  ["M9", 58.200, 226.470],
  ["M9", 58.200, 228.000],
  ["M9", 52.200, 212.000],
  ["M9", 52.200, 214.470],
  ["M9", 52.200, 220.470],
  ["M9", 52.200, 226.470],
  ["M9", 52.200, 228.000],
  ["M9", 106.200, 12.000],
  ["M9", 106.200, 16.470],
  ["M9", 106.200, 22.470],
  ["M9", 106.200, 28.000],
  ["M9", 100.200, 12.000],
  ["M9", 100.200, 16.470],
  ["M9", 100.200, 22.470],
  ["M9", 100.200, 28.000],
  ["M9", 94.200, 12.000],
  ["M9", 94.200, 16.470],
  ["M9", 94.200, 22.470],
  ["M9", 94.200, 28.000],
  ["M9", 106.200, 92.000],
  ["M9", 106.200, 94.470],
  ["M9", 106.200, 100.470],
  ["M9", 106.200, 106.470],
  ["M9", 106.200, 108.000],
  ["M9", 100.200, 92.000],
  ["M9", 100.200, 94.470],
  ["M9", 100.200, 100.470],
  ["M9", 100.200, 106.470],
  ["M9", 100.200, 108.000],
  ["M9", 94.200, 92.000],
  ["M9", 94.200, 94.470],
  ["M9", 94.200, 100.470],
  ["M9", 94.200, 106.470],
  ["M9", 94.200, 108.000],
  ["M9", 106.200, 172.000],
  ["M9", 106.200, 172.470],
  ["M9", 106.200, 178.470],
  ["M9", 106.200, 184.470],
  ["M9", 106.200, 188.000],
  ["M9", 100.200, 172.000],
  ["M9", 100.200, 172.470],
  ["M9", 100.200, 178.470],
  ["M9", 100.200, 184.470],
  ["M9", 100.200, 188.000],
  ["M9", 94.200, 172.000],
  ["M9", 94.200, 172.470],
  ["M9", 94.200, 178.470],
  ["M9", 94.200, 184.470],
  ["M9", 94.200, 188.000],
  ["M9", 142.200, 52.000],
  ["M9", 142.200, 52.470],
  ["M9", 142.200, 58.470],
  ["M9", 142.200, 64.470],
  ["M9", 142.200, 68.000],
  ["M9", 136.200, 52.000],
  ["M9", 136.200, 52.470],
  ["M9", 136.200, 58.470],
  ["M9", 136.200, 64.470],
  ["M9", 136.200, 68.000],
  ["M9", 142.200, 132.000],
  ["M9", 142.200, 136.470],
  ["M9", 142.200, 142.470],
  ["M9", 142.200, 148.000],
  ["M9", 136.200, 132.000],
  ["M9", 136.200, 136.470],
  ["M9", 136.200, 142.470],
  ["M9", 136.200, 148.000],
  ["M9", 142.200, 212.000],
  ["M9", 142.200, 214.470],
  ["M9", 142.200, 220.470],
  ["M9", 142.200, 226.470],
  ["M9", 142.200, 228.000],
  ["M9", 136.200, 212.000],
  ["M9", 136.200, 214.470],
  ["M9", 136.200, 220.470],
  ["M9", 136.200, 226.470],
  ["M9", 136.200, 228.000],
  ["M9", 184.200, 12.000],
  ["M9", 184.200, 16.470],
  ["M9", 184.200, 22.470],
  ["M9", 184.200, 28.000],
  ["M9", 178.200, 12.000],
  ["M9", 178.200, 16.470],
  ["M9", 178.200, 22.470],
  ["M9", 178.200, 28.000],
  ["M9", 172.200, 12.000],
  ["M9", 172.200, 16.470],
  ["M9", 172.200, 22.470],
  ["M9", 172.200, 28.000],
  ["M9", 184.200, 92.000],
  ["M9", 184.200, 94.470],
  ["M9", 184.200, 100.470],
  ["M9", 184.200, 106.470],
  ["M9", 184.200, 108.000],
  ["M9", 178.200, 92.000],
  ["M9", 178.200, 94.470],
  ["M9", 178.200, 100.470],
  ["M9", 178.200, 106.470],
  ["M9", 178.200, 108.000],
  ["M9", 172.200, 92.000],
  ["M9", 172.200, 94.470],
  ["M9", 172.200, 100.470],
  ["M9", 172.200, 106.470],
  ["M9", 172.200, 108.000],
  ["M9", 184.200, 172.000],
  ["M9", 184.200, 172.470],
  ["M9", 184.200, 178.470],
  ["M9", 184.200, 184.470],
  ["M9", 184.200, 188.000],
  ["M9", 178.200, 172.000],
  ["M9", 178.200, 172.470],
  ["M9", 178.200, 178.470],
  ["M9", 178.200, 184.470],
  ["M9", 178.200, 188.000],
  ["M9", 172.200, 172.000],
  ["M9", 172.200, 172.470],
  ["M9", 172.200, 178.470],
  ["M9", 172.200, 184.470],
  ["M9", 172.200, 188.000],
  ["M9", 226.200, 52.000],
  ["M9", 226.200, 52.470],
  ["M9", 226.200, 58.470],
  ["M9", 226.200, 64.470],
  ["M9", 226.200, 68.000],
  ["M9", 220.200, 52.000],
  ["M9", 220.200, 52.470],
  ["M9", 220.200, 58.470],
  ["M9", 220.200, 64.470],
  ["M9", 220.200, 68.000],
  ["M9", 214.200, 52.000],
  ["M9", 214.200, 52.470],
  ["M9", 214.200, 58.470],
  ["M9", 214.200, 64.470],
  ["M9", 214.200, 68.000],
  ["M9", 226.200, 132.000],
  ["M9", 226.200, 136.470],
  ["M9", 226.200, 142.470],
  ["M9", 226.200, 148.000],
  ["M9", 220.200, 132.000],
  ["M9", 220.200, 136.470],
  ["M9", 220.200, 142.470],
  ["M9", 220.200, 148.000],
  ["M9", 214.200, 132.000],
  ["M9", 214.200, 136.470],
  ["M9", 214.200, 142.470],
  ["M9", 214.200, 148.000],
  ["M9", 226.200, 212.000],
  ["M9", 226.200, 214.470],
  ["M9", 226.200, 220.470],
  ["M9", 226.200, 226.470],
  ["M9", 226.200, 228.000],
  ["M9", 220.200, 212.000],
  ["M9", 220.200, 214.470],
  ["M9", 220.200, 220.470],
  ["M9", 220.200, 226.470],
  ["M9", 220.200, 228.000],
  ["M9", 214.200, 212.000],
  ["M9", 214.200, 214.470],
  ["M9", 214.200, 220.470],
  ["M9", 214.200, 226.470],
  ["M9", 214.200, 228.000],
  ["M9", 262.200, 12.000],
  ["M9", 262.200, 16.470],
  ["M9", 262.200, 22.470],
  ["M9", 262.200, 28.000],
  ["M9", 256.200, 12.000],
  ["M9", 256.200, 16.470],
  ["M9", 256.200, 22.470],
  ["M9", 256.200, 28.000],
  ["M9", 262.200, 92.000],
  ["M9", 262.200, 94.470],
  ["M9", 262.200, 100.470],
  ["M9", 262.200, 106.470],
  ["M9", 262.200, 108.000],
  ["M9", 256.200, 92.000],
  ["M9", 256.200, 94.470],
  ["M9", 256.200, 100.470],
  ["M9", 256.200, 106.470],
  ["M9", 256.200, 108.000],
  ["M9", 262.200, 172.000],
  ["M9", 262.200, 172.470],
  ["M9", 262.200, 178.470],
  ["M9", 262.200, 184.470],
  ["M9", 262.200, 188.000],
  ["M9", 256.200, 172.000],
  ["M9", 256.200, 172.470],
  ["M9", 256.200, 178.470],
  ["M9", 256.200, 184.470],
  ["M9", 256.200, 188.000],
  ["M9", 304.200, 52.000],
  ["M9", 304.200, 52.470],
  ["M9", 304.200, 58.470],
  ["M9", 304.200, 64.470],
  ["M9", 304.200, 68.000],
  ["M9", 298.200, 52.000],
  ["M9", 298.200, 52.470],
  ["M9", 298.200, 58.470],
  ["M9", 298.200, 64.470],
  ["M9", 298.200, 68.000],
  ["M9", 292.200, 52.000],
  ["M9", 292.200, 52.470],
  ["M9", 292.200, 58.470],
  ["M9", 292.200, 64.470],
  ["M9", 292.200, 68.000],
  ["M9", 304.200, 132.000],
  ["M9", 304.200, 136.470],
  ["M9", 304.200, 142.470],
  ["M9", 304.200, 148.000],
  ["M9", 298.200, 132.000],
  ["M9", 298.200, 136.470],
  ["M9", 298.200, 142.470],
  ["M9", 298.200, 148.000],
  ["M9", 292.200, 132.000],
  ["M9", 292.200, 136.470],
  ["M9", 292.200, 142.470],
  ["M9", 292.200, 148.000],
  ["M9", 304.200, 212.000],
  ["M9", 304.200, 214.470],
  ["M9", 304.200, 220.470],
  ["M9", 304.200, 226.470],
  ["M9", 304.200, 228.000],
  ["M9", 298.200, 212.000],
  ["M9", 298.200, 214.470],
  ["M9", 298.200, 220.470],
  ["M9", 298.200, 226.470],
  ["M9", 298.200, 228.000],
  ["M9", 292.200, 212.000],
  ["M9", 292.200, 214.470],
  ["M9", 292.200, 220.470],
  ["M9", 292.200, 226.470],
  ["M9", 292.200, 228.000],
]
sources.VSS = [
  ["M9", 25.200, 52.000],
  ["M9", 25.200, 55.470],
  ["M9", 25.200, 61.470],
  ["M9", 25.200, 67.470],
  ["M9", 25.200, 68.000],
  ["M9", 19.200, 52.000],
  ["M9", 19.200, 55.470],
  ["M9", 19.200, 61.470],
  ["M9", 19.200, 67.470],
  ["M9", 19.200, 68.000],
  ["M9", 13.200, 52.000],
  ["M9", 13.200, 55.470],
  ["M9", 13.200, 61.470],
  ["M9", 13.200, 67.470],
  ["M9", 13.200, 68.000],
  ["M9", 25.200, 132.000],
  ["M9", 25.200, 133.470],
  ["M9", 25.200, 139.470],
  ["M9", 25.200, 145.470],
  ["M9", 25.200, 148.000],
  ["M9", 19.200, 132.000],
  ["M9", 19.200, 133.470],
  ["M9", 19.200, 139.470],
  ["M9", 19.200, 145.470],
  ["M9", 19.200, 148.000],
  ["M9", 13.200, 132.000],
  ["M9", 13.200, 133.470],
  ["M9", 13.200, 139.470],
  ["M9", 13.200, 145.470],
  ["M9", 13.200, 148.000],
  ["M9", 25.200, 212.000],
  ["M9", 25.200, 217.470],
  ["M9", 25.200, 223.470],
  ["M9", 25.200, 228.000],
  ["M9", 19.200, 212.000],
  ["M9", 19.200, 217.470],
  ["M9", 19.200, 223.470],
  ["M9", 19.200, 228.000],
  ["M9", 13.200, 212.000],
  ["M9", 13.200, 217.470],
  ["M9", 13.200, 223.470],
  ["M9", 13.200, 228.000],
  ["M9", 67.200, 12.000],
  ["M9", 67.200, 13.470],
  ["M9", 67.200, 19.470],
  ["M9", 67.200, 25.470],
  ["M9", 67.200, 28.000],
  ["M9", 61.200, 12.000],
  ["M9", 61.200, 13.470],
  ["M9", 61.200, 19.470],
  ["M9", 61.200, 25.470],
  ["M9", 61.200, 28.000],
  ["M9", 55.200, 12.000],
  ["M9", 55.200, 13.470],
  ["M9", 55.200, 19.470],
  ["M9", 55.200, 25.470],
  ["M9", 55.200, 28.000],
  ["M9", 67.200, 92.000],
  ["M9", 67.200, 97.470],
  ["M9", 67.200, 103.470],
  ["M9", 67.200, 108.000],
  ["M9", 61.200, 92.000],
  ["M9", 61.200, 97.470],
  ["M9", 61.200, 103.470],
  ["M9", 61.200, 108.000],
  ["M9", 55.200, 92.000],
  ["M9", 55.200, 97.470],
  ["M9", 55.200, 103.470],
  ["M9", 55.200, 108.000],
  ["M9", 67.200, 172.000],
  ["M9", 67.200, 175.470],
  ["M9", 67.200, 181.470],
  ["M9", 67.200, 187.470],
  ["M9", 67.200, 188.000],
  ["M9", 61.200, 172.000],
  ["M9", 61.200, 175.470],
  ["M9", 61.200, 181.470],
  ["M9", 61.200, 187.470],
  ["M9", 61.200, 188.000],
  ["M9", 55.200, 172.000],
  ["M9", 55.200, 175.470],
  ["M9", 55.200, 181.470],
  ["M9", 55.200, 187.470],
  ["M9", 55.200, 188.000],
  ["M9", 103.200, 52.000],
  ["M9", 103.200, 55.470],
  ["M9", 103.200, 61.470],
  ["M9", 103.200, 67.470],
  ["M9", 103.200, 68.000],
  ["M9", 97.200, 52.000],
  ["M9", 97.200, 55.470],
  ["M9", 97.200, 61.470],
  ["M9", 97.200, 67.470],
  ["M9", 97.200, 68.000],
  ["M9", 103.200, 132.000],
  ["M9", 103.200, 133.470],
  ["M9", 103.200, 139.470],
  ["M9", 103.200, 145.470],
  ["M9", 103.200, 148.000],
  ["M9", 97.200, 132.000],
  ["M9", 97.200, 133.470],
  ["M9", 97.200, 139.470],
  ["M9", 97.200, 145.470],
  ["M9", 97.200, 148.000],
  ["M9", 103.200, 212.000],
  ["M9", 103.200, 217.470],
  ["M9", 103.200, 223.470],
  ["M9", 103.200, 228.000],
  ["M9", 97.200, 212.000],
  ["M9", 97.200, 217.470],
  ["M9", 97.200, 223.470],
  ["M9", 97.200, 228.000],
  ["M9", 145.200, 12.000],
  ["M9", 145.200, 13.470],
  ["M9", 145.200, 19.470],
  ["M9", 145.200, 25.470],
  ["M9", 145.200, 28.000],
  ["M9", 139.200, 12.000],
  ["M9", 139.200, 13.470],
  ["M9", 139.200, 19.470],
  ["M9", 139.200, 25.470],
  ["M9", 139.200, 28.000],
  ["M9", 133.200, 12.000],
  ["M9", 133.200, 13.470],
  ["M9", 133.200, 19.470],
  ["M9", 133.200, 25.470],
  ["M9", 133.200, 28.000],
  ["M9", 145.200, 92.000],
  ["M9", 145.200, 97.470],
  ["M9", 145.200, 103.470],
  ["M9", 145.200, 108.000],
  ["M9", 139.200, 92.000],
  ["M9", 139.200, 97.470],
  ["M9", 139.200, 103.470],
  ["M9", 139.200, 108.000],
  ["M9", 133.200, 92.000],
  ["M9", 133.200, 97.470],
  ["M9", 133.200, 103.470],
  ["M9", 133.200, 108.000],
  ["M9", 145.200, 172.000],
  ["M9", 145.200, 175.470],
  ["M9", 145.200, 181.470],
  ["M9", 145.200, 187.470],
  ["M9", 145.200, 188.000],
  ["M9", 139.200, 172.000],
  ["M9", 139.200, 175.470],
  ["M9", 139.200, 181.470],
  ["M9", 139.200, 187.470],
  ["M9", 139.200, 188.000],
  ["M9", 133.200, 172.000],
  ["M9", 133.200, 175.470],
  ["M9", 133.200, 181.470],
  ["M9", 133.200, 187.470],
  ["M9", 133.200, 188.000],
  ["M9", 187.200, 52.000],
  ["M9", 187.200, 55.470],
  ["M9", 187.200, 61.470],
  ["M9", 187.200, 67.470],
  ["M9", 187.200, 68.000],
  ["M9", 181.200, 52.000],
  ["M9", 181.200, 55.470],
  ["M9", 181.200, 61.470],
  ["M9", 181.200, 67.470],
  ["M9", 181.200, 68.000],
  ["M9", 175.200, 52.000],
  ["M9", 175.200, 55.470],
  ["M9", 175.200, 61.470],
  ["M9", 175.200, 67.470],
  ["M9", 175.200, 68.000],
  ["M9", 187.200, 132.000],
  ["M9", 187.200, 133.470],
  ["M9", 187.200, 139.470],
  ["M9", 187.200, 145.470],
  ["M9", 187.200, 148.000],
  ["M9", 181.200, 132.000],
  ["M9", 181.200, 133.470],
  ["M9", 181.200, 139.470],
  ["M9", 181.200, 145.470],
  ["M9", 181.200, 148.000],
  ["M9", 175.200, 132.000],
  ["M9", 175.200, 133.470],
  ["M9", 175.200, 139.470],
  ["M9", 175.200, 145.470],
  ["M9", 175.200, 148.000],
  ["M9", 187.200, 212.000],
  ["M9", 187.200, 217.470],
  ["M9", 187.200, 223.470],
  ["M9", 187.200, 228.000],
  ["M9", 181.200, 212.000],
  ["M9", 181.200, 217.470],
  ["M9", 181.200, 223.470],
  ["M9", 181.200, 228.000],
  ["M9", 175.200, 212.000],
  ["M9", 175.200, 217.470],
  ["M9", 175.200, 223.470],
  ["M9", 175.200, 228.000],
  ["M9", 223.200, 12.000],
  ["M9", 223.200, 13.470],
  ["M9", 223.200, 19.470],
  ["M9", 223.200, 25.470],
  ["M9", 223.200, 28.000],
  ["M9", 217.200, 12.000],
  ["M9", 217.200, 13.470],
  ["M9", 217.200, 19.470],
  ["M9", 217.200, 25.470],
  ["M9", 217.200, 28.000],
  ["M9", 223.200, 92.000],
  ["M9", 223.200, 97.470],
  ["M9", 223.200, 103.470],
  ["M9", 223.200, 108.000],
  ["M9", 217.200, 92.000],
  ["M9", 217.200, 97.470],
  ["M9", 217.200, 103.470],
  ["M9", 217.200, 108.000],
  ["M9", 223.200, 172.000],
  ["M9", 223.200, 175.470],
  ["M9", 223.200, 181.470],
  ["M9", 223.200, 187.470],
  ["M9", 223.200, 188.000],
  ["M9", 217.200, 172.000],
  ["M9", 217.200, 175.470],
  ["M9", 217.200, 181.470],
  ["M9", 217.200, 187.470],
  ["M9", 217.200, 188.000],
  ["M9", 265.200, 52.000],
  ["M9", 265.200, 55.470],
  ["M9", 265.200, 61.470],
  ["M9", 265.200, 67.470],
  ["M9", 265.200, 68.000],
  ["M9", 259.200, 52.000],
  ["M9", 259.200, 55.470],
  ["M9", 259.200, 61.470],
  ["M9", 259.200, 67.470],
  ["M9", 259.200, 68.000],
  ["M9", 253.200, 52.000],
  ["M9", 253.200, 55.470],
  ["M9", 253.200, 61.470],
  ["M9", 253.200, 67.470],
  ["M9", 253.200, 68.000],
  ["M9", 265.200, 132.000],
  ["M9", 265.200, 133.470],
  ["M9", 265.200, 139.470],
  ["M9", 265.200, 145.470],
  ["M9", 265.200, 148.000],
  ["M9", 259.200, 132.000],
  ["M9", 259.200, 133.470],
  ["M9", 259.200, 139.470],
  ["M9", 259.200, 145.470],
  ["M9", 259.200, 148.000],
  ["M9", 253.200, 132.000],
  ["M9", 253.200, 133.470],
  ["M9", 253.200, 139.470],
  ["M9", 253.200, 145.470],
  ["M9", 253.200, 148.000],
  ["M9", 265.200, 212.000],
  ["M9", 265.200, 217.470],
  ["M9", 265.200, 223.470],
  ["M9", 265.200, 228.000],
  ["M9", 259.200, 212.000],
  ["M9", 259.200, 217.470],
  ["M9", 259.200, 223.470],
  ["M9", 259.200, 228.000],
  ["M9", 253.200, 212.000],
  ["M9", 253.200, 217.470],
  ["M9", 253.200, 223.470],
  ["M9", 253.200, 228.000],
  ["M9", 307.200, 12.000],
  ["M9", 307.200, 13.470],
  ["M9", 307.200, 19.470],
  ["M9", 307.200, 25.470],
  ["M9", 307.200, 28.000],
  ["M9", 301.200, 12.000],
  ["M9", 301.200, 13.470],
  ["M9", 301.200, 19.470],
  ["M9", 301.200, 25.470],
  ["M9", 301.200, 28.000],
  ["M9", 295.200, 12.000],
  ["M9", 295.200, 13.470],
  ["M9", 295.200, 19.470],
  ["M9", 295.200, 25.470],
  ["M9", 295.200, 28.000],
  ["M9", 307.200, 92.000],
  ["M9", 307.200, 97.470],
  ["M9", 307.200, 103.470],
  ["M9", 307.200, 108.000],
  ["M9", 301.200, 92.000],
  ["M9", 301.200, 97.470],
  ["M9", 301.200, 103.470],
  ["M9", 301.200, 108.000],
  ["M9", 295.200, 92.000],
  ["M9", 295.200, 97.470],
  ["M9", 295.200, 103.470],
  ["M9", 295.200, 108.000],
  ["M9", 307.200, 172.000],
  ["M9", 307.200, 175.470],
  ["M9", 307.200, 181.470],
  ["M9", 307.200, 187.470],
  ["M9", 307.200, 188.000],
  ["M9", 301.200, 172.000],
  ["M9", 301.200, 175.470],
  ["M9", 301.200, 181.470],
  ["M9", 301.200, 187.470],
  ["M9", 301.200, 188.000],
  ["M9", 295.200, 172.000],
  ["M9", 295.200, 175.470],
  ["M9", 295.200, 181.470],
  ["M9", 295.200, 187.470],
  ["M9", 295.200, 188.000],
]
# End of bump sources
