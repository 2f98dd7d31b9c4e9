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
  ["M9", 17.560, 17.000], ["M9", 17.560, 21.000], ["M9", 17.560, 25.000], ["M9", 17.560, 29.000],
  ["M9", 17.560, 33.000], ["M9", 17.560, 67.000], ["M9", 17.560, 71.000], ["M9", 17.560, 75.000],
  ["M9", 17.560, 79.000], ["M9", 17.560, 83.000], ["M9", 17.560, 117.000], ["M9", 17.560, 121.000],
  ["M9", 17.560, 125.000], ["M9", 17.560, 129.000], ["M9", 17.560, 133.000], ["M9", 17.560, 167.000],
  ["M9", 17.560, 171.000], ["M9", 28.360, 17.000], ["M9", 28.360, 21.000], ["M9", 28.360, 25.000],
  ["M9", 28.360, 29.000], ["M9", 28.360, 33.000], ["M9", 28.360, 67.000], ["M9", 28.360, 71.000],
  ["M9", 28.360, 75.000], ["M9", 28.360, 79.000], ["M9", 28.360, 83.000], ["M9", 28.360, 117.000],
  ["M9", 28.360, 121.000], ["M9", 28.360, 125.000], ["M9", 28.360, 129.000], ["M9", 28.360, 133.000],
  ["M9", 28.360, 167.000], ["M9", 28.360, 171.000], ["M9", 71.560, 17.000], ["M9", 71.560, 21.000],
  ["M9", 71.560, 25.000], ["M9", 71.560, 29.000], ["M9", 71.560, 33.000], ["M9", 71.560, 67.000],
  ["M9", 71.560, 71.000], ["M9", 71.560, 75.000], ["M9", 71.560, 79.000], ["M9", 71.560, 83.000],
  ["M9", 71.560, 117.000], ["M9", 71.560, 121.000], ["M9", 71.560, 125.000], ["M9", 71.560, 129.000],
  ["M9", 71.560, 133.000], ["M9", 71.560, 167.000], ["M9", 71.560, 171.000], ["M9", 82.360, 17.000],
  ["M9", 82.360, 21.000], ["M9", 82.360, 25.000], ["M9", 82.360, 29.000], ["M9", 82.360, 33.000],
  ["M9", 82.360, 67.000], ["M9", 82.360, 71.000], ["M9", 82.360, 75.000], ["M9", 82.360, 79.000],
  ["M9", 82.360, 83.000], ["M9", 82.360, 117.000], ["M9", 82.360, 121.000], ["M9", 82.360, 125.000],
  ["M9", 82.360, 129.000], ["M9", 82.360, 133.000], ["M9", 82.360, 167.000], ["M9", 82.360, 171.000],
  ["M9", 125.560, 17.000], ["M9", 125.560, 21.000], ["M9", 125.560, 25.000], ["M9", 125.560, 29.000],
  ["M9", 125.560, 33.000], ["M9", 125.560, 67.000], ["M9", 125.560, 71.000], ["M9", 125.560, 75.000],
  ["M9", 125.560, 79.000], ["M9", 125.560, 83.000], ["M9", 125.560, 117.000], ["M9", 125.560, 121.000],
  ["M9", 125.560, 125.000], ["M9", 125.560, 129.000], ["M9", 125.560, 133.000], ["M9", 125.560, 167.000],
  ["M9", 125.560, 171.000], ["M9", 168.760, 17.000], ["M9", 168.760, 21.000], ["M9", 168.760, 25.000],
  ["M9", 168.760, 29.000], ["M9", 168.760, 33.000], ["M9", 168.760, 67.000], ["M9", 168.760, 71.000],
  ["M9", 168.760, 75.000], ["M9", 168.760, 79.000], ["M9", 168.760, 83.000], ["M9", 168.760, 117.000],
  ["M9", 168.760, 121.000], ["M9", 168.760, 125.000], ["M9", 168.760, 129.000], ["M9", 168.760, 133.000],
  ["M9", 168.760, 167.000], ["M9", 168.760, 171.000], ["M9", 179.560, 17.000], ["M9", 179.560, 21.000],
  ["M9", 179.560, 25.000], ["M9", 179.560, 29.000], ["M9", 179.560, 33.000], ["M9", 179.560, 67.000],
  ["M9", 179.560, 71.000], ["M9", 179.560, 75.000], ["M9", 179.560, 79.000], ["M9", 179.560, 83.000],
  ["M9", 179.560, 117.000], ["M9", 179.560, 121.000], ["M9", 179.560, 125.000], ["M9", 179.560, 129.000],
  ["M9", 179.560, 133.000], ["M9", 179.560, 167.000], ["M9", 179.560, 171.000], ["M9", 222.760, 17.000],
  ["M9", 222.760, 21.000], ["M9", 222.760, 25.000], ["M9", 222.760, 29.000], ["M9", 222.760, 33.000],
  ["M9", 222.760, 67.000], ["M9", 222.760, 71.000], ["M9", 222.760, 75.000], ["M9", 222.760, 79.000],
  ["M9", 222.760, 83.000], ["M9", 222.760, 117.000], ["M9", 222.760, 121.000], ["M9", 222.760, 125.000],
  ["M9", 222.760, 129.000], ["M9", 222.760, 133.000], ["M9", 222.760, 167.000], ["M9", 222.760, 171.000],
  ["M9", 276.760, 17.000], ["M9", 276.760, 21.000], ["M9", 276.760, 25.000], ["M9", 276.760, 29.000],
  ["M9", 276.760, 33.000], ["M9", 276.760, 67.000], ["M9", 276.760, 71.000], ["M9", 276.760, 75.000],
  ["M9", 276.760, 79.000], ["M9", 276.760, 83.000], ["M9", 276.760, 117.000], ["M9", 276.760, 121.000],
  ["M9", 276.760, 125.000], ["M9", 276.760, 129.000], ["M9", 276.760, 133.000], ["M9", 276.760, 167.000],
  ["M9", 276.760, 171.000], ["M9", 319.960, 17.000], ["M9", 319.960, 21.000], ["M9", 319.960, 25.000],
  ["M9", 319.960, 29.000], ["M9", 319.960, 33.000], ["M9", 319.960, 67.000], ["M9", 319.960, 71.000],
  ["M9", 319.960, 75.000], ["M9", 319.960, 79.000], ["M9", 319.960, 83.000], ["M9", 319.960, 117.000],
  ["M9", 319.960, 121.000], ["M9", 319.960, 125.000], ["M9", 319.960, 129.000], ["M9", 319.960, 133.000],
  ["M9", 319.960, 167.000], ["M9", 319.960, 171.000], ["M9", 330.760, 17.000], ["M9", 330.760, 21.000],
  ["M9", 330.760, 25.000], ["M9", 330.760, 29.000], ["M9", 330.760, 33.000], ["M9", 330.760, 67.000],
  ["M9", 330.760, 71.000], ["M9", 330.760, 75.000], ["M9", 330.760, 79.000], ["M9", 330.760, 83.000],
  ["M9", 330.760, 117.000], ["M9", 330.760, 121.000], ["M9", 330.760, 125.000], ["M9", 330.760, 129.000],
  ["M9", 330.760, 133.000], ["M9", 330.760, 167.000], ["M9", 330.760, 171.000],
]
sources.VSS = [
  ["M9", 47.360, 42.000], ["M9", 47.360, 46.000], ["M9", 47.360, 50.000], ["M9", 47.360, 54.000],
  ["M9", 47.360, 58.000], ["M9", 47.360, 92.000], ["M9", 47.360, 96.000], ["M9", 47.360, 100.000],
  ["M9", 47.360, 104.000], ["M9", 47.360, 108.000], ["M9", 47.360, 142.000], ["M9", 47.360, 146.000],
  ["M9", 47.360, 150.000], ["M9", 47.360, 154.000], ["M9", 47.360, 158.000], ["M9", 101.360, 42.000],
  ["M9", 101.360, 46.000], ["M9", 101.360, 50.000], ["M9", 101.360, 54.000], ["M9", 101.360, 58.000],
  ["M9", 101.360, 92.000], ["M9", 101.360, 96.000], ["M9", 101.360, 100.000], ["M9", 101.360, 104.000],
  ["M9", 101.360, 108.000], ["M9", 101.360, 142.000], ["M9", 101.360, 146.000], ["M9", 101.360, 150.000],
  ["M9", 101.360, 154.000], ["M9", 101.360, 158.000], ["M9", 144.560, 42.000], ["M9", 144.560, 46.000],
  ["M9", 144.560, 50.000], ["M9", 144.560, 54.000], ["M9", 144.560, 58.000], ["M9", 144.560, 92.000],
  ["M9", 144.560, 96.000], ["M9", 144.560, 100.000], ["M9", 144.560, 104.000], ["M9", 144.560, 108.000],
  ["M9", 144.560, 142.000], ["M9", 144.560, 146.000], ["M9", 144.560, 150.000], ["M9", 144.560, 154.000],
  ["M9", 144.560, 158.000], ["M9", 155.360, 42.000], ["M9", 155.360, 46.000], ["M9", 155.360, 50.000],
  ["M9", 155.360, 54.000], ["M9", 155.360, 58.000], ["M9", 155.360, 92.000], ["M9", 155.360, 96.000],
  ["M9", 155.360, 100.000], ["M9", 155.360, 104.000], ["M9", 155.360, 108.000], ["M9", 155.360, 142.000],
  ["M9", 155.360, 146.000], ["M9", 155.360, 150.000], ["M9", 155.360, 154.000], ["M9", 155.360, 158.000],
  ["M9", 198.560, 42.000], ["M9", 198.560, 46.000], ["M9", 198.560, 50.000], ["M9", 198.560, 54.000],
  ["M9", 198.560, 58.000], ["M9", 198.560, 92.000], ["M9", 198.560, 96.000], ["M9", 198.560, 100.000],
  ["M9", 198.560, 104.000], ["M9", 198.560, 108.000], ["M9", 198.560, 142.000], ["M9", 198.560, 146.000],
  ["M9", 198.560, 150.000], ["M9", 198.560, 154.000], ["M9", 198.560, 158.000], ["M9", 252.560, 42.000],
  ["M9", 252.560, 46.000], ["M9", 252.560, 50.000], ["M9", 252.560, 54.000], ["M9", 252.560, 58.000],
  ["M9", 252.560, 92.000], ["M9", 252.560, 96.000], ["M9", 252.560, 100.000], ["M9", 252.560, 104.000],
  ["M9", 252.560, 108.000], ["M9", 252.560, 142.000], ["M9", 252.560, 146.000], ["M9", 252.560, 150.000],
  ["M9", 252.560, 154.000], ["M9", 252.560, 158.000], ["M9", 295.760, 42.000], ["M9", 295.760, 46.000],
  ["M9", 295.760, 50.000], ["M9", 295.760, 54.000], ["M9", 295.760, 58.000], ["M9", 295.760, 92.000],
  ["M9", 295.760, 96.000], ["M9", 295.760, 100.000], ["M9", 295.760, 104.000], ["M9", 295.760, 108.000],
  ["M9", 295.760, 142.000], ["M9", 295.760, 146.000], ["M9", 295.760, 150.000], ["M9", 295.760, 154.000],
  ["M9", 295.760, 158.000], ["M9", 306.560, 42.000], ["M9", 306.560, 46.000], ["M9", 306.560, 50.000],
  ["M9", 306.560, 54.000], ["M9", 306.560, 58.000], ["M9", 306.560, 92.000], ["M9", 306.560, 96.000],
  ["M9", 306.560, 100.000], ["M9", 306.560, 104.000], ["M9", 306.560, 108.000], ["M9", 306.560, 142.000],
  ["M9", 306.560, 146.000], ["M9", 306.560, 150.000], ["M9", 306.560, 154.000], ["M9", 306.560, 158.000],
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
from   = ["u_cdc_snapshot.held_q"]
to     = ["u_ring_stats.snapshot_q"]
modes  = ["func", "shift"]
reason = "the core holds the counter snapshot stable from request to acknowledge, and the ring loads it under the synchronized acknowledge"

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
