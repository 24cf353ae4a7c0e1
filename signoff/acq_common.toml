# Sign-off settings of both revisions

design = "design.json"
related_clocks = [["core_clk", "ctrl_clk"]]

# The extra DRC rules run in six parts and take over an hour on this die. A release of over
# 10,000 cells leaves them out, so every run does the same.
[decks]
extra_rules = false

# The kit's own views: the flow platform's slow Liberty gives A_DOUT a max_capacitance of 6.4e-14 pF.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the functional flops and the chains are stitched after placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ctrl_rst_n", "smp_rst_n"]
modes = ["func"]
reason = "each reset port reaches only the first of two synchronizer flops (the control port's on core_clk), whose output asserts and releases its domain just after a clock edge"

# Structure
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers only OKAY (00) and SLVERR (10), so bit 0 of a response is always 0"

[[allow]]
what = "constant_output"
names = ["rpt_data[63]"]
reason = "report word types run from 1 to 4, so the top bit of the type field is always 0"

[[allow]]
what = "unread_input"
names = ["axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[3]"]
reason = "no writable register has bits 31:24, so the top write byte and its strobe are ignored"

# Crossings from the sample clock
[[crossing]]
scheme = "synchroniser"
from = ["capture_toggle"]
reason = "the capture toggle changes once per packed word and is synchronized by two core flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_smp_reset_sync.released"]
reason = "the sample domain's reset state enters the core through two flops"

[[crossing]]
scheme = "qualified"
from = ["capture_word"]
reason = "the packed word is held for four sample clocks and written only after its toggle has passed the synchronizer"
