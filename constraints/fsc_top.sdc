# ----------------------------------------------------------------------
# fsc_top.sdc
# Top-level constraints for the func, capture and shift modes
# ----------------------------------------------------------------------

if {![info exists ::env(FSC_MODE)]} {
  error "fsc_top.sdc: set FSC_MODE to func, capture or shift"
}
set mode $::env(FSC_MODE)
if {$mode ni {func capture shift}} {
  error "fsc_top.sdc: unknown mode $mode"
}

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

set core_period [expr {$mode eq "shift" ? 10000 : 889}]
create_clock -name core_clk -period $core_period [get_ports clk]
create_clock -name apb_clk  -period 10000        [get_ports pclk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  5  [all_clocks]

# ----------------------------------------------------------------------
# Mode select
# ----------------------------------------------------------------------

# Test mode holds both resets inactive, and scan enable selects shift.
# Both pins are static within a mode.
set_case_analysis [expr {$mode eq "func"  ? 0 : 1}] [get_ports test_mode]
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# ----------------------------------------------------------------------
# Environment
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_max_transition 250 [current_design]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set apb_edge  [at_mean_arrival apb_clk]

# ----------------------------------------------------------------------
# core_clk: lookup pipes (west edge)
# ----------------------------------------------------------------------

set lookup_inputs  [get_ports {lk?_req_valid lk?_req_key[*] lk?_req_hash[*] lk?_req_handle[*] lk?_req_prefetch}]
set lookup_outputs [get_ports {lk?_req_ready lk?_rsp_valid lk?_rsp_handle[*] lk?_rsp_status[*] lk?_rsp_queue[*]}]

set_input_delay  {*}$core_edge -max 578 $lookup_inputs
set_input_delay  {*}$core_edge -min 0   $lookup_inputs
set_output_delay {*}$core_edge -max 578 $lookup_outputs
set_output_delay {*}$core_edge -min 0   $lookup_outputs

# ----------------------------------------------------------------------
# core_clk: host fetch and fill stream (east edge)
# ----------------------------------------------------------------------

set host_inputs  [get_ports {host_fetch_ready host_fill_valid host_fill_data[*] host_fill_last}]
set host_outputs [get_ports {host_fetch_valid host_fetch_data[*] host_fill_ready}]

set_input_delay  {*}$core_edge -max 400 $host_inputs
set_input_delay  {*}$core_edge -min 0   $host_inputs
set_output_delay {*}$core_edge -max 400 $host_outputs
set_output_delay {*}$core_edge -min 0   $host_outputs

# ----------------------------------------------------------------------
# core_clk: scan (south edge)
# ----------------------------------------------------------------------

# The last chain holds the APB domain's flops and is timed on apb_clk
set apb_chain    55
set scan_inputs  {}
set scan_outputs {}
for {set chain 0} {$chain < $apb_chain} {incr chain} {
  lappend scan_inputs  [get_ports "scan_in\[$chain\]"]
  lappend scan_outputs [get_ports "scan_out\[$chain\]"]
}

# Scan ports shift at 100 MHz. Outside shift they carry nothing that is
# sampled and take the lookup ports' budget, as the slice's scan ports do.
set scan_budget [expr {$mode eq "shift" ? 4000 : 578}]

set_input_delay  {*}$core_edge -max $scan_budget $scan_inputs
set_input_delay  {*}$core_edge -min 0            $scan_inputs
set_output_delay {*}$core_edge -max $scan_budget $scan_outputs
set_output_delay {*}$core_edge -min 0            $scan_outputs

# ----------------------------------------------------------------------
# apb_clk: APB3 (south edge)
# ----------------------------------------------------------------------

set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

set_input_delay  {*}$apb_edge -max 4000 $apb_inputs
set_input_delay  {*}$apb_edge -min 0    $apb_inputs
set_output_delay {*}$apb_edge -max 4000 $apb_outputs
set_output_delay {*}$apb_edge -min 0    $apb_outputs

# The APB chain's ports
set_input_delay  {*}$apb_edge -max $scan_budget [get_ports "scan_in\[$apb_chain\]"]
set_input_delay  {*}$apb_edge -min 0            [get_ports "scan_in\[$apb_chain\]"]
set_output_delay {*}$apb_edge -max $scan_budget [get_ports "scan_out\[$apb_chain\]"]
set_output_delay {*}$apb_edge -min 0            [get_ports "scan_out\[$apb_chain\]"]

# Outside shift the scan ports carry no data. A scan input is selected only
# while scan_en is high, which happens only in shift mode, and scan_out
# carries chain data only then. Their setup paths are false in func and
# capture mode, and the hold check stays, as for every clocked port.
if {$mode ne "shift"} {
  set_false_path -setup -from [get_ports {scan_in[*]}]
  set_false_path -setup -to   [get_ports {scan_out[*]}]
}

# ----------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------

# rst_n and presetn assert asynchronously and are released through the
# reset synchronizers of both domains. Their delays count from the clocks'
# source rather than from the registers' mean arrival: the bound below
# ignores the clock latency at the synchronizers, so it is then the
# reset's own spread from its pin.
set_input_delay -clock core_clk 0 [get_ports rst_n]
set_input_delay -clock apb_clk  0 [get_ports presetn]
set reset_ports [get_ports {rst_n presetn}]

# One core period bounds the spread of an asynchronous reset to the
# synchronizer flops
set_max_delay 889 -ignore_clock_latency -from $reset_ports

# Hold does not apply to an asynchronous assertion
set_false_path -hold -from $reset_ports

# The handshake outputs, and the APB error flag and read data, are gated by
# reset synchronizers and timed from those flops on the ports' budgets like
# any register output. A flop's clear-to-output arc is not timed, so the
# bound above ends at the synchronizers' reset pins, and the gates follow
# one clear-to-output delay later.

# ----------------------------------------------------------------------
# Crossings between apb_clk and core_clk
# ----------------------------------------------------------------------

# The APB bridge holds address, data and direction stable while its
# request is high, and the core acts two core edges after the request
# reaches its two-flop synchronizer. The held bits get two core periods,
# less 10% for skew between the synchronizer and the registers it enables.
set_max_delay 1600 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]

# Read data and the acknowledge return through a two-flop synchronizer on
# pclk, and one APB period bounds them
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]

# Hold does not apply between the asynchronous clocks
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# Hold does not apply between the asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
