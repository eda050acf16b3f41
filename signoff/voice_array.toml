# ==============================================================================
# voice_array.toml  Sign-off configuration of the voice array
# ==============================================================================

include = "signoff/voice_array.limits.toml"
design  = "design.json"

# About 80,000 placed cells and 14 macros: every tool gets three times its
# default time-out.
patience = 3

# The control clock is divided from the core clock outside the block, and
# its rising edges coincide with every other core edge.
related_clocks = [["core_clk", "ctrl_clk"]]

# The flow's build folder; a trial run elsewhere is judged with -D build=FOLDER.
[vars]
build = "build/flow"

[files]
synth = "$build/1_synth.v"
odb   = "$build/6_final.odb"
gds   = "$build/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The workload run prints the window of its measured frames.
[power]
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Test port budgets
# ------------------------------------------------------------------------------

# The test ports have no budget in the specification. At speed the BIST ports
# and scan outputs get half a core period, and the scan inputs are held low;
# in scan shift every port gets a quarter of the tester period.
[[timing.port]]
name      = ["bist_start", "bist_done", "bist_fail", "scan_out*"]
modes     = ["func", "bist"]
input_ns  = [0.0, 4.255]
output_ns = [0.0, 4.255]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "other"
from   = ["rst_n", "ctrl_rst_n"]
modes  = ["shift"]
reason = "the tester holds both resets released in scan shift, and test_mode passes them around the synchronizers"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ctrl_rst_n"]
stages = 3
modes  = ["func", "bist"]
reason = "each reset pin is asserted and released through a three-stage synchronizer of its own domain"

# ------------------------------------------------------------------------------
# Inserted logic
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the flops after synthesis and the chains are stitched in layout"

# ------------------------------------------------------------------------------
# Allowed structures
# ------------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "a lockup latch joins the core and control parts of a scan chain and holds the shifted bit for half a period"
