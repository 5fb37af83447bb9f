# ==============================================================================
# spl_lane.toml
# Sign-off configuration of the lane partition
# ==============================================================================

include = "signoff/spl_lane.limits.toml"
design  = "designs/spl_lane.json"
name    = "spl_lane-$variant"

# Tool time-outs are scaled for a level of this size
patience = 2

[vars]
variant = "base"
stage   = "6_final"
result  = "eco2"

# ------------------------------------------------------------------------------
# Flow results
# ------------------------------------------------------------------------------

[files]
synth = "build/flow/lane/results/asap7/spl_lane/base/1_2_yosys.v"
odb   = "build/flow/lane/results/asap7/spl_lane/$result/$stage.odb"
gds   = "build/flow/lane/results/asap7/spl_lane/$result/6_final.gds"

# ------------------------------------------------------------------------------
# Memories (the kit's models are wrong or missing)
# ------------------------------------------------------------------------------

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
