# Correlator timing constraints

source /opt/signoff/sdc.tcl

# Select the mode. Sign-off names func or shift; the flow runs with the functional clocks and
# leaves scan_en free, so that shift paths get hold repair too.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set acq_mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(ACQ_MODE)]} {
  set acq_mode $::env(ACQ_MODE)
} else {
  set acq_mode flow
}

# Clocks
if {$acq_mode eq "shift"} {
  set core_period 50.0
  set ctrl_period 50.0
  set smp_period 50.0
  create_clock -name core_clk -period $core_period [get_ports core_clk]
  create_clock -name ctrl_clk -period $ctrl_period [get_ports ctrl_clk]
  create_clock -name smp_clk -period $smp_period [get_ports smp_clk]
  set_clock_uncertainty -setup 1.5 [all_clocks]
  set_clock_uncertainty -hold 0.05 [all_clocks]
} else {
  set core_period 8.696
  set ctrl_period 17.392
  set smp_period 130.208
  create_clock -name core_clk -period $core_period [get_ports core_clk]
  # The control clock is the core clock divided by two outside the block, rising with it at the pins.
  create_clock -name ctrl_clk -period $ctrl_period -waveform [list 0 [expr {$ctrl_period / 2}]] [get_ports ctrl_clk]
  create_clock -name smp_clk -period $smp_period [get_ports smp_clk]
  set_clock_uncertainty -setup 0.261 [get_clocks core_clk]
  set_clock_uncertainty -setup 0.522 [get_clocks ctrl_clk]
  set_clock_uncertainty -setup 3.906 [get_clocks smp_clk]
  set_clock_uncertainty -hold 0.05 [all_clocks]
}

# Core and control clock pins
# Integration keeps the two clock pins within 0.15 ns of each other, so paths between the two
# clocks carry that skew on top of the specified uncertainty.
set pin_skew 0.15
foreach {launch capture} {core_clk ctrl_clk ctrl_clk core_clk} {
  set setup_uncertainty [expr {$acq_mode eq "shift" ? 1.5 : ($capture eq "core_clk" ? 0.261 : 0.522)}]
  set_clock_uncertainty -setup [expr {$setup_uncertainty + $pin_skew}] -from [get_clocks $launch] -to [get_clocks $capture]
  set_clock_uncertainty -hold [expr {0.05 + $pin_skew}] -from [get_clocks $launch] -to [get_clocks $capture]
}

# Mode pins
if {$acq_mode eq "func"} {
  # Functional mode keeps the reset synchronizers and clock gates in use.
  set_case_analysis 0 [get_ports test_mode]
  # Functional mode selects the flops' functional data inputs.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$acq_mode eq "shift"} {
  # Shift mode bypasses the reset synchronizers and opens every clock gate.
  set_case_analysis 1 [get_ports test_mode]
  # Shift mode selects the scan inputs of every flop.
  set_case_analysis 1 [get_ports scan_en]
  # The tester holds every reset inactive while it shifts.
  set_case_analysis 1 [get_ports {core_rst_n ctrl_rst_n smp_rst_n}]
}

# Drivers and loads
set clock_ports [get_ports {core_clk ctrl_clk smp_clk}]
set data_inputs [get_ports {bb_* rpt_ready axi_*valid axi_*ready axi_awaddr* axi_araddr* axi_wdata* axi_wstrb* scan_in* scan_en test_mode *_rst_n}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs
set_load 0.020 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Baseband samples
set smp_outside [at_mean_arrival smp_clk]
set_input_delay {*}$smp_outside -max [expr {0.45 * $smp_period}] [get_ports {bb_i* bb_q* bb_valid}]
set_input_delay {*}$smp_outside -min 0.0 [get_ports {bb_i* bb_q* bb_valid}]

# Report stream
set core_outside [at_mean_arrival core_clk]
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] [get_ports {rpt_data* rpt_valid}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {rpt_data* rpt_valid}]
set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] [get_ports rpt_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports rpt_ready]

# AXI4-Lite
set ctrl_outside [at_mean_arrival ctrl_clk]
set axi_inputs [get_ports {axi_awaddr* axi_awvalid axi_wdata* axi_wstrb* axi_wvalid axi_bready axi_araddr* axi_arvalid axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bresp* axi_bvalid axi_arready axi_rdata* axi_rresp* axi_rvalid}]
set_input_delay {*}$ctrl_outside -max [expr {0.40 * $ctrl_period}] $axi_inputs
set_input_delay {*}$ctrl_outside -min 0.0 $axi_inputs
set_output_delay {*}$ctrl_outside -max [expr {0.40 * $ctrl_period}] $axi_outputs
set_output_delay {*}$ctrl_outside -min 0.0 $axi_outputs

# Interrupt
set_output_delay {*}$ctrl_outside -max [expr {0.45 * $ctrl_period}] [get_ports irq]
set_output_delay {*}$ctrl_outside -min 0.0 [get_ports irq]

# Scan ports, timed against the clock of their chain
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_chain_outs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] $core_chains
set_input_delay {*}$core_outside -min 0.0 $core_chains
set_input_delay {*}$ctrl_outside -max [expr {0.40 * $ctrl_period}] [get_ports {scan_in[6]}]
set_input_delay {*}$ctrl_outside -min 0.0 [get_ports {scan_in[6]}]
set_input_delay {*}$smp_outside -max [expr {0.40 * $smp_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$smp_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] $core_chain_outs
set_output_delay {*}$core_outside -min 0.0 $core_chain_outs
set_output_delay {*}$ctrl_outside -max [expr {0.40 * $ctrl_period}] [get_ports {scan_out[6]}]
set_output_delay {*}$ctrl_outside -min 0.0 [get_ports {scan_out[6]}]
set_output_delay {*}$smp_outside -max [expr {0.40 * $smp_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$smp_outside -min 0.0 [get_ports {scan_out[7]}]
if {$acq_mode ne "func"} {
  set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] [get_ports scan_en]
  set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]
}
if {$acq_mode eq "flow"} {
  # The flow leaves scan_en free and clocked by core_clk, and it reaches sample-clock flops,
  # which neither sign-off mode times (func holds scan_en at 0, shift clocks all at 20 MHz).
  set_false_path -from [get_ports scan_en] -to [get_clocks smp_clk]
}

# Asynchronous crossings
# The sample word is held for four sample clocks while its toggle is synchronized, so the bound
# only keeps the word and toggle skew well inside one core cycle. Shift mode keeps it too,
# because the flops' functional inputs are still timed there.
set_max_delay 8.696 -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks core_clk]
# Hold is meaningless across the asynchronous boundary.
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks core_clk]

# Reset ports
if {$acq_mode ne "shift"} {
  # The reset ports reach only the first flop of their two-flop synchronizers.
  set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n ctrl_rst_n smp_rst_n}]
  # Reset release has no hold requirement at the synchronizer's first stage.
  set_false_path -hold -from [get_ports {core_rst_n ctrl_rst_n smp_rst_n}]
}
