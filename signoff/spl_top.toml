# ==============================================================================
# spl_top.toml
# Sign-off configuration of the top level
# ==============================================================================

include = "signoff/spl_top.limits.toml"
design  = "design.json"
name    = "spl_top-$variant"

# Tool time-outs are scaled for a level of this size
patience = 4

[vars]
variant = "base"
stage   = "6_final"

# ------------------------------------------------------------------------------
# Flow results
# ------------------------------------------------------------------------------

[files]
synth = "build/flow/top/results/asap7/spl_top/base/1_2_yosys.v"
odb   = "build/flow/top/results/asap7/spl_top/base/$stage.odb"
gds   = "build/flow/top/results/asap7/spl_top/base/6_final.gds"

# ------------------------------------------------------------------------------
# Memories (the kit's models are wrong or missing)
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/spl_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/spl_top_shift.sdc"]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan ports carry data only in shift mode
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.0]
output_ns = [0.0, 0.0]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "host_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins into the three-flop reset synchronizers"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "host_rst_n"]
modes  = ["shift"]
reason = "test mode takes the reset pins past the synchronizers for scan control"

[[crossing]]
scheme = "synchroniser"
from   = ["u_skew.u_fifo.take_gray*", "u_skew.u_fifo.write_gray*", "u_skew.u_fifo.host_need*", "u_skew.u_fifo.host_ack*", "u_skew.u_fifo.core_req*"]
reason = "Gray pointers and reset handshake levels of the skew FIFO"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace plain flops at the floorplan, and the chains are stitched after placement"


# ------------------------------------------------------------------------------
# Lane partition
# ------------------------------------------------------------------------------

[[macro]]
name = "spl_lane"
lef  = "build/flow/views/spl_lane.lef"
gds  = "build/flow/lane/results/asap7/spl_lane/eco/6_final.gds"
lib  = { slow = "build/flow/views/spl_lane_slow.lib", typical = "build/flow/views/spl_lane_typical.lib", fast = "build/flow/views/spl_lane_fast.lib" }
