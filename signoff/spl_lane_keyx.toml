# ==============================================================================
# spl_lane_keyx.toml
# Sign-off configuration of the lane partition, revision keyx
# ==============================================================================

# The design file is written by make keyx-src and names the patched copy
include = "signoff/spl_lane.limits.toml"
design  = "build/keyx/designs/spl_lane.json"
name    = "spl_lane-$variant"

# Tool time-outs are scaled for a level of this size
patience = 2

[vars]
variant = "keyx"
stage   = "6_final"
# flow variant of the lane: the ECO result by default, keyx for the flow's
# own finished lane (whose extraction the ECO reads)
result  = "keyx-eco"

# ------------------------------------------------------------------------------
# Flow results
# ------------------------------------------------------------------------------

[files]
synth = "build/flow/lane/results/asap7/spl_lane/keyx/1_2_yosys.v"
odb   = "build/flow/lane/results/asap7/spl_lane/$result/$stage.odb"
gds   = "build/flow/lane/results/asap7/spl_lane/$result/6_final.gds"

# ------------------------------------------------------------------------------
# Frozen base
# ------------------------------------------------------------------------------

[frozen]
start  = "build/flow/lane/results/asap7/spl_lane/eco2/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the revision keyx is placed in the outline of the base and keeps every pin of it"

# ------------------------------------------------------------------------------
# Memories (the kit's models are wrong or missing)
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["build/keyx/src/rtl/macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["build/keyx/src/rtl/macros/fakeram7_128x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["build/keyx/src/rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["build/keyx/src/rtl/macros/fakeregfile_128x64.v"]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/spl_lane_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/spl_lane_shift.sdc"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace plain flops at the floorplan, and the chains are stitched after placement"


# ------------------------------------------------------------------------------
# Port budgets (derived in the implementation document, section 5.3)
# ------------------------------------------------------------------------------

[[timing.port]]
name      = "rec_*"
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.600]

[[timing.port]]
name      = "line_*"
modes     = ["func"]
input_ns  = [0.0, 0.300]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = "skew_*"
modes     = ["func"]
output_ns = [0.0, 0.600]

[[timing.port]]
name      = "core_rst_n"
modes     = ["func"]
input_ns  = [0.0, 0.400]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
