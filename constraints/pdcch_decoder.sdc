# MODE
# Times are in ps and loads in fF, as in the ASAP7 libraries

set sdc_mode func
if {[info exists ::SIGNOFF_SDC_MODE]} {
  set sdc_mode $::SIGNOFF_SDC_MODE
} elseif {[info exists ::env(SIGNOFF_SDC_MODE)]} {
  set sdc_mode $::env(SIGNOFF_SDC_MODE)
}

set core_period 1017.25

# CLOCKS
if {$sdc_mode eq "scan_shift"} {
  set scan_period 10000.0
  create_clock -name scan_clk -period $scan_period [get_ports clk]

  # Shift mode holds every scan flop on its SI input, opens every clock gate and bypasses the reset
  # synchronizers
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports scan_mode]
} else {
  create_clock -name core_clk -period $core_period [get_ports clk]

  # Test mode is off in functional operation, which removes the reset synchronizers' test bypass
  set_case_analysis 0 [get_ports scan_mode]

  # The AXI clock gate passes one core pulse in two, so its output is the divided clock
  set axi_gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *u_axi_clock_gate*]
  set axi_gate_output [get_pins -of_objects $axi_gate -filter "direction == output"]
  create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} $axi_gate_output
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register files have a typical view only, so they carry 10%. They are loaded only in a flat run with
# the engine netlists, since the engines' own views come in every corner.
set register_files [get_lib_cells -quiet */fakeregfile_*]
if {[llength $register_files]} {
  set_timing_derate -early 0.90 -cell_delay $register_files
  set_timing_derate -late  1.10 -cell_delay $register_files
}

# DRIVERS AND LOADS
if {![info exists ::sdc_views] || !$::sdc_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]

set_load 4.0  [get_ports {llr_* rst_n}]
set_load 10.0 [get_ports dci_*]
set_load 6.0  [get_ports axi_*]
set_load 4.0  [get_ports scan_*]

source /opt/signoff/sdc.tcl

# SCAN SHIFT PORTS
if {$sdc_mode eq "scan_shift"} {
  set outside [at_mean_arrival scan_clk]
  set inputs [all_inputs -no_clocks]
  set_input_delay  {*}$outside -max [expr {0.50 * $scan_period}] $inputs
  set_input_delay  {*}$outside -min 0.0                          $inputs
  set_output_delay {*}$outside -max [expr {0.50 * $scan_period}] [all_outputs]
  set_output_delay {*}$outside -min 0.0                          [all_outputs]
}

if {$sdc_mode eq "func"} {
  # LLR FETCH LINK
  # The demodulator is adjacent, so it takes 45% of the core period on either side
  set outside [at_mean_arrival core_clk]
  set_input_delay  {*}$outside -max [expr {0.45 * $core_period}] [get_ports llr_rsp_*]
  set_input_delay  {*}$outside -min 0.0                          [get_ports llr_rsp_*]
  set_output_delay {*}$outside -max [expr {0.45 * $core_period}] [get_ports llr_req_*]
  set_output_delay {*}$outside -min 0.0                          [get_ports llr_req_*]

  # DCI OUTPUT
  # The control processor is across the modem and takes 55%
  set_input_delay  {*}$outside -max [expr {0.55 * $core_period}] [get_ports dci_ready]
  set_input_delay  {*}$outside -min 0.0                          [get_ports dci_ready]
  set_output_delay {*}$outside -max [expr {0.55 * $core_period}] [get_ports {dci_valid dci_last dci_data*}]
  set_output_delay {*}$outside -min 0.0                          [get_ports {dci_valid dci_last dci_data*}]

  # SCAN PORTS IN FUNCTIONAL MODE
  set_input_delay  {*}$outside -max [expr {0.50 * $core_period}] [get_ports {scan_en scan_mode scan_in*}]
  set_input_delay  {*}$outside -min 0.0                          [get_ports {scan_en scan_mode scan_in*}]
  set_output_delay {*}$outside -max [expr {0.50 * $core_period}] [get_ports scan_out*]
  set_output_delay {*}$outside -min 0.0                          [get_ports scan_out*]

  # AXI ENABLE
  # axi_aclken is sampled at every core edge, by the gate and by the phase register
  set_input_delay  {*}$outside -max [expr {0.50 * $core_period}] [get_ports axi_aclken]
  set_input_delay  {*}$outside -min 0.0                          [get_ports axi_aclken]

  # REGISTER PORT
  set axi_inputs [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready \
                             axi_arvalid axi_araddr* axi_rready}]
  set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid \
                              axi_rdata* axi_rresp*}]
  set axi_period [expr {2 * $core_period}]
  set outside [at_mean_arrival axi_clk]
  set_input_delay  {*}$outside -max [expr {0.50 * $axi_period}] $axi_inputs
  set_input_delay  {*}$outside -min 0.0                         $axi_inputs
  set_output_delay {*}$outside -max [expr {0.50 * $axi_period}] $axi_outputs
  set_output_delay {*}$outside -min 0.0                         $axi_outputs

  # ASYNCHRONOUS RESETS
  # rst_n and axi_aresetn assert asynchronously and are retimed by two-flop synchronizers in their own domain.
  # They are bounded to 1 ns from the port, without clock latency, and have no hold requirement.
  # Each is timed from its own clock's edge at the port, with no reference pin, so the bound counts from there.
  set_input_delay 0.0 -clock core_clk [get_ports rst_n]
  set_input_delay 0.0 -clock axi_clk  [get_ports axi_aresetn]
  set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n axi_aresetn}]
  set_false_path -hold -from [get_ports {rst_n axi_aresetn}]
}
