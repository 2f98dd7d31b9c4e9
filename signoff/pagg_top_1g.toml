# =============================================================================
# pagg_top_1g.toml    Sign-off configuration of the top level, 1 GHz grade
# =============================================================================

include  = "signoff/pagg_top_1g.limits.toml"
design   = "designs/pagg_top_1g.json"
patience = 3

[files]
synth = "build/synth/pagg_top/synth.v"
def   = "build/pnr/pagg_top_1g/final.def"
gds   = "build/pnr/pagg_top_1g/final.gds"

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
sdc  = ["constraints/pagg_top_1g.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pagg_top_1g.shift.sdc"]

# -----------------------------------------------------------------------------
# Macros and the hardened slice
# -----------------------------------------------------------------------------
# The slices are the 1 GHz grade's blocks. Their run is named by its
# report, because the 800 MHz grade's run under build/signoff is of the
# same module.
[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name   = "pagg_slice"
lef    = "build/pnr/pagg_slice_1g/pagg_slice.lef"
gds    = "build/pnr/pagg_slice_1g/final.gds"
lib    = { slow = "build/pnr/pagg_slice_1g/pagg_slice_SS.lib", typical = "build/pnr/pagg_slice_1g/pagg_slice_TT.lib", fast = "build/pnr/pagg_slice_1g/pagg_slice_FF.lib" }
report = "build/signoff/pagg_slice_1g/report.json"

# -----------------------------------------------------------------------------
# Supply feeds
# -----------------------------------------------------------------------------
# The bump array is the 800 MHz grade's. Each rail is fed at bumps of
# 16 um on a 50 um array of its own, the VSS array offset by 25 um in both
# directions, as the grid was sized. The points lie on the M9 straps under
# each bump, 4 um apart.
[power]
# bump points begin: written by scripts/bump_sources.py, do not edit
sources.VDD = [
  ["M9", 17.276, 4.210], ["M9", 17.276, 8.210], ["M9", 17.276, 12.210], ["M9", 17.276, 16.210],
  ["M9", 17.276, 20.210], ["M9", 17.276, 54.210], ["M9", 17.276, 58.210], ["M9", 17.276, 62.210],
  ["M9", 17.276, 66.210], ["M9", 17.276, 70.210], ["M9", 17.276, 104.210], ["M9", 17.276, 108.210],
  ["M9", 17.276, 112.210], ["M9", 17.276, 116.210], ["M9", 17.276, 120.210], ["M9", 17.276, 154.210],
  ["M9", 17.276, 158.210], ["M9", 17.276, 162.210], ["M9", 17.276, 166.210], ["M9", 17.276, 170.210],
  ["M9", 24.419, 4.210], ["M9", 24.419, 8.210], ["M9", 24.419, 12.210], ["M9", 24.419, 16.210],
  ["M9", 24.419, 20.210], ["M9", 24.419, 54.210], ["M9", 24.419, 58.210], ["M9", 24.419, 62.210],
  ["M9", 24.419, 66.210], ["M9", 24.419, 70.210], ["M9", 24.419, 104.210], ["M9", 24.419, 108.210],
  ["M9", 24.419, 112.210], ["M9", 24.419, 116.210], ["M9", 24.419, 120.210], ["M9", 24.419, 154.210],
  ["M9", 24.419, 158.210], ["M9", 24.419, 162.210], ["M9", 24.419, 166.210], ["M9", 24.419, 170.210],
  ["M9", 31.562, 4.210], ["M9", 31.562, 8.210], ["M9", 31.562, 12.210], ["M9", 31.562, 16.210],
  ["M9", 31.562, 20.210], ["M9", 31.562, 54.210], ["M9", 31.562, 58.210], ["M9", 31.562, 62.210],
  ["M9", 31.562, 66.210], ["M9", 31.562, 70.210], ["M9", 31.562, 104.210], ["M9", 31.562, 108.210],
  ["M9", 31.562, 112.210], ["M9", 31.562, 116.210], ["M9", 31.562, 120.210], ["M9", 31.562, 154.210],
  ["M9", 31.562, 158.210], ["M9", 31.562, 162.210], ["M9", 31.562, 166.210], ["M9", 31.562, 170.210],
  ["M9", 67.277, 4.210], ["M9", 67.277, 8.210], ["M9", 67.277, 12.210], ["M9", 67.277, 16.210],
  ["M9", 67.277, 20.210], ["M9", 67.277, 54.210], ["M9", 67.277, 58.210], ["M9", 67.277, 62.210],
  ["M9", 67.277, 66.210], ["M9", 67.277, 70.210], ["M9", 67.277, 104.210], ["M9", 67.277, 108.210],
  ["M9", 67.277, 112.210], ["M9", 67.277, 116.210], ["M9", 67.277, 120.210], ["M9", 67.277, 154.210],
  ["M9", 67.277, 158.210], ["M9", 67.277, 162.210], ["M9", 67.277, 166.210], ["M9", 67.277, 170.210],
  ["M9", 74.420, 4.210], ["M9", 74.420, 8.210], ["M9", 74.420, 12.210], ["M9", 74.420, 16.210],
  ["M9", 74.420, 20.210], ["M9", 74.420, 54.210], ["M9", 74.420, 58.210], ["M9", 74.420, 62.210],
  ["M9", 74.420, 66.210], ["M9", 74.420, 70.210], ["M9", 74.420, 104.210], ["M9", 74.420, 108.210],
  ["M9", 74.420, 112.210], ["M9", 74.420, 116.210], ["M9", 74.420, 120.210], ["M9", 74.420, 154.210],
  ["M9", 74.420, 158.210], ["M9", 74.420, 162.210], ["M9", 74.420, 166.210], ["M9", 74.420, 170.210],
  ["M9", 81.563, 4.210], ["M9", 81.563, 8.210], ["M9", 81.563, 12.210], ["M9", 81.563, 16.210],
  ["M9", 81.563, 20.210], ["M9", 81.563, 54.210], ["M9", 81.563, 58.210], ["M9", 81.563, 62.210],
  ["M9", 81.563, 66.210], ["M9", 81.563, 70.210], ["M9", 81.563, 104.210], ["M9", 81.563, 108.210],
  ["M9", 81.563, 112.210], ["M9", 81.563, 116.210], ["M9", 81.563, 120.210], ["M9", 81.563, 154.210],
  ["M9", 81.563, 158.210], ["M9", 81.563, 162.210], ["M9", 81.563, 166.210], ["M9", 81.563, 170.210],
  ["M9", 117.278, 4.210], ["M9", 117.278, 8.210], ["M9", 117.278, 12.210], ["M9", 117.278, 16.210],
  ["M9", 117.278, 20.210], ["M9", 117.278, 54.210], ["M9", 117.278, 58.210], ["M9", 117.278, 62.210],
  ["M9", 117.278, 66.210], ["M9", 117.278, 70.210], ["M9", 117.278, 104.210], ["M9", 117.278, 108.210],
  ["M9", 117.278, 112.210], ["M9", 117.278, 116.210], ["M9", 117.278, 120.210], ["M9", 117.278, 154.210],
  ["M9", 117.278, 158.210], ["M9", 117.278, 162.210], ["M9", 117.278, 166.210], ["M9", 117.278, 170.210],
  ["M9", 124.421, 4.210], ["M9", 124.421, 8.210], ["M9", 124.421, 12.210], ["M9", 124.421, 16.210],
  ["M9", 124.421, 20.210], ["M9", 124.421, 54.210], ["M9", 124.421, 58.210], ["M9", 124.421, 62.210],
  ["M9", 124.421, 66.210], ["M9", 124.421, 70.210], ["M9", 124.421, 104.210], ["M9", 124.421, 108.210],
  ["M9", 124.421, 112.210], ["M9", 124.421, 116.210], ["M9", 124.421, 120.210], ["M9", 124.421, 154.210],
  ["M9", 124.421, 158.210], ["M9", 124.421, 162.210], ["M9", 124.421, 166.210], ["M9", 124.421, 170.210],
  ["M9", 131.564, 4.210], ["M9", 131.564, 8.210], ["M9", 131.564, 12.210], ["M9", 131.564, 16.210],
  ["M9", 131.564, 20.210], ["M9", 131.564, 54.210], ["M9", 131.564, 58.210], ["M9", 131.564, 62.210],
  ["M9", 131.564, 66.210], ["M9", 131.564, 70.210], ["M9", 131.564, 104.210], ["M9", 131.564, 108.210],
  ["M9", 131.564, 112.210], ["M9", 131.564, 116.210], ["M9", 131.564, 120.210], ["M9", 131.564, 154.210],
  ["M9", 131.564, 158.210], ["M9", 131.564, 162.210], ["M9", 131.564, 166.210], ["M9", 131.564, 170.210],
  ["M9", 167.279, 4.210], ["M9", 167.279, 8.210], ["M9", 167.279, 12.210], ["M9", 167.279, 16.210],
  ["M9", 167.279, 20.210], ["M9", 167.279, 54.210], ["M9", 167.279, 58.210], ["M9", 167.279, 62.210],
  ["M9", 167.279, 66.210], ["M9", 167.279, 70.210], ["M9", 167.279, 104.210], ["M9", 167.279, 108.210],
  ["M9", 167.279, 112.210], ["M9", 167.279, 116.210], ["M9", 167.279, 120.210], ["M9", 167.279, 154.210],
  ["M9", 167.279, 158.210], ["M9", 167.279, 162.210], ["M9", 167.279, 166.210], ["M9", 167.279, 170.210],
  ["M9", 174.422, 4.210], ["M9", 174.422, 8.210], ["M9", 174.422, 12.210], ["M9", 174.422, 16.210],
  ["M9", 174.422, 20.210], ["M9", 174.422, 54.210], ["M9", 174.422, 58.210], ["M9", 174.422, 62.210],
  ["M9", 174.422, 66.210], ["M9", 174.422, 70.210], ["M9", 174.422, 104.210], ["M9", 174.422, 108.210],
  ["M9", 174.422, 112.210], ["M9", 174.422, 116.210], ["M9", 174.422, 120.210], ["M9", 174.422, 154.210],
  ["M9", 174.422, 158.210], ["M9", 174.422, 162.210], ["M9", 174.422, 166.210], ["M9", 174.422, 170.210],
  ["M9", 181.565, 4.210], ["M9", 181.565, 8.210], ["M9", 181.565, 12.210], ["M9", 181.565, 16.210],
  ["M9", 181.565, 20.210], ["M9", 181.565, 54.210], ["M9", 181.565, 58.210], ["M9", 181.565, 62.210],
  ["M9", 181.565, 66.210], ["M9", 181.565, 70.210], ["M9", 181.565, 104.210], ["M9", 181.565, 108.210],
  ["M9", 181.565, 112.210], ["M9", 181.565, 116.210], ["M9", 181.565, 120.210], ["M9", 181.565, 154.210],
  ["M9", 181.565, 158.210], ["M9", 181.565, 162.210], ["M9", 181.565, 166.210], ["M9", 181.565, 170.210],
  ["M9", 217.280, 4.210], ["M9", 217.280, 8.210], ["M9", 217.280, 12.210], ["M9", 217.280, 16.210],
  ["M9", 217.280, 20.210], ["M9", 217.280, 54.210], ["M9", 217.280, 58.210], ["M9", 217.280, 62.210],
  ["M9", 217.280, 66.210], ["M9", 217.280, 70.210], ["M9", 217.280, 104.210], ["M9", 217.280, 108.210],
  ["M9", 217.280, 112.210], ["M9", 217.280, 116.210], ["M9", 217.280, 120.210], ["M9", 217.280, 154.210],
  ["M9", 217.280, 158.210], ["M9", 217.280, 162.210], ["M9", 217.280, 166.210], ["M9", 217.280, 170.210],
  ["M9", 224.423, 4.210], ["M9", 224.423, 8.210], ["M9", 224.423, 12.210], ["M9", 224.423, 16.210],
  ["M9", 224.423, 20.210], ["M9", 224.423, 54.210], ["M9", 224.423, 58.210], ["M9", 224.423, 62.210],
  ["M9", 224.423, 66.210], ["M9", 224.423, 70.210], ["M9", 224.423, 104.210], ["M9", 224.423, 108.210],
  ["M9", 224.423, 112.210], ["M9", 224.423, 116.210], ["M9", 224.423, 120.210], ["M9", 224.423, 154.210],
  ["M9", 224.423, 158.210], ["M9", 224.423, 162.210], ["M9", 224.423, 166.210], ["M9", 224.423, 170.210],
  ["M9", 231.566, 4.210], ["M9", 231.566, 8.210], ["M9", 231.566, 12.210], ["M9", 231.566, 16.210],
  ["M9", 231.566, 20.210], ["M9", 231.566, 54.210], ["M9", 231.566, 58.210], ["M9", 231.566, 62.210],
  ["M9", 231.566, 66.210], ["M9", 231.566, 70.210], ["M9", 231.566, 104.210], ["M9", 231.566, 108.210],
  ["M9", 231.566, 112.210], ["M9", 231.566, 116.210], ["M9", 231.566, 120.210], ["M9", 231.566, 154.210],
  ["M9", 231.566, 158.210], ["M9", 231.566, 162.210], ["M9", 231.566, 166.210], ["M9", 231.566, 170.210],
  ["M9", 267.281, 4.210], ["M9", 267.281, 8.210], ["M9", 267.281, 12.210], ["M9", 267.281, 16.210],
  ["M9", 267.281, 20.210], ["M9", 267.281, 54.210], ["M9", 267.281, 58.210], ["M9", 267.281, 62.210],
  ["M9", 267.281, 66.210], ["M9", 267.281, 70.210], ["M9", 267.281, 104.210], ["M9", 267.281, 108.210],
  ["M9", 267.281, 112.210], ["M9", 267.281, 116.210], ["M9", 267.281, 120.210], ["M9", 267.281, 154.210],
  ["M9", 267.281, 158.210], ["M9", 267.281, 162.210], ["M9", 267.281, 166.210], ["M9", 267.281, 170.210],
  ["M9", 274.424, 4.210], ["M9", 274.424, 8.210], ["M9", 274.424, 12.210], ["M9", 274.424, 16.210],
  ["M9", 274.424, 20.210], ["M9", 274.424, 54.210], ["M9", 274.424, 58.210], ["M9", 274.424, 62.210],
  ["M9", 274.424, 66.210], ["M9", 274.424, 70.210], ["M9", 274.424, 104.210], ["M9", 274.424, 108.210],
  ["M9", 274.424, 112.210], ["M9", 274.424, 116.210], ["M9", 274.424, 120.210], ["M9", 274.424, 154.210],
  ["M9", 274.424, 158.210], ["M9", 274.424, 162.210], ["M9", 274.424, 166.210], ["M9", 274.424, 170.210],
  ["M9", 281.567, 4.210], ["M9", 281.567, 8.210], ["M9", 281.567, 12.210], ["M9", 281.567, 16.210],
  ["M9", 281.567, 20.210], ["M9", 281.567, 54.210], ["M9", 281.567, 58.210], ["M9", 281.567, 62.210],
  ["M9", 281.567, 66.210], ["M9", 281.567, 70.210], ["M9", 281.567, 104.210], ["M9", 281.567, 108.210],
  ["M9", 281.567, 112.210], ["M9", 281.567, 116.210], ["M9", 281.567, 120.210], ["M9", 281.567, 154.210],
  ["M9", 281.567, 158.210], ["M9", 281.567, 162.210], ["M9", 281.567, 166.210], ["M9", 281.567, 170.210],
  ["M9", 317.282, 4.210], ["M9", 317.282, 8.210], ["M9", 317.282, 12.210], ["M9", 317.282, 16.210],
  ["M9", 317.282, 20.210], ["M9", 317.282, 54.210], ["M9", 317.282, 58.210], ["M9", 317.282, 62.210],
  ["M9", 317.282, 66.210], ["M9", 317.282, 70.210], ["M9", 317.282, 104.210], ["M9", 317.282, 108.210],
  ["M9", 317.282, 112.210], ["M9", 317.282, 116.210], ["M9", 317.282, 120.210], ["M9", 317.282, 154.210],
  ["M9", 317.282, 158.210], ["M9", 317.282, 162.210], ["M9", 317.282, 166.210], ["M9", 317.282, 170.210],
  ["M9", 324.425, 4.210], ["M9", 324.425, 8.210], ["M9", 324.425, 12.210], ["M9", 324.425, 16.210],
  ["M9", 324.425, 20.210], ["M9", 324.425, 54.210], ["M9", 324.425, 58.210], ["M9", 324.425, 62.210],
  ["M9", 324.425, 66.210], ["M9", 324.425, 70.210], ["M9", 324.425, 104.210], ["M9", 324.425, 108.210],
  ["M9", 324.425, 112.210], ["M9", 324.425, 116.210], ["M9", 324.425, 120.210], ["M9", 324.425, 154.210],
  ["M9", 324.425, 158.210], ["M9", 324.425, 162.210], ["M9", 324.425, 166.210], ["M9", 324.425, 170.210],
  ["M9", 331.568, 4.210], ["M9", 331.568, 8.210], ["M9", 331.568, 12.210], ["M9", 331.568, 16.210],
  ["M9", 331.568, 20.210], ["M9", 331.568, 54.210], ["M9", 331.568, 58.210], ["M9", 331.568, 62.210],
  ["M9", 331.568, 66.210], ["M9", 331.568, 70.210], ["M9", 331.568, 104.210], ["M9", 331.568, 108.210],
  ["M9", 331.568, 112.210], ["M9", 331.568, 116.210], ["M9", 331.568, 120.210], ["M9", 331.568, 154.210],
  ["M9", 331.568, 158.210], ["M9", 331.568, 162.210], ["M9", 331.568, 166.210], ["M9", 331.568, 170.210],
]
sources.VSS = [
  ["M9", 42.278, 29.210], ["M9", 42.278, 33.210], ["M9", 42.278, 37.210], ["M9", 42.278, 41.210],
  ["M9", 42.278, 45.210], ["M9", 42.278, 79.210], ["M9", 42.278, 83.210], ["M9", 42.278, 87.210],
  ["M9", 42.278, 91.210], ["M9", 42.278, 95.210], ["M9", 42.278, 129.210], ["M9", 42.278, 133.210],
  ["M9", 42.278, 137.210], ["M9", 42.278, 141.210], ["M9", 42.278, 145.210], ["M9", 49.421, 29.210],
  ["M9", 49.421, 33.210], ["M9", 49.421, 37.210], ["M9", 49.421, 41.210], ["M9", 49.421, 45.210],
  ["M9", 49.421, 79.210], ["M9", 49.421, 83.210], ["M9", 49.421, 87.210], ["M9", 49.421, 91.210],
  ["M9", 49.421, 95.210], ["M9", 49.421, 129.210], ["M9", 49.421, 133.210], ["M9", 49.421, 137.210],
  ["M9", 49.421, 141.210], ["M9", 49.421, 145.210], ["M9", 56.564, 29.210], ["M9", 56.564, 33.210],
  ["M9", 56.564, 37.210], ["M9", 56.564, 41.210], ["M9", 56.564, 45.210], ["M9", 56.564, 79.210],
  ["M9", 56.564, 83.210], ["M9", 56.564, 87.210], ["M9", 56.564, 91.210], ["M9", 56.564, 95.210],
  ["M9", 56.564, 129.210], ["M9", 56.564, 133.210], ["M9", 56.564, 137.210], ["M9", 56.564, 141.210],
  ["M9", 56.564, 145.210], ["M9", 92.279, 29.210], ["M9", 92.279, 33.210], ["M9", 92.279, 37.210],
  ["M9", 92.279, 41.210], ["M9", 92.279, 45.210], ["M9", 92.279, 79.210], ["M9", 92.279, 83.210],
  ["M9", 92.279, 87.210], ["M9", 92.279, 91.210], ["M9", 92.279, 95.210], ["M9", 92.279, 129.210],
  ["M9", 92.279, 133.210], ["M9", 92.279, 137.210], ["M9", 92.279, 141.210], ["M9", 92.279, 145.210],
  ["M9", 99.422, 29.210], ["M9", 99.422, 33.210], ["M9", 99.422, 37.210], ["M9", 99.422, 41.210],
  ["M9", 99.422, 45.210], ["M9", 99.422, 79.210], ["M9", 99.422, 83.210], ["M9", 99.422, 87.210],
  ["M9", 99.422, 91.210], ["M9", 99.422, 95.210], ["M9", 99.422, 129.210], ["M9", 99.422, 133.210],
  ["M9", 99.422, 137.210], ["M9", 99.422, 141.210], ["M9", 99.422, 145.210], ["M9", 106.565, 29.210],
  ["M9", 106.565, 33.210], ["M9", 106.565, 37.210], ["M9", 106.565, 41.210], ["M9", 106.565, 45.210],
  ["M9", 106.565, 79.210], ["M9", 106.565, 83.210], ["M9", 106.565, 87.210], ["M9", 106.565, 91.210],
  ["M9", 106.565, 95.210], ["M9", 106.565, 129.210], ["M9", 106.565, 133.210], ["M9", 106.565, 137.210],
  ["M9", 106.565, 141.210], ["M9", 106.565, 145.210], ["M9", 142.280, 29.210], ["M9", 142.280, 33.210],
  ["M9", 142.280, 37.210], ["M9", 142.280, 41.210], ["M9", 142.280, 45.210], ["M9", 142.280, 79.210],
  ["M9", 142.280, 83.210], ["M9", 142.280, 87.210], ["M9", 142.280, 91.210], ["M9", 142.280, 95.210],
  ["M9", 142.280, 129.210], ["M9", 142.280, 133.210], ["M9", 142.280, 137.210], ["M9", 142.280, 141.210],
  ["M9", 142.280, 145.210], ["M9", 149.423, 29.210], ["M9", 149.423, 33.210], ["M9", 149.423, 37.210],
  ["M9", 149.423, 41.210], ["M9", 149.423, 45.210], ["M9", 149.423, 79.210], ["M9", 149.423, 83.210],
  ["M9", 149.423, 87.210], ["M9", 149.423, 91.210], ["M9", 149.423, 95.210], ["M9", 149.423, 129.210],
  ["M9", 149.423, 133.210], ["M9", 149.423, 137.210], ["M9", 149.423, 141.210], ["M9", 149.423, 145.210],
  ["M9", 156.566, 29.210], ["M9", 156.566, 33.210], ["M9", 156.566, 37.210], ["M9", 156.566, 41.210],
  ["M9", 156.566, 45.210], ["M9", 156.566, 79.210], ["M9", 156.566, 83.210], ["M9", 156.566, 87.210],
  ["M9", 156.566, 91.210], ["M9", 156.566, 95.210], ["M9", 156.566, 129.210], ["M9", 156.566, 133.210],
  ["M9", 156.566, 137.210], ["M9", 156.566, 141.210], ["M9", 156.566, 145.210], ["M9", 192.281, 29.210],
  ["M9", 192.281, 33.210], ["M9", 192.281, 37.210], ["M9", 192.281, 41.210], ["M9", 192.281, 45.210],
  ["M9", 192.281, 79.210], ["M9", 192.281, 83.210], ["M9", 192.281, 87.210], ["M9", 192.281, 91.210],
  ["M9", 192.281, 95.210], ["M9", 192.281, 129.210], ["M9", 192.281, 133.210], ["M9", 192.281, 137.210],
  ["M9", 192.281, 141.210], ["M9", 192.281, 145.210], ["M9", 199.424, 29.210], ["M9", 199.424, 33.210],
  ["M9", 199.424, 37.210], ["M9", 199.424, 41.210], ["M9", 199.424, 45.210], ["M9", 199.424, 79.210],
  ["M9", 199.424, 83.210], ["M9", 199.424, 87.210], ["M9", 199.424, 91.210], ["M9", 199.424, 95.210],
  ["M9", 199.424, 129.210], ["M9", 199.424, 133.210], ["M9", 199.424, 137.210], ["M9", 199.424, 141.210],
  ["M9", 199.424, 145.210], ["M9", 206.567, 29.210], ["M9", 206.567, 33.210], ["M9", 206.567, 37.210],
  ["M9", 206.567, 41.210], ["M9", 206.567, 45.210], ["M9", 206.567, 79.210], ["M9", 206.567, 83.210],
  ["M9", 206.567, 87.210], ["M9", 206.567, 91.210], ["M9", 206.567, 95.210], ["M9", 206.567, 129.210],
  ["M9", 206.567, 133.210], ["M9", 206.567, 137.210], ["M9", 206.567, 141.210], ["M9", 206.567, 145.210],
  ["M9", 242.282, 29.210], ["M9", 242.282, 33.210], ["M9", 242.282, 37.210], ["M9", 242.282, 41.210],
  ["M9", 242.282, 45.210], ["M9", 242.282, 79.210], ["M9", 242.282, 83.210], ["M9", 242.282, 87.210],
  ["M9", 242.282, 91.210], ["M9", 242.282, 95.210], ["M9", 242.282, 129.210], ["M9", 242.282, 133.210],
  ["M9", 242.282, 137.210], ["M9", 242.282, 141.210], ["M9", 242.282, 145.210], ["M9", 249.425, 29.210],
  ["M9", 249.425, 33.210], ["M9", 249.425, 37.210], ["M9", 249.425, 41.210], ["M9", 249.425, 45.210],
  ["M9", 249.425, 79.210], ["M9", 249.425, 83.210], ["M9", 249.425, 87.210], ["M9", 249.425, 91.210],
  ["M9", 249.425, 95.210], ["M9", 249.425, 129.210], ["M9", 249.425, 133.210], ["M9", 249.425, 137.210],
  ["M9", 249.425, 141.210], ["M9", 249.425, 145.210], ["M9", 256.568, 29.210], ["M9", 256.568, 33.210],
  ["M9", 256.568, 37.210], ["M9", 256.568, 41.210], ["M9", 256.568, 45.210], ["M9", 256.568, 79.210],
  ["M9", 256.568, 83.210], ["M9", 256.568, 87.210], ["M9", 256.568, 91.210], ["M9", 256.568, 95.210],
  ["M9", 256.568, 129.210], ["M9", 256.568, 133.210], ["M9", 256.568, 137.210], ["M9", 256.568, 141.210],
  ["M9", 256.568, 145.210], ["M9", 292.283, 29.210], ["M9", 292.283, 33.210], ["M9", 292.283, 37.210],
  ["M9", 292.283, 41.210], ["M9", 292.283, 45.210], ["M9", 292.283, 79.210], ["M9", 292.283, 83.210],
  ["M9", 292.283, 87.210], ["M9", 292.283, 91.210], ["M9", 292.283, 95.210], ["M9", 292.283, 129.210],
  ["M9", 292.283, 133.210], ["M9", 292.283, 137.210], ["M9", 292.283, 141.210], ["M9", 292.283, 145.210],
  ["M9", 299.426, 29.210], ["M9", 299.426, 33.210], ["M9", 299.426, 37.210], ["M9", 299.426, 41.210],
  ["M9", 299.426, 45.210], ["M9", 299.426, 79.210], ["M9", 299.426, 83.210], ["M9", 299.426, 87.210],
  ["M9", 299.426, 91.210], ["M9", 299.426, 95.210], ["M9", 299.426, 129.210], ["M9", 299.426, 133.210],
  ["M9", 299.426, 137.210], ["M9", 299.426, 141.210], ["M9", 299.426, 145.210], ["M9", 306.569, 29.210],
  ["M9", 306.569, 33.210], ["M9", 306.569, 37.210], ["M9", 306.569, 41.210], ["M9", 306.569, 45.210],
  ["M9", 306.569, 79.210], ["M9", 306.569, 83.210], ["M9", 306.569, 87.210], ["M9", 306.569, 91.210],
  ["M9", 306.569, 95.210], ["M9", 306.569, 129.210], ["M9", 306.569, 133.210], ["M9", 306.569, 137.210],
  ["M9", 306.569, 141.210], ["M9", 306.569, 145.210],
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
