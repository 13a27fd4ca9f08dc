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
names = ["its_tdata", "tpc_tdata"]
reason = "the transport reads only the parameters, the diagonal covariance terms, c20 and c31, and the null, first and segment flags; the other covariance terms and flag bits are ignored by the beat format"
