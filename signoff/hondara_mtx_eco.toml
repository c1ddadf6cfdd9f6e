include = "signoff/hondara_mtx.limits.toml"
name = "hondara_mtx-eco"
# release 1.4: the sources of release 1.3 with the patches of eco/, as the
# build copies them, and the ECO on release 1.3's routed database
design = "build/eco/src/design.json"

[files]
synth = "build/eco/synth/hondara_mtx.synth.v"
def = "build/eco/final/hondara_mtx.def"
gds = "build/eco/final/hondara_mtx.gds"

# the kit without M8, M9 and the pad layers, as the layout was made
[platform]
lef = ["build/flow/platform/asap7_m7/lef/asap7_tech_1x_201209.lef",
       "build/flow/platform/asap7_m7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "build/flow/platform/asap7_m7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

[[mode]]
name = "func"
sdc = ["constraints/hondara_mtx.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hondara_mtx.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# resets: each pin enters its own two-flop synchronizer, and the core pin a
# second one in the trace domain
[[crossing]]
scheme = "reset"
from = ["trace_rst_n"]
to = ["u_obs_fifo.u_trace_rst_sync.stage1"]
modes = ["func"]
reason = "asynchronous reset pin, synchronized into the trace domain"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_obs_fifo.u_core_rst_sync.stage1", "u_obs_fifo.u_core_rst_trace_sync.stage1"]
modes = ["func"]
reason = "asynchronous reset pin, synchronized into the core and the trace domain"

# handshake levels between the domains
[[crossing]]
scheme = "synchroniser"
from = ["u_obs_fifo.core_request", "u_obs_fifo.stop_write", "u_obs_fifo.flush_ack"]
to = ["u_obs_fifo.u_request_sync.stage1", "u_obs_fifo.u_stop_sync.stage1", "u_obs_fifo.u_ack_sync.stage1"]
reason = "request, stop and acknowledge are levels held until the other side answers"

# FIFO pointers, cleared through the flush
[[crossing]]
scheme = "synchroniser"
from = ["u_obs_fifo.write_gray"]
to = ["u_obs_fifo.u_write_gray_sync.stage1"]
gated_by = ["u_obs_fifo.flush_ack"]
reason = "Gray-coded write pointer; the core's flush acknowledge clears its synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_obs_fifo.read_gray"]
to = ["u_obs_fifo.u_read_gray_sync.stage1"]
gated_by = ["u_obs_fifo.stop_write", "u_obs_fifo.u_ack_sync.stage2"]
reason = "Gray-coded read pointer; the trace side's stop and the synchronized acknowledge clear its synchronizer"

# FIFO words
[[crossing]]
scheme = "qualified"
from = ["u_obs_fifo.storage"]
reason = "the core reads a word only after the write pointer that follows it has passed u_write_gray_sync"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement and again in clock-tree order after the tree"

[power]
workload = "test=workload"

# The ECO starts from release 1.3's routed database as make rebuilds it.
# It is metal-only: every cell, fill included, keeps its master and place,
# and the spare cells are only rewired. The netlist, logic and clock tree
# change with the function, and the router rewires the touched nets on any
# signal layer. The start is the DEF that the flow writes from that
# database, since sign-off's layout reader takes no database of the newer
# revision that the router writes.
[frozen]
start = "build/flow/final/hondara_mtx.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]

[[goal]]
figure = "cells_added"
max = 0
[[goal]]
figure = "cells_removed"
max = 0
[[goal]]
figure = "cells_moved"
max = 0
[[goal]]
figure = "cells_resized"
max = 0

# release 1.3's targets that the sign-off run measures; the rest are the
# project's own checks, run on this layout by make signoff
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0
[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0
[[goal]]
figure = "hold_slack_func_SS_ns"
min = 0
[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0
[[goal]]
figure = "hold_slack_shift_SS_ns"
min = 0
[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0
[[goal]]
figure = "ir_drop_pct"
max = 3.0
