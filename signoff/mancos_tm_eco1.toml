include = "signoff/mancos_tm.limits.toml"
design = "eco/design.json"

# The timing audit of the layout with 1,117 clock gates had written half as
# many lines as that of release 1.2 when its 60 minutes ran out (r21), so
# every time-out is doubled.
patience = 2

[vars]
build = "build/mancos_tm_eco1"

# The patched RTL's synthesis, and the layout of the ECO on the release 1.3 database
[files]
synth = "$build/1_synth.v"
def = "$build/8_eco1.def"
gds = "$build/8_eco1.gds"

# Only the patch may differ from the release 1.3 database
# M8, M9 and V8 hold only the grid's straps and vias.
[frozen]
start = "build/mancos_tm/7_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9", "V8"]
reason = "functional ECO that adds CANDIDATES_UNDER_CUT"
except = [
  # New sinks and the new clock gate with its buffer: the counter, its step and snapshot registers, and the decode
  "u_cfg.sel_under_cut*",
  "u_dispatch.candidates_under_cut*",
  "u_dispatch.step_under_cut*",
  "u_dispatch.u_counter_under_cut.*",
  # Cells of the patched cones that drive nothing after the patch (the read data's bits 0 and 1, which
  # carry the new ID, the status, and repair buffers of the old read data inputs), as the ECO round lists
  # them in its changes report
  "rebuffer1667",
  "rebuffer2529",
  "rebuffer9914",
  "u_cfg._03644_",
  "u_cfg._03665_",
  "u_cfg._03666_",
  "u_cfg._03689_",
  "u_cfg._03690_",
  "u_cfg._03691_",
  "u_cfg._03695_",
  "u_cfg._04577_",
  "u_cfg._05100_",
  "u_cfg._05105_",
  "u_cfg._05173_",
  "u_cfg._05247_",
  "u_cfg._05248_",
  "u_cfg._05290_",
  "u_cfg._05291_",
  "u_cfg._05292_",
  "u_cfg._05293_",
  "u_cfg._05299_",
  "u_cfg._05300_",
  "u_cfg._05301_",
  "u_cfg._05302_",
  "u_cfg._05303_",
  "u_cfg._05561_",
  "u_cfg._05562_",
  "u_cfg._05563_",
  "u_cfg._05564_",
  "u_cfg._05565_",
  "u_cfg._05620_",
  "u_cfg._05658_",
  "u_cfg._05668_",
  "u_cfg._05718_",
  "u_cfg._05748_",
  "u_cfg._05749_",
  "u_cfg._05750_",
  "u_cfg._05751_",
  "u_cfg._05781_",
  "u_cfg._05782_",
  "u_cfg._05783_",
  "u_cfg._05784_",
  "u_cfg._05785_",
  "u_cfg._05814_",
  "u_cfg._05815_",
  "u_cfg._05816_",
  "u_cfg._05817_",
  "u_cfg._05844_",
  "u_cfg._05852_",
  "u_cfg._05853_",
  "u_cfg._05856_",
  "u_cfg._05857_",
  "u_cfg._05869_",
  "u_cfg._05870_",
  "u_cfg._05871_",
  "u_cfg._05881_",
  "u_cfg._05882_",
  "u_cfg._05900_",
  "u_cfg._05901_",
  "u_cfg._05933_",
  "u_cfg._05956_",
]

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

# Targets of the ECO
[[goal]]
figure = "cells_added"
max = 800

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.0

[[goal]]
figure = "hold_slack_func_SS_ns"
min = 0.006

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.006

[[goal]]
figure = "port_skew_ns"
max = 0.03545

# Release 1.3 drew 202.658 mW on the workload (r25); the ECO may add 0.5 mW.
[[goal]]
figure = "power_mw"
max = 203.158
