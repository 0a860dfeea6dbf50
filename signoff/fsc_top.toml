# ----------------------------------------------------------------------
# fsc_top.toml
# Sign-off configuration of the top level
# ----------------------------------------------------------------------

include = ["signoff/fsc_top.limits.toml", "signoff/fsc_top.power.toml"]
design  = "design.json"

[vars]
slice_views = "build/fsc_slice/views"

[files]
synth = "build/fsc_top/synth/fsc_top.v"
odb   = "build/fsc_top/final/fsc_top.odb"
gds   = "build/fsc_top/final/fsc_top.gds"

[[macro]]
name  = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

# Hand-off views of the routed slice (make slice-views), with typical-only
# SRAMs. The early run in CI, where the slice is only placed, sets
# slice_views to the views that make top-slice-views wrote.
[[macro]]
name = "fsc_slice"
lef  = "$slice_views/fsc_slice.lef"
gds  = "build/fsc_slice/final/fsc_slice.gds"
lib  = { slow = "$slice_views/fsc_slice_ss.lib", typical = "$slice_views/fsc_slice_tt.lib", fast = "$slice_views/fsc_slice_ff.lib" }

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's chains 48 to 55 are stitched after placement and replace the RTL's tie of scan_out[55:48]"

# Outside shift the scan ports take the lookup ports' budget
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func", "capture"]
input_ns  = [0.0, 0.578]
output_ns = [0.0, 0.578]

[[mode]]
name = "func"
sdc  = ["constraints/fsc_top.sdc"]
vars = { FSC_MODE = "func" }

[[mode]]
name = "capture"
sdc  = ["constraints/fsc_top.sdc"]
vars = { FSC_MODE = "capture" }

[[mode]]
name = "shift"
sdc  = ["constraints/fsc_top.sdc"]
vars = { FSC_MODE = "shift" }

# ----------------------------------------------------------------------
# Second bench build
# ----------------------------------------------------------------------

# Both pipes on one slice at the smallest legal queue depth, where the
# joint two-credit rule of the dispatcher matters most
[[extra_bench]]
top      = "fsc_tb"
files    = ["tb/macros/fakeram7_64x28.sv", "tb/macros/fakeram_256x128.sv",
            "tb/fsc_ref_pkg.sv", "tb/fsc_tb_host.sv", "tb/fsc_tb.sv"]
defines  = ["FSC_QUEUE_DEPTH=2"]
plusargs = ["+test=hotspot +seed=5"]
