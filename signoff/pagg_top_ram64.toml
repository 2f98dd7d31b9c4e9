# =============================================================================
# pagg_top_ram64.toml    Sign-off configuration, derivative on 64-bit SRAMs
# =============================================================================

include  = "signoff/pagg_top_ram64.limits.toml"
design   = "designs/pagg_top_ram64.json"
patience = 3

[files]
synth = "build/synth/pagg_top_ram64/synth.v"
def   = "build/pnr/pagg_top_ram64/final.def"
gds   = "build/pnr/pagg_top_ram64/final.gds"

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
sdc  = ["constraints/pagg_top_ram64.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pagg_top_ram64.shift.sdc"]

# -----------------------------------------------------------------------------
# Macros and the hardened slice
# -----------------------------------------------------------------------------
# The slices are the 800 MHz grade's blocks, as its own top reads them
[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "pagg_slice"
lef  = "build/pnr/pagg_slice/pagg_slice.lef"
gds  = "build/pnr/pagg_slice/final.gds"
lib  = { slow = "build/pnr/pagg_slice/pagg_slice_SS.lib", typical = "build/pnr/pagg_slice/pagg_slice_TT.lib", fast = "build/pnr/pagg_slice/pagg_slice_FF.lib" }

# -----------------------------------------------------------------------------
# Supply feeds
# -----------------------------------------------------------------------------
# Each rail is fed at bumps of 16 um on a 50 um array of its own, the VSS
# array offset by 25 um in both directions, as the grid was sized. The
# points lie on the M9 straps under each bump, 4 um apart.
[power]
# bump points begin: written by scripts/bump_sources.py, do not edit
sources.VDD = [
  ["M9", 18.170, 4.210], ["M9", 18.170, 8.210], ["M9", 18.170, 12.210], ["M9", 18.170, 16.210],
  ["M9", 18.170, 20.210], ["M9", 18.170, 54.210], ["M9", 18.170, 58.210], ["M9", 18.170, 62.210],
  ["M9", 18.170, 66.210], ["M9", 18.170, 70.210], ["M9", 18.170, 104.210], ["M9", 18.170, 108.210],
  ["M9", 18.170, 112.210], ["M9", 18.170, 116.210], ["M9", 18.170, 120.210], ["M9", 18.170, 154.210],
  ["M9", 18.170, 158.210], ["M9", 18.170, 162.210], ["M9", 18.170, 166.210], ["M9", 18.170, 170.210],
  ["M9", 24.420, 4.210], ["M9", 24.420, 8.210], ["M9", 24.420, 12.210], ["M9", 24.420, 16.210],
  ["M9", 24.420, 20.210], ["M9", 24.420, 54.210], ["M9", 24.420, 58.210], ["M9", 24.420, 62.210],
  ["M9", 24.420, 66.210], ["M9", 24.420, 70.210], ["M9", 24.420, 104.210], ["M9", 24.420, 108.210],
  ["M9", 24.420, 112.210], ["M9", 24.420, 116.210], ["M9", 24.420, 120.210], ["M9", 24.420, 154.210],
  ["M9", 24.420, 158.210], ["M9", 24.420, 162.210], ["M9", 24.420, 166.210], ["M9", 24.420, 170.210],
  ["M9", 30.670, 4.210], ["M9", 30.670, 8.210], ["M9", 30.670, 12.210], ["M9", 30.670, 16.210],
  ["M9", 30.670, 20.210], ["M9", 30.670, 54.210], ["M9", 30.670, 58.210], ["M9", 30.670, 62.210],
  ["M9", 30.670, 66.210], ["M9", 30.670, 70.210], ["M9", 30.670, 104.210], ["M9", 30.670, 108.210],
  ["M9", 30.670, 112.210], ["M9", 30.670, 116.210], ["M9", 30.670, 120.210], ["M9", 30.670, 154.210],
  ["M9", 30.670, 158.210], ["M9", 30.670, 162.210], ["M9", 30.670, 166.210], ["M9", 30.670, 170.210],
  ["M9", 68.170, 4.210], ["M9", 68.170, 8.210], ["M9", 68.170, 12.210], ["M9", 68.170, 16.210],
  ["M9", 68.170, 20.210], ["M9", 68.170, 54.210], ["M9", 68.170, 58.210], ["M9", 68.170, 62.210],
  ["M9", 68.170, 66.210], ["M9", 68.170, 70.210], ["M9", 68.170, 104.210], ["M9", 68.170, 108.210],
  ["M9", 68.170, 112.210], ["M9", 68.170, 116.210], ["M9", 68.170, 120.210], ["M9", 68.170, 154.210],
  ["M9", 68.170, 158.210], ["M9", 68.170, 162.210], ["M9", 68.170, 166.210], ["M9", 68.170, 170.210],
  ["M9", 74.420, 4.210], ["M9", 74.420, 8.210], ["M9", 74.420, 12.210], ["M9", 74.420, 16.210],
  ["M9", 74.420, 20.210], ["M9", 74.420, 54.210], ["M9", 74.420, 58.210], ["M9", 74.420, 62.210],
  ["M9", 74.420, 66.210], ["M9", 74.420, 70.210], ["M9", 74.420, 104.210], ["M9", 74.420, 108.210],
  ["M9", 74.420, 112.210], ["M9", 74.420, 116.210], ["M9", 74.420, 120.210], ["M9", 74.420, 154.210],
  ["M9", 74.420, 158.210], ["M9", 74.420, 162.210], ["M9", 74.420, 166.210], ["M9", 74.420, 170.210],
  ["M9", 80.670, 4.210], ["M9", 80.670, 8.210], ["M9", 80.670, 12.210], ["M9", 80.670, 16.210],
  ["M9", 80.670, 20.210], ["M9", 80.670, 54.210], ["M9", 80.670, 58.210], ["M9", 80.670, 62.210],
  ["M9", 80.670, 66.210], ["M9", 80.670, 70.210], ["M9", 80.670, 104.210], ["M9", 80.670, 108.210],
  ["M9", 80.670, 112.210], ["M9", 80.670, 116.210], ["M9", 80.670, 120.210], ["M9", 80.670, 154.210],
  ["M9", 80.670, 158.210], ["M9", 80.670, 162.210], ["M9", 80.670, 166.210], ["M9", 80.670, 170.210],
  ["M9", 118.170, 4.210], ["M9", 118.170, 8.210], ["M9", 118.170, 12.210], ["M9", 118.170, 16.210],
  ["M9", 118.170, 20.210], ["M9", 118.170, 54.210], ["M9", 118.170, 58.210], ["M9", 118.170, 62.210],
  ["M9", 118.170, 66.210], ["M9", 118.170, 70.210], ["M9", 118.170, 104.210], ["M9", 118.170, 108.210],
  ["M9", 118.170, 112.210], ["M9", 118.170, 116.210], ["M9", 118.170, 120.210], ["M9", 118.170, 154.210],
  ["M9", 118.170, 158.210], ["M9", 118.170, 162.210], ["M9", 118.170, 166.210], ["M9", 118.170, 170.210],
  ["M9", 124.420, 4.210], ["M9", 124.420, 8.210], ["M9", 124.420, 12.210], ["M9", 124.420, 16.210],
  ["M9", 124.420, 20.210], ["M9", 124.420, 54.210], ["M9", 124.420, 58.210], ["M9", 124.420, 62.210],
  ["M9", 124.420, 66.210], ["M9", 124.420, 70.210], ["M9", 124.420, 104.210], ["M9", 124.420, 108.210],
  ["M9", 124.420, 112.210], ["M9", 124.420, 116.210], ["M9", 124.420, 120.210], ["M9", 124.420, 154.210],
  ["M9", 124.420, 158.210], ["M9", 124.420, 162.210], ["M9", 124.420, 166.210], ["M9", 124.420, 170.210],
  ["M9", 130.670, 4.210], ["M9", 130.670, 8.210], ["M9", 130.670, 12.210], ["M9", 130.670, 16.210],
  ["M9", 130.670, 20.210], ["M9", 130.670, 54.210], ["M9", 130.670, 58.210], ["M9", 130.670, 62.210],
  ["M9", 130.670, 66.210], ["M9", 130.670, 70.210], ["M9", 130.670, 104.210], ["M9", 130.670, 108.210],
  ["M9", 130.670, 112.210], ["M9", 130.670, 116.210], ["M9", 130.670, 120.210], ["M9", 130.670, 154.210],
  ["M9", 130.670, 158.210], ["M9", 130.670, 162.210], ["M9", 130.670, 166.210], ["M9", 130.670, 170.210],
  ["M9", 168.170, 4.210], ["M9", 168.170, 8.210], ["M9", 168.170, 12.210], ["M9", 168.170, 16.210],
  ["M9", 168.170, 20.210], ["M9", 168.170, 54.210], ["M9", 168.170, 58.210], ["M9", 168.170, 62.210],
  ["M9", 168.170, 66.210], ["M9", 168.170, 70.210], ["M9", 168.170, 104.210], ["M9", 168.170, 108.210],
  ["M9", 168.170, 112.210], ["M9", 168.170, 116.210], ["M9", 168.170, 120.210], ["M9", 168.170, 154.210],
  ["M9", 168.170, 158.210], ["M9", 168.170, 162.210], ["M9", 168.170, 166.210], ["M9", 168.170, 170.210],
  ["M9", 174.420, 4.210], ["M9", 174.420, 8.210], ["M9", 174.420, 12.210], ["M9", 174.420, 16.210],
  ["M9", 174.420, 20.210], ["M9", 174.420, 54.210], ["M9", 174.420, 58.210], ["M9", 174.420, 62.210],
  ["M9", 174.420, 66.210], ["M9", 174.420, 70.210], ["M9", 174.420, 104.210], ["M9", 174.420, 108.210],
  ["M9", 174.420, 112.210], ["M9", 174.420, 116.210], ["M9", 174.420, 120.210], ["M9", 174.420, 154.210],
  ["M9", 174.420, 158.210], ["M9", 174.420, 162.210], ["M9", 174.420, 166.210], ["M9", 174.420, 170.210],
  ["M9", 180.670, 4.210], ["M9", 180.670, 8.210], ["M9", 180.670, 12.210], ["M9", 180.670, 16.210],
  ["M9", 180.670, 20.210], ["M9", 180.670, 54.210], ["M9", 180.670, 58.210], ["M9", 180.670, 62.210],
  ["M9", 180.670, 66.210], ["M9", 180.670, 70.210], ["M9", 180.670, 104.210], ["M9", 180.670, 108.210],
  ["M9", 180.670, 112.210], ["M9", 180.670, 116.210], ["M9", 180.670, 120.210], ["M9", 180.670, 154.210],
  ["M9", 180.670, 158.210], ["M9", 180.670, 162.210], ["M9", 180.670, 166.210], ["M9", 180.670, 170.210],
  ["M9", 218.170, 4.210], ["M9", 218.170, 8.210], ["M9", 218.170, 12.210], ["M9", 218.170, 16.210],
  ["M9", 218.170, 20.210], ["M9", 218.170, 54.210], ["M9", 218.170, 58.210], ["M9", 218.170, 62.210],
  ["M9", 218.170, 66.210], ["M9", 218.170, 70.210], ["M9", 218.170, 104.210], ["M9", 218.170, 108.210],
  ["M9", 218.170, 112.210], ["M9", 218.170, 116.210], ["M9", 218.170, 120.210], ["M9", 218.170, 154.210],
  ["M9", 218.170, 158.210], ["M9", 218.170, 162.210], ["M9", 218.170, 166.210], ["M9", 218.170, 170.210],
  ["M9", 224.420, 4.210], ["M9", 224.420, 8.210], ["M9", 224.420, 12.210], ["M9", 224.420, 16.210],
  ["M9", 224.420, 20.210], ["M9", 224.420, 54.210], ["M9", 224.420, 58.210], ["M9", 224.420, 62.210],
  ["M9", 224.420, 66.210], ["M9", 224.420, 70.210], ["M9", 224.420, 104.210], ["M9", 224.420, 108.210],
  ["M9", 224.420, 112.210], ["M9", 224.420, 116.210], ["M9", 224.420, 120.210], ["M9", 224.420, 154.210],
  ["M9", 224.420, 158.210], ["M9", 224.420, 162.210], ["M9", 224.420, 166.210], ["M9", 224.420, 170.210],
  ["M9", 230.670, 4.210], ["M9", 230.670, 8.210], ["M9", 230.670, 12.210], ["M9", 230.670, 16.210],
  ["M9", 230.670, 20.210], ["M9", 230.670, 54.210], ["M9", 230.670, 58.210], ["M9", 230.670, 62.210],
  ["M9", 230.670, 66.210], ["M9", 230.670, 70.210], ["M9", 230.670, 104.210], ["M9", 230.670, 108.210],
  ["M9", 230.670, 112.210], ["M9", 230.670, 116.210], ["M9", 230.670, 120.210], ["M9", 230.670, 154.210],
  ["M9", 230.670, 158.210], ["M9", 230.670, 162.210], ["M9", 230.670, 166.210], ["M9", 230.670, 170.210],
  ["M9", 268.170, 4.210], ["M9", 268.170, 8.210], ["M9", 268.170, 12.210], ["M9", 268.170, 16.210],
  ["M9", 268.170, 20.210], ["M9", 268.170, 54.210], ["M9", 268.170, 58.210], ["M9", 268.170, 62.210],
  ["M9", 268.170, 66.210], ["M9", 268.170, 70.210], ["M9", 268.170, 104.210], ["M9", 268.170, 108.210],
  ["M9", 268.170, 112.210], ["M9", 268.170, 116.210], ["M9", 268.170, 120.210], ["M9", 268.170, 154.210],
  ["M9", 268.170, 158.210], ["M9", 268.170, 162.210], ["M9", 268.170, 166.210], ["M9", 268.170, 170.210],
  ["M9", 274.420, 4.210], ["M9", 274.420, 8.210], ["M9", 274.420, 12.210], ["M9", 274.420, 16.210],
  ["M9", 274.420, 20.210], ["M9", 274.420, 54.210], ["M9", 274.420, 58.210], ["M9", 274.420, 62.210],
  ["M9", 274.420, 66.210], ["M9", 274.420, 70.210], ["M9", 274.420, 104.210], ["M9", 274.420, 108.210],
  ["M9", 274.420, 112.210], ["M9", 274.420, 116.210], ["M9", 274.420, 120.210], ["M9", 274.420, 154.210],
  ["M9", 274.420, 158.210], ["M9", 274.420, 162.210], ["M9", 274.420, 166.210], ["M9", 274.420, 170.210],
  ["M9", 280.670, 4.210], ["M9", 280.670, 8.210], ["M9", 280.670, 12.210], ["M9", 280.670, 16.210],
  ["M9", 280.670, 20.210], ["M9", 280.670, 54.210], ["M9", 280.670, 58.210], ["M9", 280.670, 62.210],
  ["M9", 280.670, 66.210], ["M9", 280.670, 70.210], ["M9", 280.670, 104.210], ["M9", 280.670, 108.210],
  ["M9", 280.670, 112.210], ["M9", 280.670, 116.210], ["M9", 280.670, 120.210], ["M9", 280.670, 154.210],
  ["M9", 280.670, 158.210], ["M9", 280.670, 162.210], ["M9", 280.670, 166.210], ["M9", 280.670, 170.210],
  ["M9", 318.170, 4.210], ["M9", 318.170, 8.210], ["M9", 318.170, 12.210], ["M9", 318.170, 16.210],
  ["M9", 318.170, 20.210], ["M9", 318.170, 54.210], ["M9", 318.170, 58.210], ["M9", 318.170, 62.210],
  ["M9", 318.170, 66.210], ["M9", 318.170, 70.210], ["M9", 318.170, 104.210], ["M9", 318.170, 108.210],
  ["M9", 318.170, 112.210], ["M9", 318.170, 116.210], ["M9", 318.170, 120.210], ["M9", 318.170, 154.210],
  ["M9", 318.170, 158.210], ["M9", 318.170, 162.210], ["M9", 318.170, 166.210], ["M9", 318.170, 170.210],
  ["M9", 324.420, 4.210], ["M9", 324.420, 8.210], ["M9", 324.420, 12.210], ["M9", 324.420, 16.210],
  ["M9", 324.420, 20.210], ["M9", 324.420, 54.210], ["M9", 324.420, 58.210], ["M9", 324.420, 62.210],
  ["M9", 324.420, 66.210], ["M9", 324.420, 70.210], ["M9", 324.420, 104.210], ["M9", 324.420, 108.210],
  ["M9", 324.420, 112.210], ["M9", 324.420, 116.210], ["M9", 324.420, 120.210], ["M9", 324.420, 154.210],
  ["M9", 324.420, 158.210], ["M9", 324.420, 162.210], ["M9", 324.420, 166.210], ["M9", 324.420, 170.210],
  ["M9", 330.670, 4.210], ["M9", 330.670, 8.210], ["M9", 330.670, 12.210], ["M9", 330.670, 16.210],
  ["M9", 330.670, 20.210], ["M9", 330.670, 54.210], ["M9", 330.670, 58.210], ["M9", 330.670, 62.210],
  ["M9", 330.670, 66.210], ["M9", 330.670, 70.210], ["M9", 330.670, 104.210], ["M9", 330.670, 108.210],
  ["M9", 330.670, 112.210], ["M9", 330.670, 116.210], ["M9", 330.670, 120.210], ["M9", 330.670, 154.210],
  ["M9", 330.670, 158.210], ["M9", 330.670, 162.210], ["M9", 330.670, 166.210], ["M9", 330.670, 170.210],
]
sources.VSS = [
  ["M9", 46.295, 29.210], ["M9", 46.295, 33.210], ["M9", 46.295, 37.210], ["M9", 46.295, 41.210],
  ["M9", 46.295, 45.210], ["M9", 46.295, 79.210], ["M9", 46.295, 83.210], ["M9", 46.295, 87.210],
  ["M9", 46.295, 91.210], ["M9", 46.295, 95.210], ["M9", 46.295, 129.210], ["M9", 46.295, 133.210],
  ["M9", 46.295, 137.210], ["M9", 46.295, 141.210], ["M9", 46.295, 145.210], ["M9", 52.545, 29.210],
  ["M9", 52.545, 33.210], ["M9", 52.545, 37.210], ["M9", 52.545, 41.210], ["M9", 52.545, 45.210],
  ["M9", 52.545, 79.210], ["M9", 52.545, 83.210], ["M9", 52.545, 87.210], ["M9", 52.545, 91.210],
  ["M9", 52.545, 95.210], ["M9", 52.545, 129.210], ["M9", 52.545, 133.210], ["M9", 52.545, 137.210],
  ["M9", 52.545, 141.210], ["M9", 52.545, 145.210], ["M9", 96.295, 29.210], ["M9", 96.295, 33.210],
  ["M9", 96.295, 37.210], ["M9", 96.295, 41.210], ["M9", 96.295, 45.210], ["M9", 96.295, 79.210],
  ["M9", 96.295, 83.210], ["M9", 96.295, 87.210], ["M9", 96.295, 91.210], ["M9", 96.295, 95.210],
  ["M9", 96.295, 129.210], ["M9", 96.295, 133.210], ["M9", 96.295, 137.210], ["M9", 96.295, 141.210],
  ["M9", 96.295, 145.210], ["M9", 102.545, 29.210], ["M9", 102.545, 33.210], ["M9", 102.545, 37.210],
  ["M9", 102.545, 41.210], ["M9", 102.545, 45.210], ["M9", 102.545, 79.210], ["M9", 102.545, 83.210],
  ["M9", 102.545, 87.210], ["M9", 102.545, 91.210], ["M9", 102.545, 95.210], ["M9", 102.545, 129.210],
  ["M9", 102.545, 133.210], ["M9", 102.545, 137.210], ["M9", 102.545, 141.210], ["M9", 102.545, 145.210],
  ["M9", 146.295, 29.210], ["M9", 146.295, 33.210], ["M9", 146.295, 37.210], ["M9", 146.295, 41.210],
  ["M9", 146.295, 45.210], ["M9", 146.295, 79.210], ["M9", 146.295, 83.210], ["M9", 146.295, 87.210],
  ["M9", 146.295, 91.210], ["M9", 146.295, 95.210], ["M9", 146.295, 129.210], ["M9", 146.295, 133.210],
  ["M9", 146.295, 137.210], ["M9", 146.295, 141.210], ["M9", 146.295, 145.210], ["M9", 152.545, 29.210],
  ["M9", 152.545, 33.210], ["M9", 152.545, 37.210], ["M9", 152.545, 41.210], ["M9", 152.545, 45.210],
  ["M9", 152.545, 79.210], ["M9", 152.545, 83.210], ["M9", 152.545, 87.210], ["M9", 152.545, 91.210],
  ["M9", 152.545, 95.210], ["M9", 152.545, 129.210], ["M9", 152.545, 133.210], ["M9", 152.545, 137.210],
  ["M9", 152.545, 141.210], ["M9", 152.545, 145.210], ["M9", 196.295, 29.210], ["M9", 196.295, 33.210],
  ["M9", 196.295, 37.210], ["M9", 196.295, 41.210], ["M9", 196.295, 45.210], ["M9", 196.295, 79.210],
  ["M9", 196.295, 83.210], ["M9", 196.295, 87.210], ["M9", 196.295, 91.210], ["M9", 196.295, 95.210],
  ["M9", 196.295, 129.210], ["M9", 196.295, 133.210], ["M9", 196.295, 137.210], ["M9", 196.295, 141.210],
  ["M9", 196.295, 145.210], ["M9", 202.545, 29.210], ["M9", 202.545, 33.210], ["M9", 202.545, 37.210],
  ["M9", 202.545, 41.210], ["M9", 202.545, 45.210], ["M9", 202.545, 79.210], ["M9", 202.545, 83.210],
  ["M9", 202.545, 87.210], ["M9", 202.545, 91.210], ["M9", 202.545, 95.210], ["M9", 202.545, 129.210],
  ["M9", 202.545, 133.210], ["M9", 202.545, 137.210], ["M9", 202.545, 141.210], ["M9", 202.545, 145.210],
  ["M9", 246.295, 29.210], ["M9", 246.295, 33.210], ["M9", 246.295, 37.210], ["M9", 246.295, 41.210],
  ["M9", 246.295, 45.210], ["M9", 246.295, 79.210], ["M9", 246.295, 83.210], ["M9", 246.295, 87.210],
  ["M9", 246.295, 91.210], ["M9", 246.295, 95.210], ["M9", 246.295, 129.210], ["M9", 246.295, 133.210],
  ["M9", 246.295, 137.210], ["M9", 246.295, 141.210], ["M9", 246.295, 145.210], ["M9", 252.545, 29.210],
  ["M9", 252.545, 33.210], ["M9", 252.545, 37.210], ["M9", 252.545, 41.210], ["M9", 252.545, 45.210],
  ["M9", 252.545, 79.210], ["M9", 252.545, 83.210], ["M9", 252.545, 87.210], ["M9", 252.545, 91.210],
  ["M9", 252.545, 95.210], ["M9", 252.545, 129.210], ["M9", 252.545, 133.210], ["M9", 252.545, 137.210],
  ["M9", 252.545, 141.210], ["M9", 252.545, 145.210], ["M9", 296.295, 29.210], ["M9", 296.295, 33.210],
  ["M9", 296.295, 37.210], ["M9", 296.295, 41.210], ["M9", 296.295, 45.210], ["M9", 296.295, 79.210],
  ["M9", 296.295, 83.210], ["M9", 296.295, 87.210], ["M9", 296.295, 91.210], ["M9", 296.295, 95.210],
  ["M9", 296.295, 129.210], ["M9", 296.295, 133.210], ["M9", 296.295, 137.210], ["M9", 296.295, 141.210],
  ["M9", 296.295, 145.210], ["M9", 302.545, 29.210], ["M9", 302.545, 33.210], ["M9", 302.545, 37.210],
  ["M9", 302.545, 41.210], ["M9", 302.545, 45.210], ["M9", 302.545, 79.210], ["M9", 302.545, 83.210],
  ["M9", 302.545, 87.210], ["M9", 302.545, 91.210], ["M9", 302.545, 95.210], ["M9", 302.545, 129.210],
  ["M9", 302.545, 133.210], ["M9", 302.545, 137.210], ["M9", 302.545, 141.210], ["M9", 302.545, 145.210],
]
# bump points end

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
# The slices take the raw core reset at their pins, and each synchronizes
# it in two stages inside, which the slice's own run checks
[[crossing]]
scheme = "other"
from   = ["core_rst_n"]
to     = ["u_slice0.core_rst_n", "u_slice1.core_rst_n", "u_slice2.core_rst_n", "u_slice3.core_rst_n"]
modes  = ["func", "shift"]
reason = "each hardened slice synchronizes core_rst_n in two stages behind its pin, as its own sign-off run checks"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["func", "shift"]
reason = "both reset pins are asynchronous and each is synchronized in two stages, in shift as well, where scan_en is free"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc_config.u_reload.acknowledge_q", "u_cdc_config.u_reload.request_q",
          "u_cdc_config.u_transfer.acknowledge_q", "u_cdc_config.u_transfer.request_q",
          "u_cdc_flush.acknowledge_q", "u_cdc_flush.request_q",
          "u_cdc_snapshot.u_snapshot.acknowledge_q", "u_cdc_snapshot.u_snapshot.request_q"]
modes  = ["func", "shift"]
reason = "four-phase request and acknowledge levels, each taken through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc_config.held_sum_q", "u_cdc_config.held_count_q", "u_cdc_config.held_limit_q"]
to     = ["u_cdc_config.core_sum_threshold", "u_cdc_config.core_count_threshold", "u_cdc_config.core_credit_limit"]
modes  = ["func", "shift"]
reason = "the ring holds the configuration copy stable from request to acknowledge, and the core loads it under the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc_snapshot.held_q", "u_cdc_snapshot.held_status_q"]
to     = ["u_ring_stats.snapshot_q", "u_ring_stats.status_q"]
modes  = ["func", "shift"]
reason = "the core holds the counter and STATUS snapshot stable from request to acknowledge, and the ring loads it under the synchronized acknowledge"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["row_data[104]", "row_data[105]", "row_data[106]", "row_data[107]", "row_data[108]", "row_data[109]",
         "row_data[110]", "row_data[111]", "row_data[112]", "row_data[113]", "row_data[114]", "row_data[115]",
         "row_data[116]", "row_data[117]", "row_data[118]", "row_data[119]", "row_data[120]", "row_data[121]",
         "row_data[122]", "row_data[123]", "row_data[124]", "row_data[125]", "row_data[126]", "row_data[127]",
         "row_data[232]", "row_data[233]", "row_data[234]", "row_data[235]", "row_data[236]", "row_data[237]",
         "row_data[238]", "row_data[239]", "row_data[240]", "row_data[241]", "row_data[242]", "row_data[243]",
         "row_data[244]", "row_data[245]", "row_data[246]", "row_data[247]", "row_data[248]", "row_data[249]",
         "row_data[250]", "row_data[251]", "row_data[252]", "row_data[253]", "row_data[254]", "row_data[255]",
         "row_data[360]", "row_data[361]", "row_data[362]", "row_data[363]", "row_data[364]", "row_data[365]",
         "row_data[366]", "row_data[367]", "row_data[368]", "row_data[369]", "row_data[370]", "row_data[371]",
         "row_data[372]", "row_data[373]", "row_data[374]", "row_data[375]", "row_data[376]", "row_data[377]",
         "row_data[378]", "row_data[379]", "row_data[380]", "row_data[381]", "row_data[382]", "row_data[383]",
         "row_data[488]", "row_data[489]", "row_data[490]", "row_data[491]", "row_data[492]", "row_data[493]",
         "row_data[494]", "row_data[495]", "row_data[496]", "row_data[497]", "row_data[498]", "row_data[499]",
         "row_data[500]", "row_data[501]", "row_data[502]", "row_data[503]", "row_data[504]", "row_data[505]",
         "row_data[506]", "row_data[507]", "row_data[508]", "row_data[509]", "row_data[510]", "row_data[511]"]
reason = "bits 127:104 of every row slot are reserved, and the interface specification has them ignored"
