# lite_clk is divided from the source of clk outside the block and rises with every other clk edge
related_clocks = [["clk", "lite_clk"]]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/shadbush_voq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shadbush_voq_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/shadbush_voq_bist.sdc"]

# the scan ports serve the tester in shift mode, and the functional modes keep its
# strobe at 40% of the period of each chain's clock
[[timing.port]]
name = "scan_in*"
modes = ["func", "bist"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = "scan_out*"
modes = ["func", "bist"]
output_pct = [0.0, 40.0]

[[timing.macro_pin]]
name = ["g_input*.u_buffer.u_bank*.u_macro/A_DOUT*"]
reason = "the macro Liberty gives A_DOUT a load limit of 6.4e-14 under a picofarad unit, a value in farads that no load meets, and the SDC holds the pins to the intended 64 fF"

[[crossing]]
scheme = "reset"
from = ["rst_n", "lite_rst_n"]
modes = ["func", "bist"]
reason = "each reset enters through reset_sync, a two-stage synchronizer on its own clock that asserts and releases on that clock's edge"

[[crossing]]
scheme = "other"
from = ["rst_n", "lite_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers, and the tester then drives both resets as inputs timed to the shift clock"

[[allow]]
what = "unread_input"
names = [
  "axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]",
  "axil_wdata[8]", "axil_wdata[9]", "axil_wdata[10]", "axil_wdata[11]", "axil_wdata[12]", "axil_wdata[13]", "axil_wdata[14]", "axil_wdata[15]", "axil_wdata[16]", "axil_wdata[17]", "axil_wdata[18]", "axil_wdata[19]", "axil_wdata[20]", "axil_wdata[21]", "axil_wdata[22]", "axil_wdata[23]", "axil_wdata[24]", "axil_wdata[25]", "axil_wdata[26]", "axil_wdata[27]", "axil_wdata[28]", "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]",
  "axil_wstrb[1]", "axil_wstrb[2]", "axil_wstrb[3]"]
reason = "registers are selected by addr[11:2] and every writable field lies in byte 0, so the register file ignores addr[1:0], wdata[31:8] and wstrb[3:1] (interface description, AXI4-Lite slave)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL declares the scan ports with scan_out tied low, and the flow replaces the flip-flops by scan flip-flops and stitches the chains after placement"
