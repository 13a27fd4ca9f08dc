include = "signoff/mancos_tm.limits.toml"
design = "design.json"

# The timing audit of the layout with 1,117 clock gates had written half as
# many lines as that of release 1.2 when its 60 minutes ran out (r21), so
# every time-out is doubled.
patience = 2

[vars]
build = "build/mancos_tm"

[files]
synth = "$build/1_synth.v"
def = "$build/7_eco.def"
gds = "$build/7_eco.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macros of the kit
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_core.u_sync.sync_stage"]
reason = "outside pin; the core reset enters a two-stage synchronizer as data, so assertion and release are both synchronous"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring.u_reset_sync.u_sync.sync_stage"]
reason = "outside pin; the ring reset enters a two-stage synchronizer as data in the ring_clk domain"

[[crossing]]
scheme = "reset"
from = ["u_reset_core.rst", "u_ring.u_reset_sync.rst"]
reason = "each side sees the other's synchronized reset level through a two-stage synchronizer of its own"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.core_ack", "u_ring.ring_req"]
reason = "four-phase request and acknowledge levels of the ring crossing"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.core_status", "u_cfg.core_rdata"]
to = ["u_ring.frame_status", "u_ring.frame_data"]
reason = "held read data and status, loaded before the acknowledge rises and captured only after the synchronized acknowledge has risen"

[[crossing]]
scheme = "qualified"
from = ["u_ring.ring_write", "u_ring.ring_addr", "u_ring.ring_wdata"]
reason = "held request fields, loaded before the request rises and used only after the synchronized request has risen"

# Structure
[[allow]]
what = "constant_output"
names = ["match_tdata[63]"]
reason = "bit 63 of every match and trailer beat is 0 by the beat format"

[[allow]]
what = "unread_input"
names = [
  # its_tdata[167:144], c10
  "its_tdata[144]", "its_tdata[145]", "its_tdata[146]", "its_tdata[147]", "its_tdata[148]", "its_tdata[149]",
  "its_tdata[150]", "its_tdata[151]", "its_tdata[152]", "its_tdata[153]", "its_tdata[154]", "its_tdata[155]",
  "its_tdata[156]", "its_tdata[157]", "its_tdata[158]", "its_tdata[159]", "its_tdata[160]", "its_tdata[161]",
  "its_tdata[162]", "its_tdata[163]", "its_tdata[164]", "its_tdata[165]", "its_tdata[166]", "its_tdata[167]",
  # its_tdata[239:216], c21
  "its_tdata[216]", "its_tdata[217]", "its_tdata[218]", "its_tdata[219]", "its_tdata[220]", "its_tdata[221]",
  "its_tdata[222]", "its_tdata[223]", "its_tdata[224]", "its_tdata[225]", "its_tdata[226]", "its_tdata[227]",
  "its_tdata[228]", "its_tdata[229]", "its_tdata[230]", "its_tdata[231]", "its_tdata[232]", "its_tdata[233]",
  "its_tdata[234]", "its_tdata[235]", "its_tdata[236]", "its_tdata[237]", "its_tdata[238]", "its_tdata[239]",
  # its_tdata[287:264], c30
  "its_tdata[264]", "its_tdata[265]", "its_tdata[266]", "its_tdata[267]", "its_tdata[268]", "its_tdata[269]",
  "its_tdata[270]", "its_tdata[271]", "its_tdata[272]", "its_tdata[273]", "its_tdata[274]", "its_tdata[275]",
  "its_tdata[276]", "its_tdata[277]", "its_tdata[278]", "its_tdata[279]", "its_tdata[280]", "its_tdata[281]",
  "its_tdata[282]", "its_tdata[283]", "its_tdata[284]", "its_tdata[285]", "its_tdata[286]", "its_tdata[287]",
  # its_tdata[335:312], c32
  "its_tdata[312]", "its_tdata[313]", "its_tdata[314]", "its_tdata[315]", "its_tdata[316]", "its_tdata[317]",
  "its_tdata[318]", "its_tdata[319]", "its_tdata[320]", "its_tdata[321]", "its_tdata[322]", "its_tdata[323]",
  "its_tdata[324]", "its_tdata[325]", "its_tdata[326]", "its_tdata[327]", "its_tdata[328]", "its_tdata[329]",
  "its_tdata[330]", "its_tdata[331]", "its_tdata[332]", "its_tdata[333]", "its_tdata[334]", "its_tdata[335]",
  # its_tdata[383:360], c40
  "its_tdata[360]", "its_tdata[361]", "its_tdata[362]", "its_tdata[363]", "its_tdata[364]", "its_tdata[365]",
  "its_tdata[366]", "its_tdata[367]", "its_tdata[368]", "its_tdata[369]", "its_tdata[370]", "its_tdata[371]",
  "its_tdata[372]", "its_tdata[373]", "its_tdata[374]", "its_tdata[375]", "its_tdata[376]", "its_tdata[377]",
  "its_tdata[378]", "its_tdata[379]", "its_tdata[380]", "its_tdata[381]", "its_tdata[382]", "its_tdata[383]",
  # its_tdata[407:384], c41
  "its_tdata[384]", "its_tdata[385]", "its_tdata[386]", "its_tdata[387]", "its_tdata[388]", "its_tdata[389]",
  "its_tdata[390]", "its_tdata[391]", "its_tdata[392]", "its_tdata[393]", "its_tdata[394]", "its_tdata[395]",
  "its_tdata[396]", "its_tdata[397]", "its_tdata[398]", "its_tdata[399]", "its_tdata[400]", "its_tdata[401]",
  "its_tdata[402]", "its_tdata[403]", "its_tdata[404]", "its_tdata[405]", "its_tdata[406]", "its_tdata[407]",
  # its_tdata[455:432], c43
  "its_tdata[432]", "its_tdata[433]", "its_tdata[434]", "its_tdata[435]", "its_tdata[436]", "its_tdata[437]",
  "its_tdata[438]", "its_tdata[439]", "its_tdata[440]", "its_tdata[441]", "its_tdata[442]", "its_tdata[443]",
  "its_tdata[444]", "its_tdata[445]", "its_tdata[446]", "its_tdata[447]", "its_tdata[448]", "its_tdata[449]",
  "its_tdata[450]", "its_tdata[451]", "its_tdata[452]", "its_tdata[453]", "its_tdata[454]", "its_tdata[455]",
  # its_tdata[487:482], flag bits
  "its_tdata[482]", "its_tdata[483]", "its_tdata[484]", "its_tdata[485]", "its_tdata[486]", "its_tdata[487]",
  # its_tdata[511:496], flag bits
  "its_tdata[496]", "its_tdata[497]", "its_tdata[498]", "its_tdata[499]", "its_tdata[500]", "its_tdata[501]",
  "its_tdata[502]", "its_tdata[503]", "its_tdata[504]", "its_tdata[505]", "its_tdata[506]", "its_tdata[507]",
  "its_tdata[508]", "its_tdata[509]", "its_tdata[510]", "its_tdata[511]",
  # tpc_tdata[167:144], c10
  "tpc_tdata[144]", "tpc_tdata[145]", "tpc_tdata[146]", "tpc_tdata[147]", "tpc_tdata[148]", "tpc_tdata[149]",
  "tpc_tdata[150]", "tpc_tdata[151]", "tpc_tdata[152]", "tpc_tdata[153]", "tpc_tdata[154]", "tpc_tdata[155]",
  "tpc_tdata[156]", "tpc_tdata[157]", "tpc_tdata[158]", "tpc_tdata[159]", "tpc_tdata[160]", "tpc_tdata[161]",
  "tpc_tdata[162]", "tpc_tdata[163]", "tpc_tdata[164]", "tpc_tdata[165]", "tpc_tdata[166]", "tpc_tdata[167]",
  # tpc_tdata[239:216], c21
  "tpc_tdata[216]", "tpc_tdata[217]", "tpc_tdata[218]", "tpc_tdata[219]", "tpc_tdata[220]", "tpc_tdata[221]",
  "tpc_tdata[222]", "tpc_tdata[223]", "tpc_tdata[224]", "tpc_tdata[225]", "tpc_tdata[226]", "tpc_tdata[227]",
  "tpc_tdata[228]", "tpc_tdata[229]", "tpc_tdata[230]", "tpc_tdata[231]", "tpc_tdata[232]", "tpc_tdata[233]",
  "tpc_tdata[234]", "tpc_tdata[235]", "tpc_tdata[236]", "tpc_tdata[237]", "tpc_tdata[238]", "tpc_tdata[239]",
  # tpc_tdata[287:264], c30
  "tpc_tdata[264]", "tpc_tdata[265]", "tpc_tdata[266]", "tpc_tdata[267]", "tpc_tdata[268]", "tpc_tdata[269]",
  "tpc_tdata[270]", "tpc_tdata[271]", "tpc_tdata[272]", "tpc_tdata[273]", "tpc_tdata[274]", "tpc_tdata[275]",
  "tpc_tdata[276]", "tpc_tdata[277]", "tpc_tdata[278]", "tpc_tdata[279]", "tpc_tdata[280]", "tpc_tdata[281]",
  "tpc_tdata[282]", "tpc_tdata[283]", "tpc_tdata[284]", "tpc_tdata[285]", "tpc_tdata[286]", "tpc_tdata[287]",
  # tpc_tdata[335:312], c32
  "tpc_tdata[312]", "tpc_tdata[313]", "tpc_tdata[314]", "tpc_tdata[315]", "tpc_tdata[316]", "tpc_tdata[317]",
  "tpc_tdata[318]", "tpc_tdata[319]", "tpc_tdata[320]", "tpc_tdata[321]", "tpc_tdata[322]", "tpc_tdata[323]",
  "tpc_tdata[324]", "tpc_tdata[325]", "tpc_tdata[326]", "tpc_tdata[327]", "tpc_tdata[328]", "tpc_tdata[329]",
  "tpc_tdata[330]", "tpc_tdata[331]", "tpc_tdata[332]", "tpc_tdata[333]", "tpc_tdata[334]", "tpc_tdata[335]",
  # tpc_tdata[383:360], c40
  "tpc_tdata[360]", "tpc_tdata[361]", "tpc_tdata[362]", "tpc_tdata[363]", "tpc_tdata[364]", "tpc_tdata[365]",
  "tpc_tdata[366]", "tpc_tdata[367]", "tpc_tdata[368]", "tpc_tdata[369]", "tpc_tdata[370]", "tpc_tdata[371]",
  "tpc_tdata[372]", "tpc_tdata[373]", "tpc_tdata[374]", "tpc_tdata[375]", "tpc_tdata[376]", "tpc_tdata[377]",
  "tpc_tdata[378]", "tpc_tdata[379]", "tpc_tdata[380]", "tpc_tdata[381]", "tpc_tdata[382]", "tpc_tdata[383]",
  # tpc_tdata[407:384], c41
  "tpc_tdata[384]", "tpc_tdata[385]", "tpc_tdata[386]", "tpc_tdata[387]", "tpc_tdata[388]", "tpc_tdata[389]",
  "tpc_tdata[390]", "tpc_tdata[391]", "tpc_tdata[392]", "tpc_tdata[393]", "tpc_tdata[394]", "tpc_tdata[395]",
  "tpc_tdata[396]", "tpc_tdata[397]", "tpc_tdata[398]", "tpc_tdata[399]", "tpc_tdata[400]", "tpc_tdata[401]",
  "tpc_tdata[402]", "tpc_tdata[403]", "tpc_tdata[404]", "tpc_tdata[405]", "tpc_tdata[406]", "tpc_tdata[407]",
  # tpc_tdata[455:432], c43
  "tpc_tdata[432]", "tpc_tdata[433]", "tpc_tdata[434]", "tpc_tdata[435]", "tpc_tdata[436]", "tpc_tdata[437]",
  "tpc_tdata[438]", "tpc_tdata[439]", "tpc_tdata[440]", "tpc_tdata[441]", "tpc_tdata[442]", "tpc_tdata[443]",
  "tpc_tdata[444]", "tpc_tdata[445]", "tpc_tdata[446]", "tpc_tdata[447]", "tpc_tdata[448]", "tpc_tdata[449]",
  "tpc_tdata[450]", "tpc_tdata[451]", "tpc_tdata[452]", "tpc_tdata[453]", "tpc_tdata[454]", "tpc_tdata[455]",
  # tpc_tdata[487:482], flag bits
  "tpc_tdata[482]", "tpc_tdata[483]", "tpc_tdata[484]", "tpc_tdata[485]", "tpc_tdata[486]", "tpc_tdata[487]",
  # tpc_tdata[511:496], flag bits
  "tpc_tdata[496]", "tpc_tdata[497]", "tpc_tdata[498]", "tpc_tdata[499]", "tpc_tdata[500]", "tpc_tdata[501]",
  "tpc_tdata[502]", "tpc_tdata[503]", "tpc_tdata[504]", "tpc_tdata[505]", "tpc_tdata[506]", "tpc_tdata[507]",
  "tpc_tdata[508]", "tpc_tdata[509]", "tpc_tdata[510]", "tpc_tdata[511]",
]
reason = "the transport reads the parameters, the diagonal covariance terms, c20, c31 and c42, and the null, first and segment flags; the beat format's other covariance terms (c10, c21, c30, c32, c40, c41, c43) and flag bits 487:482 and 511:496 are not read"
