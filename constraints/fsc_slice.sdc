# ----------------------------------------------------------------------
# fsc_slice.sdc
# Slice constraints for the func, capture and shift modes
# ----------------------------------------------------------------------

# Times in ps, loads in fF
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func capture shift}} {
  error "fsc_slice.sdc: unknown mode $mode"
}

# ----------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------

if {$mode eq "shift"} {
  set core_period 10000
} else {
  set core_period 889
}
create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 5 [get_clocks core_clk]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

switch $mode {
  func    { set test_mode_value 0; set scan_en_value 0 }
  capture { set test_mode_value 1; set scan_en_value 0 }
  shift   { set test_mode_value 1; set scan_en_value 1 }
}

# Test mode and scan enable are static within a mode and select it
set_case_analysis $test_mode_value [get_ports test_mode]
set_case_analysis $scan_en_value [get_ports scan_en]

# ----------------------------------------------------------------------
# Variation and electrical limits
# ----------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so they take twice the derate
set sram_cells [get_lib_cells {*/fakeram7_64x28 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

set_max_transition 250 [current_design]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

# Delays count from the mean clock arrival at the slice's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Inputs go straight to a register behind their port buffer, so they
# keep 162 ps of the cycle and leave the rest to the long paths from the
# top's strips. The two credit inputs pass a few gates and keep 262 ps.
# Outputs keep 284 ps, which the request repeat needs to cross the slice.
set input_max  700
set credit_max 600
set output_max 578
set port_min   0

# Reset comes from a register in the south strip and fans out to every
# control flop, so it gets a shorter outside share
set reset_max 450

# slice_id is tied at the top and never switches. It is given the
# arrival of a register output.
set tie_max 50

# Scan ports shift at 100 MHz. Outside shift they take the core budget,
# which the last flop of each chain must meet.
if {$mode eq "shift"} {
  set scan_in_max  4000
  set scan_out_max 4000
} else {
  set scan_in_max  $input_max
  set scan_out_max $output_max
}

# ----------------------------------------------------------------------
# core_clk: request bus
# ----------------------------------------------------------------------

set request_in [get_ports {req0_* req1_*}]
set request_out [get_ports {fwd0_* fwd1_*}]
set_input_delay  {*}$outside -max $input_max $request_in
set_input_delay  {*}$outside -min $port_min $request_in
set_output_delay {*}$outside -max $output_max $request_out
set_output_delay {*}$outside -min $port_min $request_out

# ----------------------------------------------------------------------
# core_clk: results, queue credits and sweep status
# ----------------------------------------------------------------------

set result_in [get_ports {rsp_credit thru_rsp_*_in thru_req_credit_in \
  thru_init_done_in thru_rsp_credit_in}]
set result_out [get_ports {rsp_valid rsp_pipe rsp_handle* rsp_status* \
  rsp_queue* req_credit init_done thru_rsp_valid thru_rsp_pipe \
  thru_rsp_handle[*] thru_rsp_status[*] thru_rsp_queue[*] thru_req_credit \
  thru_init_done thru_rsp_credit}]
set_input_delay  {*}$outside -max $input_max $result_in
set_input_delay  {*}$outside -min $port_min $result_in
set_output_delay {*}$outside -max $output_max $result_out
set_output_delay {*}$outside -min $port_min $result_out

# ----------------------------------------------------------------------
# core_clk: fill bus and message credits
# ----------------------------------------------------------------------

set fill_in [get_ports {fill_valid fill_slice* fill_last fill_data* \
  thru_fill_credit_in}]
set fill_out [get_ports {fill_out_* fill_credit thru_fill_credit}]
set_input_delay  {*}$outside -max $input_max $fill_in
set_input_delay  {*}$outside -min $port_min $fill_in
set_output_delay {*}$outside -max $output_max $fill_out
set_output_delay {*}$outside -min $port_min $fill_out

# ----------------------------------------------------------------------
# core_clk: fetches and fetch credits
# ----------------------------------------------------------------------

set fetch_in [get_ports {fetch_credit thru_fetch_valid_in thru_fetch_bucket_in* \
  thru_fetch_entry_in* thru_fetch_credit_in}]
set fetch_out [get_ports {fetch_valid fetch_bucket* fetch_entry* \
  thru_fetch_valid thru_fetch_bucket[*] thru_fetch_entry[*] thru_fetch_credit}]
set_input_delay  {*}$outside -max $input_max $fetch_in
set_input_delay  {*}$outside -min $port_min $fetch_in
set_output_delay {*}$outside -max $output_max $fetch_out
set_output_delay {*}$outside -min $port_min $fetch_out

# ----------------------------------------------------------------------
# core_clk: reset and slice number
# ----------------------------------------------------------------------

set_input_delay {*}$outside -max $reset_max [get_ports reset]
set_input_delay {*}$outside -min $port_min [get_ports reset]
set_input_delay {*}$outside -max $tie_max [get_ports slice_id*]
set_input_delay {*}$outside -min $port_min [get_ports slice_id*]

# ----------------------------------------------------------------------
# core_clk: credits with logic behind the port
# ----------------------------------------------------------------------

set credit_in [get_ports {rsp_credit fetch_credit}]
set_input_delay {*}$outside -max $credit_max $credit_in
set_input_delay {*}$outside -min $port_min $credit_in

# ----------------------------------------------------------------------
# core_clk: test
# ----------------------------------------------------------------------

set scan_in [get_ports {test_mode scan_en scan_in*}]
set scan_out [get_ports scan_out*]
set_input_delay  {*}$outside -max $scan_in_max $scan_in
set_input_delay  {*}$outside -min $port_min $scan_in
set_output_delay {*}$outside -max $scan_out_max $scan_out
set_output_delay {*}$outside -min $port_min $scan_out
