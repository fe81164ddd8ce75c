# ==============================================================================
# tororo_cpt.toml : sign-off configuration of the tracker macro
# ==============================================================================

include = "signoff/tororo_cpt.limits.toml"
design  = "design.json"

[files]
synth = "build/tororo_cpt/synth/tororo_cpt.v"
def   = "build/tororo_cpt/final/tororo_cpt.def"
gds   = "build/tororo_cpt/final/tororo_cpt.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tororo_cpt_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tororo_cpt_shift.sdc"]

# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# ------------------------------------------------------------------------------
# Crossings and asynchronous inputs
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n"]
stages = 3
reason = "core reset pin, synchronized on assertion and release by three plain flops"

[[crossing]]
scheme = "synchroniser"
from   = ["ring_rst_n"]
stages = 3
reason = "ring reset pin, synchronized on assertion and release by three plain flops"

[[crossing]]
scheme = "synchroniser"
from   = ["symbol_strobe"]
stages = 3
reason = "strobe pin, three-flop synchronizer ahead of the edge detector"

[[crossing]]
scheme = "synchroniser"
from   = ["u_control.u_ring.cfg_request", "u_control.u_ring.desc_request",
          "u_control.u_ring.status_request", "u_control.u_ring.header_count"]
stages = 2
reason = "four-phase request levels, and the Gray-coded count of the headers that have entered the node, from the ring to the core"

[[crossing]]
scheme = "synchroniser"
from   = ["u_control.cfg_ack", "u_control.cfg_reload", "u_control.desc_ack",
          "u_control.status_ack", "u_control.reload_count"]
stages = 2
reason = "four-phase acknowledge and reload request levels, and the Gray-coded header count sampled at the core's release, from the core to the ring"

[[crossing]]
scheme = "qualified"
from   = ["u_control.u_ring.cfg_held*", "u_control.u_ring.desc_user*",
          "u_control.u_ring.desc_data*"]
reason = "configuration and descriptor banks, loaded no later than the edge that raises the request and held until the acknowledge has fallen again"

[[crossing]]
scheme = "qualified"
from   = ["u_control.status_held*"]
reason = "status bank, loaded at the edge that raises the acknowledge and held until the request rises again, also through a core reset"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"

[[allow]]
what   = "unread_input"
names  = ["scan_mode"]
reason = "test-mode pin of the integration, unused because resets are synchronous and clock gates take scan_en"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
workload = "test=workload"

# ------------------------------------------------------------------------------
# Pilot intake of the uniform DM-RS symbol
# ------------------------------------------------------------------------------

# The locked minimum over the timeline run also holds the mixed symbol, whose
# short groups the Kalman engine paces, so it can't see a loss of a cycle at each
# group boundary of the uniform symbol (1,962). The uniform symbol alone must come
# within 0.5% of two elements a cycle (specification, section 6).
[[goal]]
figure = "bench_pilot_intake_uniform_milli"
min    = 1990

# ------------------------------------------------------------------------------
# Faults of the project's own checks
# ------------------------------------------------------------------------------

[[fault]]
name    = "model_ties_up"
patch   = "tests/faults/model_ties_up.patch"
command = "python3 -m model.selftest"
says    = "1 failed"

[[fault]]
name    = "slot_tready_no_reset"
patch   = "tests/faults/slot_tready_no_reset.patch"
command = "make four-state"
says    = "FOUR-STATE FAIL"
