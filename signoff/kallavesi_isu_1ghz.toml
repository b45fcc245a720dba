# ----------------------------------------------------------------------------
# kallavesi_isu_1ghz.toml  Sign-off configuration of the 1 GHz grade
# ----------------------------------------------------------------------------

include = "signoff/kallavesi_isu_1ghz.limits.toml"
design  = "design_1ghz.json"
patience = 4

[files]
synth = "build/flow/kallavesi_isu/1_synth.v"
odb   = "build/flow/kallavesi_isu/6_final.odb"
gds   = "build/flow/kallavesi_isu/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func_1ghz.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name = "fakeram_256x64"

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# ============================================================================
# Test logic added after synthesis
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by the flow after global placement"

# ============================================================================
# Resets
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "l2_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, released through two-stage synchronizers"

# ============================================================================
# Scan ports in functional mode
# ============================================================================

# Scan inputs and outputs are timed in functional mode with the bundle
# input's budgets, as they leave and enter the block beside the bnd_ pins.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.40]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5
