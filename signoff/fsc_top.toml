# ----------------------------------------------------------------------
# fsc_top.toml
# Sign-off configuration of the top level
# ----------------------------------------------------------------------

include = ["signoff/fsc_top.limits.toml", "signoff/fsc_top.power.toml"]
design  = "design.json"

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

# Views of the slice after its clock tree, with a propagated clock and
# typical-only SRAMs
[[macro]]
name = "fsc_slice"
lef  = "build/slice_views_cts/fsc_slice.lef"
lib  = { slow = "build/slice_views_cts/fsc_slice_ss.lib", typical = "build/slice_views_cts/fsc_slice_tt.lib", fast = "build/slice_views_cts/fsc_slice_ff.lib" }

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
