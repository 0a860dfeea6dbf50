# ----------------------------------------------------------------------
# fsc_top.toml
# Sign-off configuration of the top level
# ----------------------------------------------------------------------

include = "signoff/fsc_top.limits.toml"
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
