# ==========================================================================
# tlstx_top.func.sdc  Top level, functional mode
# ==========================================================================

set clock_period 678

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

create_clock -name clk  -period $clock_period [get_ports clk]
create_clock -name pclk -period 10000         [get_ports pclk]
set_clock_uncertainty -setup 20 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk pclk}]

# --------------------------------------------------------------------------
# Derates
# --------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macros have a typical view only, so they carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# --------------------------------------------------------------------------
# Test pins
# --------------------------------------------------------------------------

# The layout flow sets SDC_TEST_FREE and leaves test_mode free, since
# repair gives no buffer tree to a net held by case analysis, and the
# engines' test_mode pins and the reset bypasses missed the slew limit by
# over 1 ns (top_route_15). Synthesis keeps it held.
if {![info exists ::env(SDC_TEST_FREE)]} {
  # Functional mode: test bypasses off
  set_case_analysis 0 [get_ports test_mode]
}

# The flow sets SDC_SCAN_FREE and times shift paths at this period too, so
# that hold repair covers the chains.
if {![info exists ::env(SDC_SCAN_FREE)]} {
  # Functional mode: no shift, clock gates follow their enables
  set_case_analysis 0 [get_ports scan_en]
}

# --------------------------------------------------------------------------
# Drivers and loads
# --------------------------------------------------------------------------

set stream_inputs  [get_ports {pt*_tdata[*] pt*_tkeep[*] pt*_tlast pt*_tvalid ct*_tready}]
set stream_outputs [get_ports {pt*_tready ct*_tdata[*] ct*_tkeep[*] ct*_tlast ct*_tuser[*] ct*_tvalid}]
set desc_inputs    [get_ports {rd_valid rd_data[*] sd*_valid sd*_data[*]}]
set desc_outputs   [get_ports {rd_ready sd*_ready}]
set apb_inputs     [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs    [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set test_inputs    [get_ports {rst_n presetn test_mode scan_en scan_in[*]}]
set test_outputs   [get_ports {scan_out[*]}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [concat $stream_inputs $desc_inputs $apb_inputs $test_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk pclk}]
set_load 4 $stream_outputs
set_load 8 [concat $desc_outputs $apb_outputs $test_outputs]

# --------------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside     [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

set_input_delay  {*}$outside -max 270 $stream_inputs
set_input_delay  {*}$outside -min 0   $stream_inputs
set_output_delay {*}$outside -max 270 $stream_outputs
set_output_delay {*}$outside -min 0   $stream_outputs

set_input_delay  {*}$outside -max 340 $desc_inputs
set_input_delay  {*}$outside -min 0   $desc_inputs
set_output_delay {*}$outside -max 340 $desc_outputs
set_output_delay {*}$outside -min 0   $desc_outputs

set_input_delay  {*}$apb_outside -max 4500 $apb_inputs
set_input_delay  {*}$apb_outside -min 0    $apb_inputs
set_output_delay {*}$apb_outside -max 4500 $apb_outputs
set_output_delay {*}$apb_outside -min 0    $apb_outputs

# Scan pins carry data only in shift, where the tester's budget applies.
# Here they keep 100 ps outside for hold. Chains 70 and 71 run on pclk.
set clk_scan_in  {}
set clk_scan_out {}
for {set bit 0} {$bit < 70} {incr bit} {
  lappend clk_scan_in  [get_ports scan_in[$bit]]
  lappend clk_scan_out [get_ports scan_out[$bit]]
}
set pclk_scan_in  [get_ports {scan_in[70] scan_in[71]}]
set pclk_scan_out [get_ports {scan_out[70] scan_out[71]}]

# The resets are bounded by a maximum delay with clock latency ignored
# (Crossings below), so their budget counts from the clock's edge at the
# port. A tree reference would add the whole insertion delay to the bound.
set_input_delay  -clock clk  -max 340 [get_ports rst_n]
set_input_delay  -clock clk  -min 0   [get_ports rst_n]
set_input_delay  -clock pclk -max 340 [get_ports presetn]
set_input_delay  -clock pclk -min 0   [get_ports presetn]
set_input_delay  {*}$outside -max 100 $clk_scan_in
set_input_delay  {*}$outside -min 0 $clk_scan_in
set_input_delay  {*}$apb_outside -max 100 $pclk_scan_in
set_input_delay  {*}$apb_outside -min 0 $pclk_scan_in

# test_mode and scan_en are held in this mode. Where the flow frees scan_en,
# it times it from the clk edge alone, so that repair builds its tree without
# chasing a budget that only shift has, at a far longer period. A pclk
# reference there would also time scan_en into every clk flop as a crossing.
# Only hold matters there, so its setup is not repaired. A free test_mode is
# static in every mode and is only buffered, so it is not timed at all.
if {[info exists ::env(SDC_SCAN_FREE)]} {
  set_input_delay {*}$outside -max 0 [get_ports {test_mode scan_en}]
  set_input_delay {*}$outside -min 0 [get_ports {test_mode scan_en}]
  set_false_path -setup -from [get_ports scan_en]
} else {
  set_input_delay  {*}$outside -max 340 [get_ports {test_mode scan_en}]
  set_input_delay  {*}$outside -min 0   [get_ports {test_mode scan_en}]
  set_input_delay  {*}$apb_outside -max 340 -add_delay [get_ports {test_mode scan_en}]
  set_input_delay  {*}$apb_outside -min 0   -add_delay [get_ports {test_mode scan_en}]
}
if {[info exists ::env(SDC_TEST_FREE)]} {
  set_false_path -from [get_ports test_mode]
}
set_output_delay {*}$outside -max 100 $clk_scan_out
set_output_delay {*}$outside -min 0 $clk_scan_out
set_output_delay {*}$apb_outside -max 100 $pclk_scan_out
set_output_delay {*}$apb_outside -min 0 $pclk_scan_out

# Scan data moves only in shift mode, which times these ports at the shift
# clock. Here scan_en is held at 0, so every scan flop takes D and no
# register captures scan_in, and scan_out is read by the tester only in
# shift mode (make scan-isolation). Their setup is therefore not checked,
# and hold still is, also where the flow frees scan_en.
set_false_path -setup -from [concat $clk_scan_in $pclk_scan_in]
set_false_path -setup -to [concat $clk_scan_out $pclk_scan_out]

# --------------------------------------------------------------------------
# Crossings
# --------------------------------------------------------------------------

# clk and pclk are asynchronous. Every crossing goes through sync_2ff or
# through staging and mirror registers that hold still while a toggle
# passes two synchronizer flops. Each crossing is bounded by one period of
# the capturing clock, within those two cycles, and has no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay 678   -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# rst_n and presetn assert asynchronously and reach only the reset
# synchronizers of both domains, so they are bounded the same way.
set_max_delay $clock_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
