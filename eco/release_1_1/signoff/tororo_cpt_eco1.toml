# ==============================================================================
# tororo_cpt_eco1.toml : sign-off configuration of the first ECO
# ==============================================================================

include = "signoff/tororo_cpt_eco1.limits.toml"
design  = "eco/design.json"

# The netlist of the patched RTL, synthesized as release 1.0 was
[files]
synth = "build/tororo_cpt_eco1/synth/tororo_cpt.v"
def   = "build/tororo_cpt_eco1/final/tororo_cpt.def"
gds   = "build/tororo_cpt_eco1/final/tororo_cpt.gds"

# ------------------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------------------

# The ECO starts from the final layout of release 1.0, after its Vt recovery.
# The change adds one gate on data nets and no register, so the clock tree is
# kept, and it removes no logic cell, so placement is kept too.
[frozen]
start  = "build/tororo_cpt/final/tororo_cpt.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "functional ECO of release 1.0 (design review item P5)"

# Targets from the size of the change. One OR2 is added. It takes the sites of
# the nearest run of fill cells in one row, so at most the six fill cells that
# its six sites can hold are removed, and what the run leaves beyond the gate,
# less than a DECAPx10 of 22 sites, is filled again with at most 11 cells. Only
# the three nets at the gate's pins are routed again.
[[goal]]
figure = "cells_added"
max    = 12

[[goal]]
figure = "cells_removed"
max    = 6

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 3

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
model = ["build/tororo_cpt_eco1/src/tb/models/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["build/tororo_cpt_eco1/src/tb/models/fakeram_256x64.sv"]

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
          "u_control.u_ring.status_request"]
stages = 2
reason = "four-phase request levels from the ring to the core"

[[crossing]]
scheme = "synchroniser"
from   = ["u_control.cfg_ack", "u_control.config_wait", "u_control.desc_ack",
          "u_control.status_ack"]
stages = 2
reason = "four-phase acknowledge and wait levels from the core to the ring"

[[crossing]]
scheme = "qualified"
from   = ["u_control.u_ring.cfg_held*", "u_control.u_ring.desc_user*",
          "u_control.u_ring.desc_data*"]
reason = "configuration and descriptor banks, held from before the request rises until the acknowledge is seen"

[[crossing]]
scheme = "qualified"
from   = ["u_control.status_held*"]
reason = "status snapshot, held from before the request rises until the acknowledge is seen"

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
# Faults of the project's own checks
# ------------------------------------------------------------------------------

# The ECO uses the model checks and the four-state run of release 1.0's
# sources, so the same planted faults judge them.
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
