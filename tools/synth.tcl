# ==========================================================================
# synth.tcl  gatesyn synthesis of one level at the slow corner
# ==========================================================================

# Settings come from tools.mk through the environment.
set top        $::env(SYNTH_TOP)
set netlist    $::env(SYNTH_OUT)
set sdc        $::env(SYNTH_SDC)
set report_dir $::env(SYNTH_REPORTS)

set_thread_count $::env(SYNTH_THREADS)

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------

# Slow corner cells in RVT, LVT and SLVT, then the macros.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# DFFHQx4 has Q and no scan twin, so only DFFHQN flops are mapped and swapped
# for SDFH after the floorplan. Scan flops, clock gates and latches come from
# the text alone.
set_dont_use $::env(SYNTH_DONT_USE)

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_port_buffer BUFx2_ASAP7_75t_R

# --------------------------------------------------------------------------
# Registers
# --------------------------------------------------------------------------

# Registers keep their names, places and polarity so that the netlist can be
# matched to the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------

# Reset synchronizers keep their borders where a level has them, so that
# their test bypass stays one select that case analysis can hold, apart
# from the logic that reads the synchronized reset.
if {$::env(SYNTH_KEEP_MODULES) ne ""} {
  set_keep_hierarchy $::env(SYNTH_KEEP_MODULES)
}

set blackboxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend blackboxes -blackbox $module
}
read_rtl -top $top -ignore_assertions {*}$blackboxes {*}$::env(SYNTH_FILES)

read_sdc -read_dir /opt/signoff $sdc

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

synthesize -effort $::env(SYNTH_EFFORT)

file mkdir $report_dir
report_results                     > $report_dir/results.txt
report_cell_usage                  > $report_dir/cells.txt
report_estimate -path_count 20     > $report_dir/estimate.txt
report_checks -path_count 10       > $report_dir/paths.txt

write_netlist $netlist
