# ----------------------------------------------------------------------
# fsc_slice.toml
# Sign-off configuration of the slice partition
# ----------------------------------------------------------------------

include = "signoff/fsc_slice.limits.toml"
design  = "designs/fsc_slice.json"

[files]
synth = "build/fsc_slice/synth/fsc_slice.v"
odb   = "build/fsc_slice/final/fsc_slice.odb"
gds   = "build/fsc_slice/final/fsc_slice.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/fsc_slice.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/fsc_slice.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fsc_slice.sdc"]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement and replace the RTL's tie of scan_out"

# The top's reset synchronizers hold the core reset inactive in test mode,
# so the slice has no use for its own test_mode input
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "resets are held inactive in test mode by the top's reset synchronizers"

# ----------------------------------------------------------------------
# Port budgets of the slice
# ----------------------------------------------------------------------

# The core reset reaches every slice from one register in the south strip
[[timing.port]]
name     = ["reset"]
input_ns = [0.0, 0.450]

# Tied at the top, so only a token budget
[[timing.port]]
name     = ["slice_id*"]
input_ns = [0.0, 0.050]

[[timing.port]]
name      = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Credit inputs pass a few gates ahead of their registers
[[timing.port]]
name     = ["rsp_credit", "fetch_credit"]
input_ns = [0.0, 0.600]

# Channels to the strips and the neighbour: inputs go straight to a
# register, outputs cross the slice from one
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.700]
output_ns = [0.0, 0.578]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0
