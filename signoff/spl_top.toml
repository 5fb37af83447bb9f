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
# flow variant of the top: the closed top by default (make top-eco-vt);
# base, eco and eco2 for the stages whose extraction the next ECO reads
result  = "eco-vt"
# flow variant of the lane that the top takes (the ECO result by default)
lane    = "eco2"

# ------------------------------------------------------------------------------
# Flow results
# ------------------------------------------------------------------------------

[files]
synth = "build/flow/top/results/asap7/spl_top/base/1_2_yosys.v"
odb   = "build/flow/top/results/asap7/spl_top/$result/$stage.odb"
gds   = "build/flow/top/results/asap7/spl_top/$result/6_final.gds"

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
input_ns  = [0.0, 0.050]
output_ns = [0.0, 0.050]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "host_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins into the three-flop reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_skew.u_fifo.take_gray*", "u_skew.u_fifo.write_gray*", "u_skew.u_fifo.host_need*", "u_skew.u_fifo.host_ack*", "u_skew.u_fifo.core_req*"]
reason = "Gray pointers and reset handshake levels of the skew FIFO"

# The top bit of a Gray pointer equals the top bit of its binary count, and
# synthesis keeps one register for both.
[[crossing]]
scheme = "synchroniser"
from   = ["u_skew.u_fifo.take_bin[3]", "u_skew.u_fifo.write_bin[3]"]
reason = "top bit of the skew FIFO's Gray pointers, merged with the binary count's top bit"

[[crossing]]
scheme = "qualified"
from   = ["u_skew.u_fifo.entry[*].data"]
to     = ["u_skew.u_port.data_q"]
reason = "skew FIFO words, read by the host side only once the synchronized write pointer shows them written"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace plain flops at the floorplan, and the chains are stitched after placement"


# ------------------------------------------------------------------------------
# Constant outputs
# ------------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["skew_data[9]", "skew_data[10]", "skew_data[11]", "skew_data[12]",
          "skew_data[13]", "skew_data[14]", "skew_data[15]", "skew_data[32]",
          "skew_data[33]", "skew_data[34]", "skew_data[35]", "skew_data[36]",
          "skew_data[37]", "skew_data[38]", "skew_data[39]", "skew_data[40]",
          "skew_data[41]", "skew_data[42]", "skew_data[43]", "skew_data[44]",
          "skew_data[45]", "skew_data[46]", "skew_data[47]", "skew_data[48]",
          "skew_data[49]", "skew_data[50]", "skew_data[51]", "skew_data[52]",
          "skew_data[53]", "skew_data[54]", "skew_data[55]", "skew_data[56]",
          "skew_data[57]", "skew_data[58]", "skew_data[59]", "skew_data[60]",
          "skew_data[61]", "skew_data[62]", "skew_data[63]"]
reason = "reserved fields of the skew report word (bits 15:9 and 63:32) are 0 by the interface"

# ------------------------------------------------------------------------------
# Lane partition
# ------------------------------------------------------------------------------

[[macro]]
name = "spl_lane"
lef  = "build/flow/views/spl_lane.lef"
gds  = "build/flow/lane/results/asap7/spl_lane/$lane/6_final.gds"
lib  = { slow = "build/flow/views/spl_lane_slow.lib", typical = "build/flow/views/spl_lane_typical.lib", fast = "build/flow/views/spl_lane_fast.lib" }
# the lane's own sign-off run of the same GDS (signoff run
# signoff/spl_lane.toml -D result=$lane --out build/signoff/spl_lane-$lane)
report = "build/signoff/spl_lane-$lane/report.json"
