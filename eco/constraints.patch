--- a/constraints/acq.sdc
+++ b/constraints/acq.sdc
@@ -79,18 +79,18 @@
 
 # Report stream
 set core_outside [at_mean_arrival core_clk]
-set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] [get_ports {rpt_data* rpt_valid}]
+set_output_delay {*}$core_outside -max [expr {0.50 * $core_period}] [get_ports {rpt_data* rpt_valid}]
 set_output_delay {*}$core_outside -min 0.0 [get_ports {rpt_data* rpt_valid}]
-set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] [get_ports rpt_ready]
+set_input_delay {*}$core_outside -max [expr {0.50 * $core_period}] [get_ports rpt_ready]
 set_input_delay {*}$core_outside -min 0.0 [get_ports rpt_ready]
 
 # AXI4-Lite
 set ctrl_outside [at_mean_arrival ctrl_clk]
 set axi_inputs [get_ports {axi_awaddr* axi_awvalid axi_wdata* axi_wstrb* axi_wvalid axi_bready axi_araddr* axi_arvalid axi_rready}]
 set axi_outputs [get_ports {axi_awready axi_wready axi_bresp* axi_bvalid axi_arready axi_rdata* axi_rresp* axi_rvalid}]
-set_input_delay {*}$ctrl_outside -max [expr {0.40 * $ctrl_period}] $axi_inputs
+set_input_delay {*}$ctrl_outside -max [expr {0.50 * $ctrl_period}] $axi_inputs
 set_input_delay {*}$ctrl_outside -min 0.0 $axi_inputs
-set_output_delay {*}$ctrl_outside -max [expr {0.40 * $ctrl_period}] $axi_outputs
+set_output_delay {*}$ctrl_outside -max [expr {0.50 * $ctrl_period}] $axi_outputs
 set_output_delay {*}$ctrl_outside -min 0.0 $axi_outputs
 
 # Interrupt
