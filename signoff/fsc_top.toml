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
