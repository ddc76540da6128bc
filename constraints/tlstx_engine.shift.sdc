# ==========================================================================
# tlstx_engine.shift.sdc  Segment engine, scan shift mode
# ==========================================================================

set clock_period 10000

# --------------------------------------------------------------------------
# Clock
# --------------------------------------------------------------------------

create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# --------------------------------------------------------------------------
# Derates
# --------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macros have a typical view only, so they carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]

# --------------------------------------------------------------------------
# Test pins
# --------------------------------------------------------------------------

# Shift: flops take scan_in, clock gates held open
set_case_analysis 1 [get_ports scan_en]
# Shift: test bypasses on
set_case_analysis 1 [get_ports test_mode]

# --------------------------------------------------------------------------
# Drivers and loads
# --------------------------------------------------------------------------

set stream_inputs  [get_ports {pt_tdata[*] pt_tkeep[*] pt_tlast pt_tvalid ct_tready}]
set stream_outputs [get_ports {pt_tready ct_tdata[*] ct_tkeep[*] ct_tlast ct_tuser[*] ct_tvalid}]
set top_inputs     [get_ports {rst_n scan_in[*] ctx_valid ctx_data[*] part_ready
                               tag_valid tag_slot[*] tag_fail tag_data[*] bist_start}]
set test_inputs    [get_ports {test_mode scan_en}]
set top_outputs    [get_ports {scan_out[*] ctx_ready part_valid part_data[*] part_info[*]
                               bist_done bist_fail[*] idle}]

# Views are written without drivers, since write_timing_model would count
# the driver into every arc.
if {![info exists ::sdc_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $stream_inputs
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $top_inputs
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $test_inputs
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 4 $stream_outputs
set_load 8 $top_outputs

# --------------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------------

# The top allows 270 ps outside its stream ports. pt_* then cross the top
# column behind a BUFx4 port buffer (about 90 um of M6, 60 ps at SS), and
# ct_* reach the port buffers a channel away (about 30 ps). Context, tag,
# partial and BIST ports run between engine and top flops over up to 250 um
# of buffered wire, and each side gets half the functional period. The
# same budgets hold in shift.
set stream_in_ps  330
set stream_out_ps 300
set top_ps        339

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -max $stream_in_ps  [get_ports {pt_tdata[*] pt_tkeep[*] pt_tlast pt_tvalid}]
set_input_delay  {*}$outside -min 0              [get_ports {pt_tdata[*] pt_tkeep[*] pt_tlast pt_tvalid}]
set_input_delay  {*}$outside -max $stream_out_ps [get_ports ct_tready]
set_input_delay  {*}$outside -min 0              [get_ports ct_tready]
set_output_delay {*}$outside -max $stream_in_ps  [get_ports pt_tready]
set_output_delay {*}$outside -min 0              [get_ports pt_tready]
set_output_delay {*}$outside -max $stream_out_ps [get_ports {ct_tdata[*] ct_tkeep[*] ct_tlast ct_tuser[*] ct_tvalid}]
set_output_delay {*}$outside -min 0              [get_ports {ct_tdata[*] ct_tkeep[*] ct_tlast ct_tuser[*] ct_tvalid}]

set_input_delay  {*}$outside -max $top_ps $top_inputs
set_input_delay  {*}$outside -min 0       $top_inputs
set_output_delay {*}$outside -max $top_ps $top_outputs
set_output_delay {*}$outside -min 0       $top_outputs

set_input_delay  {*}$outside -max $top_ps $test_inputs
set_input_delay  {*}$outside -min 0       $test_inputs
