--- a/flow/pins.cfg
+++ b/flow/pins.cfg
@@ -9,14 +9,16 @@
 # Baseband, north edge west third
 north   ring_mem0  bank0_0    Metal2,Metal4  bb_valid bb_i[7:0] bb_q[7:0]
 
-# Report stream and control interface, east edge
-east    bank1_3    bank0_3    Metal3         rpt_data[0:63] rpt_valid rpt_ready
+# Control interface, east edge
 east    bank1_3    bank0_3    Metal3         axi_awaddr[0:15] axi_awvalid axi_awready
 east    bank1_3    bank0_3    Metal3         axi_wdata[0:31] axi_wstrb[0:3] axi_wvalid axi_wready
 east    bank1_3    bank0_3    Metal3         axi_bresp[0:1] axi_bvalid axi_bready
 east    bank1_3    bank0_3    Metal3         axi_araddr[0:15] axi_arvalid axi_arready
 east    bank1_3    bank0_3    Metal3         axi_rdata[0:31] axi_rresp[0:1] axi_rvalid axi_rready
 
+# Report stream, south edge middle third
+south   bank1_1    bank1_2    Metal2,Metal4  rpt_data[0:63] rpt_valid rpt_ready
+
 # Clocks, resets and interrupt, west edge above the score store
 west    score_mem  ring_mem0  Metal3         core_rst_n core_clk ctrl_clk ctrl_rst_n irq smp_rst_n smp_clk
 
