# =============================================================================
# pagg_top.toml    Sign-off configuration of the top level
# =============================================================================

include  = "signoff/pagg_top.limits.toml"
design   = "designs/pagg_top.json"
patience = 3

[files]
synth = "build/synth/pagg_top/synth.v"
def   = "build/pnr/pagg_top/final.def"
gds   = "build/pnr/pagg_top/final.gds"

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
sdc  = ["constraints/pagg_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pagg_top.shift.sdc"]

# -----------------------------------------------------------------------------
# Macros and the hardened slice
# -----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "pagg_slice"
lef  = "build/pnr/pagg_slice/pagg_slice.lef"
gds  = "build/pnr/pagg_slice/final.gds"
lib  = { slow = "build/pnr/pagg_slice/pagg_slice_SS.lib", typical = "build/pnr/pagg_slice/pagg_slice_TT.lib", fast = "build/pnr/pagg_slice/pagg_slice_FF.lib" }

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
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "both reset pins are asynchronous and each is synchronized in two stages"
