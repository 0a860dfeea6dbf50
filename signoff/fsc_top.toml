# ----------------------------------------------------------------------
# fsc_top.toml
# Sign-off configuration of the top level
# ----------------------------------------------------------------------

include = ["signoff/fsc_top.limits.toml", "signoff/fsc_top.power.toml"]
design  = "design.json"

# top_build names the build folder of the top; a run made in a copy of it
# (make TOP_BUILD=...) is signed off with -D top_build=that folder
[vars]
slice_views = "build/fsc_slice/views"
slice_gds   = "build/fsc_slice/final/fsc_slice.gds"
top_build   = "build/fsc_top"

[files]
synth = "$top_build/synth/fsc_top.v"
odb   = "$top_build/final/fsc_top.odb"
gds   = "$top_build/final/fsc_top.gds"

[[macro]]
name  = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

# Hand-off views of the routed slice (make slice-views), with typical-only
# SRAMs. The early run in CI, where the slice is only placed, sets
# slice_views to the views that make top-slice-views wrote, and a top
# built on an earlier slice run sets both to that run's copies.
[[macro]]
name = "fsc_slice"
lef  = "$slice_views/fsc_slice.lef"
gds  = "$slice_gds"
lib  = { slow = "$slice_views/fsc_slice_ss.lib", typical = "$slice_views/fsc_slice_tt.lib", fast = "$slice_views/fsc_slice_ff.lib" }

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
