# ----------------------------------------------------------------------
# fsc_slice_a1.toml
# Sign-off configuration of the A1 slice
# ----------------------------------------------------------------------

include = "signoff/fsc_slice.limits.toml"
design  = "designs/fsc_slice.json"

# A1 is an ECO on the routed A0 slice, so synthesis is A0's
[files]
synth = "build/fsc_slice/synth/fsc_slice.v"
odb   = "build/fsc_slice_a1/final/fsc_slice.odb"
gds   = "build/fsc_slice_a1/final/fsc_slice.gds"

# ----------------------------------------------------------------------
# A1 limits
# ----------------------------------------------------------------------

# A1's 10 ps of hold uncertainty and 180 ps of transition are set by the
# A1 SDC in every mode, which the slack and electrical checks read. This
# file cannot hold the sdc check to them: the limits file's core_clk
# entries bind ahead of any later [[timing.clock]] (an entry of 10 ps
# here passed an SDC of 5 ps), and its max_slew_ns of 0.250 cannot be set
# a second time. The sdc check therefore holds the SDC to A0's 5 ps and
# 250 ps at least.

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/fsc_slice.sdc", "constraints/a1/fsc_slice_a1.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/fsc_slice.sdc", "constraints/a1/fsc_slice_a1.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fsc_slice.sdc", "constraints/a1/fsc_slice_a1.sdc"]

# ----------------------------------------------------------------------
# Frozen A0 layout
# ----------------------------------------------------------------------

# Buffers and resized cells are all that the ECO may change in the logic.
# The clock tree's cells, places and sinks stay, so no flop is added, and
# pins and outline stay. Placement is not kept whole, because new and
# resized cells are legalised, and the goal below bounds their share.
[frozen]
start  = "build/fsc_slice/final/fsc_slice.odb"
keep   = ["logic", "clock_tree", "pins", "pin_order", "outline"]

# At most 3% of A0's instances added, resized or moved. The share is
# taken of A0's standard cells (placed_cells counts no tap or macro), the
# stricter of the two counts.
[[goal]]
figure = "a1_change_share_pct"
value  = "100.0 * (cells_added + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max    = 3.0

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
