# =============================================================================
# pagg_slice_1g.toml    Sign-off configuration of the slice, 1 GHz grade
# =============================================================================

include = "signoff/pagg_slice_1g.limits.toml"
design  = "designs/pagg_slice_1g.json"

[files]
synth = "build/synth/pagg_slice/synth.v"
def   = "build/pnr/pagg_slice_1g/final.def"
gds   = "build/pnr/pagg_slice_1g/final.gds"

# -----------------------------------------------------------------------------
# Restricted library: RVT and LVT only
# -----------------------------------------------------------------------------
[platform]
lef = ["build/lib/lef/asap7_tech_1x_201209.lef",
       "build/lib/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "build/lib/lef/asap7sc7p5t_28_L_1x_220121a.lef"]
gds = ["build/lib/gds/asap7sc7p5t_28_R_220121a.gds",
       "build/lib/gds/asap7sc7p5t_28_L_220121a.gds"]

[[corner]]
name = "SS"
role = "slow"
rc   = "max"
lib  = ["build/lib/lib/*_RVT_SS_*.lib", "build/lib/lib/*_LVT_SS_*.lib"]

[[corner]]
name = "TT"
role = "typical"
rc   = "nom"
lib  = ["build/lib/lib/*_RVT_TT_*.lib", "build/lib/lib/*_LVT_TT_*.lib"]

[[corner]]
name = "FF"
role = "fast"
rc   = "min"
lib  = ["build/lib/lib/*_RVT_FF_*.lib", "build/lib/lib/*_LVT_FF_*.lib"]

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/pagg_slice_1g.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pagg_slice_1g.shift.sdc"]

# -----------------------------------------------------------------------------
# Port budgets, 50% in func and 40% in shift. Inputs arrive at least 20 ps
# after the mean register arrival (specification, section 8.3), which is 2%
# of the 1 ns period.
# -----------------------------------------------------------------------------
[[timing.port]]
name       = ["*"]
modes      = ["func"]
input_pct  = [2.0, 50.0]
output_pct = [0.0, 50.0]
against    = "mean"

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.2, 40.0]
output_pct = [0.0, 40.0]
against    = "mean"

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# The staging SRAMs belong to the top, which the testbench builds around the slice
[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

# -----------------------------------------------------------------------------
# Scan, inserted after synthesis
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan cells after the floorplan and stitched after global placement"

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
modes  = ["func"]
reason = "the reset pin is asynchronous and is synchronized in two stages"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
modes  = ["shift"]
reason = "scan_en is free in shift, so the reset pin reaches the first stage of its two-stage synchronizer in this mode as well"
