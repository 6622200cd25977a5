# ============================================================================
# ste.toml : sign-off configuration of the flat ste level
# ============================================================================

include = "signoff/ste.limits.toml"
design  = "design.json"
patience = 3

# ----------------------------------------------------------------------------
# Built views
# ----------------------------------------------------------------------------
[files]
synth = "build/flow/results/asap7/ste/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/ste/base/6_final.odb"
gds   = "build/flow/results/asap7/ste/base/6_final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_256x32"
model = ["tb/fakeram7_256x32_model.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/fakeram_256x64_model.v"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/ste_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ste_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/ste_capture.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/ste_mbist.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; scan_out is tied low until then"
