# ----------------------------------------------------------------------
# fsc_top_a1.toml
# Sign-off configuration of the A1 top level
# ----------------------------------------------------------------------

include = ["signoff/fsc_top.limits.toml", "signoff/fsc_top.power.toml"]
design  = "design.json"

[vars]
slice_views = "build/fsc_slice_a1/views"

# A1 is an ECO on the routed A0 top, so synthesis is A0's
[files]
synth = "build/fsc_top/synth/fsc_top.v"
odb   = "build/fsc_top_a1/final/fsc_top.odb"
gds   = "build/fsc_top_a1/final/fsc_top.gds"

# ----------------------------------------------------------------------
# A1 limits
# ----------------------------------------------------------------------

# A1's 10 ps of hold uncertainty and 180 ps of transition are set by the
# A1 SDC in every mode, which the slack and electrical checks read. This
# file cannot hold the sdc check to them: the limits file's clock entries
# bind ahead of any later [[timing.clock]], and its max_slew_ns of 0.250
# cannot be set a second time. The sdc check therefore holds the SDC to
# A0's 5 ps and 250 ps at least.

# ----------------------------------------------------------------------
# Frozen A0 layout
# ----------------------------------------------------------------------

# Buffers and resized cells are all that the ECO may change in the logic.
# The clock tree's cells, places and sinks stay, so no flop is added, and
# pins and outline stay. Placement is not kept whole, because new and
# resized cells are legalised, and the goal below bounds their share.
[frozen]
start  = "build/fsc_top/final/fsc_top.odb"
keep   = ["logic", "clock_tree", "pins", "pin_order", "outline"]

# At most 3% of A0's instances added, resized or moved. The share is
# taken of A0's standard cells (placed_cells counts no tap or macro), the
# stricter of the two counts.
[[goal]]
figure = "a1_change_share_pct"
value  = "100.0 * (cells_added + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max    = 3.0

[[macro]]
name  = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

# Hand-off views of the A1 slice (make slice-a1-views), with typical-only
# SRAMs, and the slice's own A1 sign-off run
[[macro]]
name   = "fsc_slice"
lef    = "$slice_views/fsc_slice.lef"
gds    = "build/fsc_slice_a1/final/fsc_slice.gds"
lib    = { slow = "$slice_views/fsc_slice_ss.lib", typical = "$slice_views/fsc_slice_tt.lib", fast = "$slice_views/fsc_slice_ff.lib" }
report = "build/signoff/fsc_slice_a1/report.json"

# ----------------------------------------------------------------------
# Crossings between apb_clk and core_clk
# ----------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["apb_request_reg", "apb_acknowledge_reg"]
reason = "the APB request and its acknowledge pass two-flop synchronizers into the other domain"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
reason = "both resets assert asynchronously and are released through the reset synchronizers of each domain"

[[crossing]]
scheme = "qualified"
from   = ["apb_address[*]_reg", "apb_write_reg", "apb_write_data[*]_reg"]
reason = "address, direction and write data are held while the request is high, and the core loads them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["apb_read_data[*]_reg", "apb_error_reg"]
reason = "read data and the error flag are held while the acknowledge is high, and the bridge loads them only on the synchronized acknowledge"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
reason = "scan inputs are sampled only while scan_en is high, in shift mode, where they are timed against their own budget"

# ----------------------------------------------------------------------
# Constant outputs and unread inputs
# ----------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["host_fetch_data[0]", "host_fetch_data[1]", "host_fetch_data[2]", "host_fetch_data[3]",
          "host_fetch_data[4]", "host_fetch_data[5]", "host_fetch_data[6]", "host_fetch_data[7]",
          "host_fetch_data[69]", "host_fetch_data[70]", "host_fetch_data[71]"]
reason = "the bucket address's low byte and the fetch tag's top three bits are zero in the fetch request format of the interface"

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "registers are word aligned, and the bridge takes a transfer on psel in either phase and ends it with pready"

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
sdc  = ["constraints/fsc_top.sdc", "constraints/a1/fsc_top_a1.sdc"]
vars = { FSC_MODE = "func" }

[[mode]]
name = "capture"
sdc  = ["constraints/fsc_top.sdc", "constraints/a1/fsc_top_a1.sdc"]
vars = { FSC_MODE = "capture" }

[[mode]]
name = "shift"
sdc  = ["constraints/fsc_top.sdc", "constraints/a1/fsc_top_a1.sdc"]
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
