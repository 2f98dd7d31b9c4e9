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
# Supply feeds
# -----------------------------------------------------------------------------
# Each rail is fed at bumps of 16 um on a 50 um array of its own, the VSS
# array offset by 25 um in both directions, as the grid was sized. The
# points lie on the M9 straps under each bump, 4 um apart.
[power]
# bump points begin: written by scripts/bump_sources.py, do not edit
sources.VDD = [
  ["M9", 22.910, 17.000], ["M9", 22.910, 21.000], ["M9", 22.910, 25.000], ["M9", 22.910, 29.000],
  ["M9", 22.910, 33.000], ["M9", 22.910, 67.000], ["M9", 22.910, 71.000], ["M9", 22.910, 75.000],
  ["M9", 22.910, 79.000], ["M9", 22.910, 83.000], ["M9", 22.910, 117.000], ["M9", 22.910, 121.000],
  ["M9", 22.910, 125.000], ["M9", 22.910, 129.000], ["M9", 22.910, 133.000], ["M9", 22.910, 167.000],
  ["M9", 22.910, 171.000], ["M9", 29.160, 17.000], ["M9", 29.160, 21.000], ["M9", 29.160, 25.000],
  ["M9", 29.160, 29.000], ["M9", 29.160, 33.000], ["M9", 29.160, 67.000], ["M9", 29.160, 71.000],
  ["M9", 29.160, 75.000], ["M9", 29.160, 79.000], ["M9", 29.160, 83.000], ["M9", 29.160, 117.000],
  ["M9", 29.160, 121.000], ["M9", 29.160, 125.000], ["M9", 29.160, 129.000], ["M9", 29.160, 133.000],
  ["M9", 29.160, 167.000], ["M9", 29.160, 171.000], ["M9", 72.910, 17.000], ["M9", 72.910, 21.000],
  ["M9", 72.910, 25.000], ["M9", 72.910, 29.000], ["M9", 72.910, 33.000], ["M9", 72.910, 67.000],
  ["M9", 72.910, 71.000], ["M9", 72.910, 75.000], ["M9", 72.910, 79.000], ["M9", 72.910, 83.000],
  ["M9", 72.910, 117.000], ["M9", 72.910, 121.000], ["M9", 72.910, 125.000], ["M9", 72.910, 129.000],
  ["M9", 72.910, 133.000], ["M9", 72.910, 167.000], ["M9", 72.910, 171.000], ["M9", 79.160, 17.000],
  ["M9", 79.160, 21.000], ["M9", 79.160, 25.000], ["M9", 79.160, 29.000], ["M9", 79.160, 33.000],
  ["M9", 79.160, 67.000], ["M9", 79.160, 71.000], ["M9", 79.160, 75.000], ["M9", 79.160, 79.000],
  ["M9", 79.160, 83.000], ["M9", 79.160, 117.000], ["M9", 79.160, 121.000], ["M9", 79.160, 125.000],
  ["M9", 79.160, 129.000], ["M9", 79.160, 133.000], ["M9", 79.160, 167.000], ["M9", 79.160, 171.000],
  ["M9", 122.910, 17.000], ["M9", 122.910, 21.000], ["M9", 122.910, 25.000], ["M9", 122.910, 29.000],
  ["M9", 122.910, 33.000], ["M9", 122.910, 67.000], ["M9", 122.910, 71.000], ["M9", 122.910, 75.000],
  ["M9", 122.910, 79.000], ["M9", 122.910, 83.000], ["M9", 122.910, 117.000], ["M9", 122.910, 121.000],
  ["M9", 122.910, 125.000], ["M9", 122.910, 129.000], ["M9", 122.910, 133.000], ["M9", 122.910, 167.000],
  ["M9", 122.910, 171.000], ["M9", 129.160, 17.000], ["M9", 129.160, 21.000], ["M9", 129.160, 25.000],
  ["M9", 129.160, 29.000], ["M9", 129.160, 33.000], ["M9", 129.160, 67.000], ["M9", 129.160, 71.000],
  ["M9", 129.160, 75.000], ["M9", 129.160, 79.000], ["M9", 129.160, 83.000], ["M9", 129.160, 117.000],
  ["M9", 129.160, 121.000], ["M9", 129.160, 125.000], ["M9", 129.160, 129.000], ["M9", 129.160, 133.000],
  ["M9", 129.160, 167.000], ["M9", 129.160, 171.000], ["M9", 172.910, 17.000], ["M9", 172.910, 21.000],
  ["M9", 172.910, 25.000], ["M9", 172.910, 29.000], ["M9", 172.910, 33.000], ["M9", 172.910, 67.000],
  ["M9", 172.910, 71.000], ["M9", 172.910, 75.000], ["M9", 172.910, 79.000], ["M9", 172.910, 83.000],
  ["M9", 172.910, 117.000], ["M9", 172.910, 121.000], ["M9", 172.910, 125.000], ["M9", 172.910, 129.000],
  ["M9", 172.910, 133.000], ["M9", 172.910, 167.000], ["M9", 172.910, 171.000], ["M9", 179.160, 17.000],
  ["M9", 179.160, 21.000], ["M9", 179.160, 25.000], ["M9", 179.160, 29.000], ["M9", 179.160, 33.000],
  ["M9", 179.160, 67.000], ["M9", 179.160, 71.000], ["M9", 179.160, 75.000], ["M9", 179.160, 79.000],
  ["M9", 179.160, 83.000], ["M9", 179.160, 117.000], ["M9", 179.160, 121.000], ["M9", 179.160, 125.000],
  ["M9", 179.160, 129.000], ["M9", 179.160, 133.000], ["M9", 179.160, 167.000], ["M9", 179.160, 171.000],
  ["M9", 222.910, 17.000], ["M9", 222.910, 21.000], ["M9", 222.910, 25.000], ["M9", 222.910, 29.000],
  ["M9", 222.910, 33.000], ["M9", 222.910, 67.000], ["M9", 222.910, 71.000], ["M9", 222.910, 75.000],
  ["M9", 222.910, 79.000], ["M9", 222.910, 83.000], ["M9", 222.910, 117.000], ["M9", 222.910, 121.000],
  ["M9", 222.910, 125.000], ["M9", 222.910, 129.000], ["M9", 222.910, 133.000], ["M9", 222.910, 167.000],
  ["M9", 222.910, 171.000], ["M9", 229.160, 17.000], ["M9", 229.160, 21.000], ["M9", 229.160, 25.000],
  ["M9", 229.160, 29.000], ["M9", 229.160, 33.000], ["M9", 229.160, 67.000], ["M9", 229.160, 71.000],
  ["M9", 229.160, 75.000], ["M9", 229.160, 79.000], ["M9", 229.160, 83.000], ["M9", 229.160, 117.000],
  ["M9", 229.160, 121.000], ["M9", 229.160, 125.000], ["M9", 229.160, 129.000], ["M9", 229.160, 133.000],
  ["M9", 229.160, 167.000], ["M9", 229.160, 171.000], ["M9", 272.910, 17.000], ["M9", 272.910, 21.000],
  ["M9", 272.910, 25.000], ["M9", 272.910, 29.000], ["M9", 272.910, 33.000], ["M9", 272.910, 67.000],
  ["M9", 272.910, 71.000], ["M9", 272.910, 75.000], ["M9", 272.910, 79.000], ["M9", 272.910, 83.000],
  ["M9", 272.910, 117.000], ["M9", 272.910, 121.000], ["M9", 272.910, 125.000], ["M9", 272.910, 129.000],
  ["M9", 272.910, 133.000], ["M9", 272.910, 167.000], ["M9", 272.910, 171.000], ["M9", 279.160, 17.000],
  ["M9", 279.160, 21.000], ["M9", 279.160, 25.000], ["M9", 279.160, 29.000], ["M9", 279.160, 33.000],
  ["M9", 279.160, 67.000], ["M9", 279.160, 71.000], ["M9", 279.160, 75.000], ["M9", 279.160, 79.000],
  ["M9", 279.160, 83.000], ["M9", 279.160, 117.000], ["M9", 279.160, 121.000], ["M9", 279.160, 125.000],
  ["M9", 279.160, 129.000], ["M9", 279.160, 133.000], ["M9", 279.160, 167.000], ["M9", 279.160, 171.000],
  ["M9", 322.910, 17.000], ["M9", 322.910, 21.000], ["M9", 322.910, 25.000], ["M9", 322.910, 29.000],
  ["M9", 322.910, 33.000], ["M9", 322.910, 67.000], ["M9", 322.910, 71.000], ["M9", 322.910, 75.000],
  ["M9", 322.910, 79.000], ["M9", 322.910, 83.000], ["M9", 322.910, 117.000], ["M9", 322.910, 121.000],
  ["M9", 322.910, 125.000], ["M9", 322.910, 129.000], ["M9", 322.910, 133.000], ["M9", 322.910, 167.000],
  ["M9", 322.910, 171.000], ["M9", 329.160, 17.000], ["M9", 329.160, 21.000], ["M9", 329.160, 25.000],
  ["M9", 329.160, 29.000], ["M9", 329.160, 33.000], ["M9", 329.160, 67.000], ["M9", 329.160, 71.000],
  ["M9", 329.160, 75.000], ["M9", 329.160, 79.000], ["M9", 329.160, 83.000], ["M9", 329.160, 117.000],
  ["M9", 329.160, 121.000], ["M9", 329.160, 125.000], ["M9", 329.160, 129.000], ["M9", 329.160, 133.000],
  ["M9", 329.160, 167.000], ["M9", 329.160, 171.000],
]
sources.VSS = [
  ["M9", 44.785, 42.000], ["M9", 44.785, 46.000], ["M9", 44.785, 50.000], ["M9", 44.785, 54.000],
  ["M9", 44.785, 58.000], ["M9", 44.785, 92.000], ["M9", 44.785, 96.000], ["M9", 44.785, 100.000],
  ["M9", 44.785, 104.000], ["M9", 44.785, 108.000], ["M9", 44.785, 142.000], ["M9", 44.785, 146.000],
  ["M9", 44.785, 150.000], ["M9", 44.785, 154.000], ["M9", 44.785, 158.000], ["M9", 51.035, 42.000],
  ["M9", 51.035, 46.000], ["M9", 51.035, 50.000], ["M9", 51.035, 54.000], ["M9", 51.035, 58.000],
  ["M9", 51.035, 92.000], ["M9", 51.035, 96.000], ["M9", 51.035, 100.000], ["M9", 51.035, 104.000],
  ["M9", 51.035, 108.000], ["M9", 51.035, 142.000], ["M9", 51.035, 146.000], ["M9", 51.035, 150.000],
  ["M9", 51.035, 154.000], ["M9", 51.035, 158.000], ["M9", 57.285, 42.000], ["M9", 57.285, 46.000],
  ["M9", 57.285, 50.000], ["M9", 57.285, 54.000], ["M9", 57.285, 58.000], ["M9", 57.285, 92.000],
  ["M9", 57.285, 96.000], ["M9", 57.285, 100.000], ["M9", 57.285, 104.000], ["M9", 57.285, 108.000],
  ["M9", 57.285, 142.000], ["M9", 57.285, 146.000], ["M9", 57.285, 150.000], ["M9", 57.285, 154.000],
  ["M9", 57.285, 158.000], ["M9", 94.785, 42.000], ["M9", 94.785, 46.000], ["M9", 94.785, 50.000],
  ["M9", 94.785, 54.000], ["M9", 94.785, 58.000], ["M9", 94.785, 92.000], ["M9", 94.785, 96.000],
  ["M9", 94.785, 100.000], ["M9", 94.785, 104.000], ["M9", 94.785, 108.000], ["M9", 94.785, 142.000],
  ["M9", 94.785, 146.000], ["M9", 94.785, 150.000], ["M9", 94.785, 154.000], ["M9", 94.785, 158.000],
  ["M9", 101.035, 42.000], ["M9", 101.035, 46.000], ["M9", 101.035, 50.000], ["M9", 101.035, 54.000],
  ["M9", 101.035, 58.000], ["M9", 101.035, 92.000], ["M9", 101.035, 96.000], ["M9", 101.035, 100.000],
  ["M9", 101.035, 104.000], ["M9", 101.035, 108.000], ["M9", 101.035, 142.000], ["M9", 101.035, 146.000],
  ["M9", 101.035, 150.000], ["M9", 101.035, 154.000], ["M9", 101.035, 158.000], ["M9", 107.285, 42.000],
  ["M9", 107.285, 46.000], ["M9", 107.285, 50.000], ["M9", 107.285, 54.000], ["M9", 107.285, 58.000],
  ["M9", 107.285, 92.000], ["M9", 107.285, 96.000], ["M9", 107.285, 100.000], ["M9", 107.285, 104.000],
  ["M9", 107.285, 108.000], ["M9", 107.285, 142.000], ["M9", 107.285, 146.000], ["M9", 107.285, 150.000],
  ["M9", 107.285, 154.000], ["M9", 107.285, 158.000], ["M9", 144.785, 42.000], ["M9", 144.785, 46.000],
  ["M9", 144.785, 50.000], ["M9", 144.785, 54.000], ["M9", 144.785, 58.000], ["M9", 144.785, 92.000],
  ["M9", 144.785, 96.000], ["M9", 144.785, 100.000], ["M9", 144.785, 104.000], ["M9", 144.785, 108.000],
  ["M9", 144.785, 142.000], ["M9", 144.785, 146.000], ["M9", 144.785, 150.000], ["M9", 144.785, 154.000],
  ["M9", 144.785, 158.000], ["M9", 151.035, 42.000], ["M9", 151.035, 46.000], ["M9", 151.035, 50.000],
  ["M9", 151.035, 54.000], ["M9", 151.035, 58.000], ["M9", 151.035, 92.000], ["M9", 151.035, 96.000],
  ["M9", 151.035, 100.000], ["M9", 151.035, 104.000], ["M9", 151.035, 108.000], ["M9", 151.035, 142.000],
  ["M9", 151.035, 146.000], ["M9", 151.035, 150.000], ["M9", 151.035, 154.000], ["M9", 151.035, 158.000],
  ["M9", 157.285, 42.000], ["M9", 157.285, 46.000], ["M9", 157.285, 50.000], ["M9", 157.285, 54.000],
  ["M9", 157.285, 58.000], ["M9", 157.285, 92.000], ["M9", 157.285, 96.000], ["M9", 157.285, 100.000],
  ["M9", 157.285, 104.000], ["M9", 157.285, 108.000], ["M9", 157.285, 142.000], ["M9", 157.285, 146.000],
  ["M9", 157.285, 150.000], ["M9", 157.285, 154.000], ["M9", 157.285, 158.000], ["M9", 194.785, 42.000],
  ["M9", 194.785, 46.000], ["M9", 194.785, 50.000], ["M9", 194.785, 54.000], ["M9", 194.785, 58.000],
  ["M9", 194.785, 92.000], ["M9", 194.785, 96.000], ["M9", 194.785, 100.000], ["M9", 194.785, 104.000],
  ["M9", 194.785, 108.000], ["M9", 194.785, 142.000], ["M9", 194.785, 146.000], ["M9", 194.785, 150.000],
  ["M9", 194.785, 154.000], ["M9", 194.785, 158.000], ["M9", 201.035, 42.000], ["M9", 201.035, 46.000],
  ["M9", 201.035, 50.000], ["M9", 201.035, 54.000], ["M9", 201.035, 58.000], ["M9", 201.035, 92.000],
  ["M9", 201.035, 96.000], ["M9", 201.035, 100.000], ["M9", 201.035, 104.000], ["M9", 201.035, 108.000],
  ["M9", 201.035, 142.000], ["M9", 201.035, 146.000], ["M9", 201.035, 150.000], ["M9", 201.035, 154.000],
  ["M9", 201.035, 158.000], ["M9", 207.285, 42.000], ["M9", 207.285, 46.000], ["M9", 207.285, 50.000],
  ["M9", 207.285, 54.000], ["M9", 207.285, 58.000], ["M9", 207.285, 92.000], ["M9", 207.285, 96.000],
  ["M9", 207.285, 100.000], ["M9", 207.285, 104.000], ["M9", 207.285, 108.000], ["M9", 207.285, 142.000],
  ["M9", 207.285, 146.000], ["M9", 207.285, 150.000], ["M9", 207.285, 154.000], ["M9", 207.285, 158.000],
  ["M9", 244.785, 42.000], ["M9", 244.785, 46.000], ["M9", 244.785, 50.000], ["M9", 244.785, 54.000],
  ["M9", 244.785, 58.000], ["M9", 244.785, 92.000], ["M9", 244.785, 96.000], ["M9", 244.785, 100.000],
  ["M9", 244.785, 104.000], ["M9", 244.785, 108.000], ["M9", 244.785, 142.000], ["M9", 244.785, 146.000],
  ["M9", 244.785, 150.000], ["M9", 244.785, 154.000], ["M9", 244.785, 158.000], ["M9", 251.035, 42.000],
  ["M9", 251.035, 46.000], ["M9", 251.035, 50.000], ["M9", 251.035, 54.000], ["M9", 251.035, 58.000],
  ["M9", 251.035, 92.000], ["M9", 251.035, 96.000], ["M9", 251.035, 100.000], ["M9", 251.035, 104.000],
  ["M9", 251.035, 108.000], ["M9", 251.035, 142.000], ["M9", 251.035, 146.000], ["M9", 251.035, 150.000],
  ["M9", 251.035, 154.000], ["M9", 251.035, 158.000], ["M9", 257.285, 42.000], ["M9", 257.285, 46.000],
  ["M9", 257.285, 50.000], ["M9", 257.285, 54.000], ["M9", 257.285, 58.000], ["M9", 257.285, 92.000],
  ["M9", 257.285, 96.000], ["M9", 257.285, 100.000], ["M9", 257.285, 104.000], ["M9", 257.285, 108.000],
  ["M9", 257.285, 142.000], ["M9", 257.285, 146.000], ["M9", 257.285, 150.000], ["M9", 257.285, 154.000],
  ["M9", 257.285, 158.000], ["M9", 294.785, 42.000], ["M9", 294.785, 46.000], ["M9", 294.785, 50.000],
  ["M9", 294.785, 54.000], ["M9", 294.785, 58.000], ["M9", 294.785, 92.000], ["M9", 294.785, 96.000],
  ["M9", 294.785, 100.000], ["M9", 294.785, 104.000], ["M9", 294.785, 108.000], ["M9", 294.785, 142.000],
  ["M9", 294.785, 146.000], ["M9", 294.785, 150.000], ["M9", 294.785, 154.000], ["M9", 294.785, 158.000],
  ["M9", 301.035, 42.000], ["M9", 301.035, 46.000], ["M9", 301.035, 50.000], ["M9", 301.035, 54.000],
  ["M9", 301.035, 58.000], ["M9", 301.035, 92.000], ["M9", 301.035, 96.000], ["M9", 301.035, 100.000],
  ["M9", 301.035, 104.000], ["M9", 301.035, 108.000], ["M9", 301.035, 142.000], ["M9", 301.035, 146.000],
  ["M9", 301.035, 150.000], ["M9", 301.035, 154.000], ["M9", 301.035, 158.000], ["M9", 307.285, 42.000],
  ["M9", 307.285, 46.000], ["M9", 307.285, 50.000], ["M9", 307.285, 54.000], ["M9", 307.285, 58.000],
  ["M9", 307.285, 92.000], ["M9", 307.285, 96.000], ["M9", 307.285, 100.000], ["M9", 307.285, 104.000],
  ["M9", 307.285, 108.000], ["M9", 307.285, 142.000], ["M9", 307.285, 146.000], ["M9", 307.285, 150.000],
  ["M9", 307.285, 154.000], ["M9", 307.285, 158.000], ["M9", 344.785, 42.000], ["M9", 344.785, 46.000],
  ["M9", 344.785, 50.000], ["M9", 344.785, 54.000], ["M9", 344.785, 58.000], ["M9", 344.785, 92.000],
  ["M9", 344.785, 96.000], ["M9", 344.785, 100.000], ["M9", 344.785, 104.000], ["M9", 344.785, 108.000],
  ["M9", 344.785, 142.000], ["M9", 344.785, 146.000], ["M9", 344.785, 150.000], ["M9", 344.785, 154.000],
  ["M9", 344.785, 158.000],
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
