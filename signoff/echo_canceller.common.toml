design = "design.json"

# axi_clk is divided from core_clk's source and phase aligned with it, and
# the constraints time every transfer between them as an ordinary path.
related_clocks = [["core_clk", "axi_clk"]]

# The flow's build folder, which 'make signoff' passes on.
[vars]
build = "build/echo_canceller"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The core reset enters a synchronizer like any core-domain input, so it gets
# the stream inputs' budget.
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 2.7]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps in scan flops and stitches the chains; the RTL leaves scan_in unread and ties scan_out low"

# UNUSED BUS BITS
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "bits 1:0 of an address are ignored (interface, Registers)"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[3]"]
reason = "no writable register has a bit in 20 to 31 (CONTROL, DELAY, STEP), so those data bits and the strobe of byte 3 change nothing; bits 12 to 15 are reserved too, but the bus interface, built as a unit of its own, registers them"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (00) or SLVERR (10), so bit 0 of each response is always low"

# RESETS
# Both resets pass synchronizers of their own clock in the functional mode.
# Scan mode bypasses them, and the shift mode needs no entry, since its
# search only follows the scan chains.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asserted and released through three core_clk stages"

[[crossing]]
scheme = "reset"
from = ["s_axi_aresetn"]
modes = ["func"]
reason = "AXI reset, asserted and released through two axi_clk stages"

# POWER
# Typical corner, functional mode, the testbench's sustained workload.
[[goal]]
figure = "power_mw"
max = 160

# Feed points where the chip's TopMetal2 straps, 100 um apart both ways,
# cross the block's TopMetal1 straps. Regenerate them from the final DEF with
# scripts/ir_sources.py after any change of the outline or the grid.
[power]
sources.VDD = [["TopMetal1", 42.300, 25.000], ["TopMetal1", 42.300, 125.000], ["TopMetal1", 42.300, 225.000], ["TopMetal1", 42.300, 325.000], ["TopMetal1", 42.300, 425.000], ["TopMetal1", 42.300, 525.000], ["TopMetal1", 42.300, 625.000], ["TopMetal1", 42.300, 725.000], ["TopMetal1", 142.300, 25.000], ["TopMetal1", 142.300, 125.000], ["TopMetal1", 142.300, 225.000], ["TopMetal1", 142.300, 325.000], ["TopMetal1", 142.300, 425.000], ["TopMetal1", 142.300, 525.000], ["TopMetal1", 142.300, 625.000], ["TopMetal1", 142.300, 725.000], ["TopMetal1", 242.300, 25.000], ["TopMetal1", 242.300, 125.000], ["TopMetal1", 242.300, 225.000], ["TopMetal1", 242.300, 325.000], ["TopMetal1", 242.300, 425.000], ["TopMetal1", 242.300, 525.000], ["TopMetal1", 242.300, 625.000], ["TopMetal1", 242.300, 725.000], ["TopMetal1", 342.300, 25.000], ["TopMetal1", 342.300, 125.000], ["TopMetal1", 342.300, 225.000], ["TopMetal1", 342.300, 325.000], ["TopMetal1", 342.300, 425.000], ["TopMetal1", 342.300, 525.000], ["TopMetal1", 342.300, 625.000], ["TopMetal1", 342.300, 725.000], ["TopMetal1", 442.300, 25.000], ["TopMetal1", 442.300, 125.000], ["TopMetal1", 442.300, 225.000], ["TopMetal1", 442.300, 325.000], ["TopMetal1", 442.300, 425.000], ["TopMetal1", 442.300, 525.000], ["TopMetal1", 442.300, 625.000], ["TopMetal1", 442.300, 725.000], ["TopMetal1", 542.300, 25.000], ["TopMetal1", 542.300, 125.000], ["TopMetal1", 542.300, 225.000], ["TopMetal1", 542.300, 325.000], ["TopMetal1", 542.300, 425.000], ["TopMetal1", 542.300, 525.000], ["TopMetal1", 542.300, 625.000], ["TopMetal1", 542.300, 725.000], ["TopMetal1", 642.300, 25.000], ["TopMetal1", 642.300, 125.000], ["TopMetal1", 642.300, 225.000], ["TopMetal1", 642.300, 325.000], ["TopMetal1", 642.300, 425.000], ["TopMetal1", 642.300, 525.000], ["TopMetal1", 642.300, 625.000], ["TopMetal1", 642.300, 725.000], ["TopMetal1", 742.300, 25.000], ["TopMetal1", 742.300, 125.000], ["TopMetal1", 742.300, 225.000], ["TopMetal1", 742.300, 325.000], ["TopMetal1", 742.300, 425.000], ["TopMetal1", 742.300, 525.000], ["TopMetal1", 742.300, 625.000], ["TopMetal1", 742.300, 725.000], ["TopMetal1", 842.300, 25.000], ["TopMetal1", 842.300, 125.000], ["TopMetal1", 842.300, 225.000], ["TopMetal1", 842.300, 325.000], ["TopMetal1", 842.300, 425.000], ["TopMetal1", 842.300, 525.000], ["TopMetal1", 842.300, 625.000], ["TopMetal1", 842.300, 725.000], ["TopMetal1", 942.300, 25.000], ["TopMetal1", 942.300, 125.000], ["TopMetal1", 942.300, 225.000], ["TopMetal1", 942.300, 325.000], ["TopMetal1", 942.300, 425.000], ["TopMetal1", 942.300, 525.000], ["TopMetal1", 942.300, 625.000], ["TopMetal1", 942.300, 725.000], ["TopMetal1", 1042.300, 25.000], ["TopMetal1", 1042.300, 125.000], ["TopMetal1", 1042.300, 225.000], ["TopMetal1", 1042.300, 325.000], ["TopMetal1", 1042.300, 425.000], ["TopMetal1", 1042.300, 525.000], ["TopMetal1", 1042.300, 625.000], ["TopMetal1", 1042.300, 725.000], ["TopMetal1", 1142.300, 25.000], ["TopMetal1", 1142.300, 125.000], ["TopMetal1", 1142.300, 225.000], ["TopMetal1", 1142.300, 325.000], ["TopMetal1", 1142.300, 425.000], ["TopMetal1", 1142.300, 525.000], ["TopMetal1", 1142.300, 625.000], ["TopMetal1", 1142.300, 725.000], ["TopMetal1", 1242.300, 25.000], ["TopMetal1", 1242.300, 125.000], ["TopMetal1", 1242.300, 225.000], ["TopMetal1", 1242.300, 325.000], ["TopMetal1", 1242.300, 425.000], ["TopMetal1", 1242.300, 525.000], ["TopMetal1", 1242.300, 625.000], ["TopMetal1", 1242.300, 725.000], ["TopMetal1", 1342.300, 25.000], ["TopMetal1", 1342.300, 125.000], ["TopMetal1", 1342.300, 225.000], ["TopMetal1", 1342.300, 325.000], ["TopMetal1", 1342.300, 425.000], ["TopMetal1", 1342.300, 525.000], ["TopMetal1", 1342.300, 625.000], ["TopMetal1", 1342.300, 725.000], ["TopMetal1", 1442.300, 25.000], ["TopMetal1", 1442.300, 125.000], ["TopMetal1", 1442.300, 225.000], ["TopMetal1", 1442.300, 325.000], ["TopMetal1", 1442.300, 425.000], ["TopMetal1", 1442.300, 525.000], ["TopMetal1", 1442.300, 625.000], ["TopMetal1", 1442.300, 725.000], ["TopMetal1", 1542.300, 25.000], ["TopMetal1", 1542.300, 125.000], ["TopMetal1", 1542.300, 225.000], ["TopMetal1", 1542.300, 325.000], ["TopMetal1", 1542.300, 425.000], ["TopMetal1", 1542.300, 525.000], ["TopMetal1", 1542.300, 625.000], ["TopMetal1", 1542.300, 725.000], ["TopMetal1", 1642.300, 25.000], ["TopMetal1", 1642.300, 125.000], ["TopMetal1", 1642.300, 225.000], ["TopMetal1", 1642.300, 325.000], ["TopMetal1", 1642.300, 425.000], ["TopMetal1", 1642.300, 525.000], ["TopMetal1", 1642.300, 625.000], ["TopMetal1", 1642.300, 725.000], ["TopMetal1", 1742.300, 25.000], ["TopMetal1", 1742.300, 125.000], ["TopMetal1", 1742.300, 225.000], ["TopMetal1", 1742.300, 325.000], ["TopMetal1", 1742.300, 425.000], ["TopMetal1", 1742.300, 525.000], ["TopMetal1", 1742.300, 625.000], ["TopMetal1", 1742.300, 725.000], ["TopMetal1", 1842.300, 25.000], ["TopMetal1", 1842.300, 125.000], ["TopMetal1", 1842.300, 225.000], ["TopMetal1", 1842.300, 325.000], ["TopMetal1", 1842.300, 425.000], ["TopMetal1", 1842.300, 525.000], ["TopMetal1", 1842.300, 625.000], ["TopMetal1", 1842.300, 725.000], ["TopMetal1", 1942.300, 25.000], ["TopMetal1", 1942.300, 125.000], ["TopMetal1", 1942.300, 225.000], ["TopMetal1", 1942.300, 325.000], ["TopMetal1", 1942.300, 425.000], ["TopMetal1", 1942.300, 525.000], ["TopMetal1", 1942.300, 625.000], ["TopMetal1", 1942.300, 725.000], ["TopMetal1", 2042.300, 25.000], ["TopMetal1", 2042.300, 125.000], ["TopMetal1", 2042.300, 225.000], ["TopMetal1", 2042.300, 325.000], ["TopMetal1", 2042.300, 425.000], ["TopMetal1", 2042.300, 525.000], ["TopMetal1", 2042.300, 625.000], ["TopMetal1", 2042.300, 725.000], ["TopMetal1", 2142.300, 25.000], ["TopMetal1", 2142.300, 125.000], ["TopMetal1", 2142.300, 225.000], ["TopMetal1", 2142.300, 325.000], ["TopMetal1", 2142.300, 425.000], ["TopMetal1", 2142.300, 525.000], ["TopMetal1", 2142.300, 625.000], ["TopMetal1", 2142.300, 725.000], ["TopMetal1", 2242.300, 25.000], ["TopMetal1", 2242.300, 125.000], ["TopMetal1", 2242.300, 225.000], ["TopMetal1", 2242.300, 325.000], ["TopMetal1", 2242.300, 425.000], ["TopMetal1", 2242.300, 525.000], ["TopMetal1", 2242.300, 625.000], ["TopMetal1", 2242.300, 725.000], ["TopMetal1", 2342.300, 25.000], ["TopMetal1", 2342.300, 125.000], ["TopMetal1", 2342.300, 225.000], ["TopMetal1", 2342.300, 325.000], ["TopMetal1", 2342.300, 425.000], ["TopMetal1", 2342.300, 525.000], ["TopMetal1", 2342.300, 625.000], ["TopMetal1", 2342.300, 725.000], ["TopMetal1", 2442.300, 25.000], ["TopMetal1", 2442.300, 125.000], ["TopMetal1", 2442.300, 225.000], ["TopMetal1", 2442.300, 325.000], ["TopMetal1", 2442.300, 425.000], ["TopMetal1", 2442.300, 525.000], ["TopMetal1", 2442.300, 625.000], ["TopMetal1", 2442.300, 725.000], ["TopMetal1", 2542.300, 25.000], ["TopMetal1", 2542.300, 125.000], ["TopMetal1", 2542.300, 225.000], ["TopMetal1", 2542.300, 325.000], ["TopMetal1", 2542.300, 425.000], ["TopMetal1", 2542.300, 525.000], ["TopMetal1", 2542.300, 625.000], ["TopMetal1", 2542.300, 725.000], ["TopMetal1", 2642.300, 25.000], ["TopMetal1", 2642.300, 125.000], ["TopMetal1", 2642.300, 225.000], ["TopMetal1", 2642.300, 325.000], ["TopMetal1", 2642.300, 425.000], ["TopMetal1", 2642.300, 525.000], ["TopMetal1", 2642.300, 625.000], ["TopMetal1", 2642.300, 725.000], ["TopMetal1", 2742.300, 25.000], ["TopMetal1", 2742.300, 125.000], ["TopMetal1", 2742.300, 225.000], ["TopMetal1", 2742.300, 325.000], ["TopMetal1", 2742.300, 425.000], ["TopMetal1", 2742.300, 525.000], ["TopMetal1", 2742.300, 625.000], ["TopMetal1", 2742.300, 725.000], ["TopMetal1", 2842.300, 25.000], ["TopMetal1", 2842.300, 125.000], ["TopMetal1", 2842.300, 225.000], ["TopMetal1", 2842.300, 325.000], ["TopMetal1", 2842.300, 425.000], ["TopMetal1", 2842.300, 525.000], ["TopMetal1", 2842.300, 625.000], ["TopMetal1", 2842.300, 725.000], ["TopMetal1", 2942.300, 25.000], ["TopMetal1", 2942.300, 125.000], ["TopMetal1", 2942.300, 225.000], ["TopMetal1", 2942.300, 325.000], ["TopMetal1", 2942.300, 425.000], ["TopMetal1", 2942.300, 525.000], ["TopMetal1", 2942.300, 625.000], ["TopMetal1", 2942.300, 725.000], ["TopMetal1", 3042.300, 25.000], ["TopMetal1", 3042.300, 125.000], ["TopMetal1", 3042.300, 225.000], ["TopMetal1", 3042.300, 325.000], ["TopMetal1", 3042.300, 425.000], ["TopMetal1", 3042.300, 525.000], ["TopMetal1", 3042.300, 625.000], ["TopMetal1", 3042.300, 725.000], ["TopMetal1", 3142.300, 25.000], ["TopMetal1", 3142.300, 125.000], ["TopMetal1", 3142.300, 225.000], ["TopMetal1", 3142.300, 325.000], ["TopMetal1", 3142.300, 425.000], ["TopMetal1", 3142.300, 525.000], ["TopMetal1", 3142.300, 625.000], ["TopMetal1", 3142.300, 725.000], ["TopMetal1", 3242.300, 25.000], ["TopMetal1", 3242.300, 125.000], ["TopMetal1", 3242.300, 225.000], ["TopMetal1", 3242.300, 325.000], ["TopMetal1", 3242.300, 425.000], ["TopMetal1", 3242.300, 525.000], ["TopMetal1", 3242.300, 625.000], ["TopMetal1", 3242.300, 725.000], ["TopMetal1", 3342.300, 25.000], ["TopMetal1", 3342.300, 125.000], ["TopMetal1", 3342.300, 225.000], ["TopMetal1", 3342.300, 325.000], ["TopMetal1", 3342.300, 425.000], ["TopMetal1", 3342.300, 525.000], ["TopMetal1", 3342.300, 625.000], ["TopMetal1", 3342.300, 725.000], ["TopMetal1", 3442.300, 25.000], ["TopMetal1", 3442.300, 125.000], ["TopMetal1", 3442.300, 225.000], ["TopMetal1", 3442.300, 325.000], ["TopMetal1", 3442.300, 425.000], ["TopMetal1", 3442.300, 525.000], ["TopMetal1", 3442.300, 625.000], ["TopMetal1", 3442.300, 725.000], ["TopMetal1", 3542.300, 25.000], ["TopMetal1", 3542.300, 125.000], ["TopMetal1", 3542.300, 225.000], ["TopMetal1", 3542.300, 325.000], ["TopMetal1", 3542.300, 425.000], ["TopMetal1", 3542.300, 525.000], ["TopMetal1", 3542.300, 625.000], ["TopMetal1", 3542.300, 725.000], ["TopMetal1", 3642.300, 25.000], ["TopMetal1", 3642.300, 125.000], ["TopMetal1", 3642.300, 225.000], ["TopMetal1", 3642.300, 325.000], ["TopMetal1", 3642.300, 425.000], ["TopMetal1", 3642.300, 525.000], ["TopMetal1", 3642.300, 625.000], ["TopMetal1", 3642.300, 725.000], ["TopMetal1", 3742.300, 25.000], ["TopMetal1", 3742.300, 125.000], ["TopMetal1", 3742.300, 225.000], ["TopMetal1", 3742.300, 325.000], ["TopMetal1", 3742.300, 425.000], ["TopMetal1", 3742.300, 525.000], ["TopMetal1", 3742.300, 625.000], ["TopMetal1", 3742.300, 725.000], ["TopMetal1", 3842.300, 25.000], ["TopMetal1", 3842.300, 125.000], ["TopMetal1", 3842.300, 225.000], ["TopMetal1", 3842.300, 325.000], ["TopMetal1", 3842.300, 425.000], ["TopMetal1", 3842.300, 525.000], ["TopMetal1", 3842.300, 625.000], ["TopMetal1", 3842.300, 725.000]]
sources.VSS = [["TopMetal1", 17.300, 75.000], ["TopMetal1", 17.300, 175.000], ["TopMetal1", 17.300, 275.000], ["TopMetal1", 17.300, 375.000], ["TopMetal1", 17.300, 475.000], ["TopMetal1", 17.300, 575.000], ["TopMetal1", 17.300, 675.000], ["TopMetal1", 17.300, 775.000], ["TopMetal1", 117.300, 75.000], ["TopMetal1", 117.300, 175.000], ["TopMetal1", 117.300, 275.000], ["TopMetal1", 117.300, 375.000], ["TopMetal1", 117.300, 475.000], ["TopMetal1", 117.300, 575.000], ["TopMetal1", 117.300, 675.000], ["TopMetal1", 117.300, 775.000], ["TopMetal1", 217.300, 75.000], ["TopMetal1", 217.300, 175.000], ["TopMetal1", 217.300, 275.000], ["TopMetal1", 217.300, 375.000], ["TopMetal1", 217.300, 475.000], ["TopMetal1", 217.300, 575.000], ["TopMetal1", 217.300, 675.000], ["TopMetal1", 217.300, 775.000], ["TopMetal1", 317.300, 75.000], ["TopMetal1", 317.300, 175.000], ["TopMetal1", 317.300, 275.000], ["TopMetal1", 317.300, 375.000], ["TopMetal1", 317.300, 475.000], ["TopMetal1", 317.300, 575.000], ["TopMetal1", 317.300, 675.000], ["TopMetal1", 317.300, 775.000], ["TopMetal1", 417.300, 75.000], ["TopMetal1", 417.300, 175.000], ["TopMetal1", 417.300, 275.000], ["TopMetal1", 417.300, 375.000], ["TopMetal1", 417.300, 475.000], ["TopMetal1", 417.300, 575.000], ["TopMetal1", 417.300, 675.000], ["TopMetal1", 417.300, 775.000], ["TopMetal1", 517.300, 75.000], ["TopMetal1", 517.300, 175.000], ["TopMetal1", 517.300, 275.000], ["TopMetal1", 517.300, 375.000], ["TopMetal1", 517.300, 475.000], ["TopMetal1", 517.300, 575.000], ["TopMetal1", 517.300, 675.000], ["TopMetal1", 517.300, 775.000], ["TopMetal1", 617.300, 75.000], ["TopMetal1", 617.300, 175.000], ["TopMetal1", 617.300, 275.000], ["TopMetal1", 617.300, 375.000], ["TopMetal1", 617.300, 475.000], ["TopMetal1", 617.300, 575.000], ["TopMetal1", 617.300, 675.000], ["TopMetal1", 617.300, 775.000], ["TopMetal1", 717.300, 75.000], ["TopMetal1", 717.300, 175.000], ["TopMetal1", 717.300, 275.000], ["TopMetal1", 717.300, 375.000], ["TopMetal1", 717.300, 475.000], ["TopMetal1", 717.300, 575.000], ["TopMetal1", 717.300, 675.000], ["TopMetal1", 717.300, 775.000], ["TopMetal1", 817.300, 75.000], ["TopMetal1", 817.300, 175.000], ["TopMetal1", 817.300, 275.000], ["TopMetal1", 817.300, 375.000], ["TopMetal1", 817.300, 475.000], ["TopMetal1", 817.300, 575.000], ["TopMetal1", 817.300, 675.000], ["TopMetal1", 817.300, 775.000], ["TopMetal1", 917.300, 75.000], ["TopMetal1", 917.300, 175.000], ["TopMetal1", 917.300, 275.000], ["TopMetal1", 917.300, 375.000], ["TopMetal1", 917.300, 475.000], ["TopMetal1", 917.300, 575.000], ["TopMetal1", 917.300, 675.000], ["TopMetal1", 917.300, 775.000], ["TopMetal1", 1017.300, 75.000], ["TopMetal1", 1017.300, 175.000], ["TopMetal1", 1017.300, 275.000], ["TopMetal1", 1017.300, 375.000], ["TopMetal1", 1017.300, 475.000], ["TopMetal1", 1017.300, 575.000], ["TopMetal1", 1017.300, 675.000], ["TopMetal1", 1017.300, 775.000], ["TopMetal1", 1117.300, 75.000], ["TopMetal1", 1117.300, 175.000], ["TopMetal1", 1117.300, 275.000], ["TopMetal1", 1117.300, 375.000], ["TopMetal1", 1117.300, 475.000], ["TopMetal1", 1117.300, 575.000], ["TopMetal1", 1117.300, 675.000], ["TopMetal1", 1117.300, 775.000], ["TopMetal1", 1217.300, 75.000], ["TopMetal1", 1217.300, 175.000], ["TopMetal1", 1217.300, 275.000], ["TopMetal1", 1217.300, 375.000], ["TopMetal1", 1217.300, 475.000], ["TopMetal1", 1217.300, 575.000], ["TopMetal1", 1217.300, 675.000], ["TopMetal1", 1217.300, 775.000], ["TopMetal1", 1317.300, 75.000], ["TopMetal1", 1317.300, 175.000], ["TopMetal1", 1317.300, 275.000], ["TopMetal1", 1317.300, 375.000], ["TopMetal1", 1317.300, 475.000], ["TopMetal1", 1317.300, 575.000], ["TopMetal1", 1317.300, 675.000], ["TopMetal1", 1317.300, 775.000], ["TopMetal1", 1417.300, 75.000], ["TopMetal1", 1417.300, 175.000], ["TopMetal1", 1417.300, 275.000], ["TopMetal1", 1417.300, 375.000], ["TopMetal1", 1417.300, 475.000], ["TopMetal1", 1417.300, 575.000], ["TopMetal1", 1417.300, 675.000], ["TopMetal1", 1417.300, 775.000], ["TopMetal1", 1517.300, 75.000], ["TopMetal1", 1517.300, 175.000], ["TopMetal1", 1517.300, 275.000], ["TopMetal1", 1517.300, 375.000], ["TopMetal1", 1517.300, 475.000], ["TopMetal1", 1517.300, 575.000], ["TopMetal1", 1517.300, 675.000], ["TopMetal1", 1517.300, 775.000], ["TopMetal1", 1617.300, 75.000], ["TopMetal1", 1617.300, 175.000], ["TopMetal1", 1617.300, 275.000], ["TopMetal1", 1617.300, 375.000], ["TopMetal1", 1617.300, 475.000], ["TopMetal1", 1617.300, 575.000], ["TopMetal1", 1617.300, 675.000], ["TopMetal1", 1617.300, 775.000], ["TopMetal1", 1717.300, 75.000], ["TopMetal1", 1717.300, 175.000], ["TopMetal1", 1717.300, 275.000], ["TopMetal1", 1717.300, 375.000], ["TopMetal1", 1717.300, 475.000], ["TopMetal1", 1717.300, 575.000], ["TopMetal1", 1717.300, 675.000], ["TopMetal1", 1717.300, 775.000], ["TopMetal1", 1817.300, 75.000], ["TopMetal1", 1817.300, 175.000], ["TopMetal1", 1817.300, 275.000], ["TopMetal1", 1817.300, 375.000], ["TopMetal1", 1817.300, 475.000], ["TopMetal1", 1817.300, 575.000], ["TopMetal1", 1817.300, 675.000], ["TopMetal1", 1817.300, 775.000], ["TopMetal1", 1917.300, 75.000], ["TopMetal1", 1917.300, 175.000], ["TopMetal1", 1917.300, 275.000], ["TopMetal1", 1917.300, 375.000], ["TopMetal1", 1917.300, 475.000], ["TopMetal1", 1917.300, 575.000], ["TopMetal1", 1917.300, 675.000], ["TopMetal1", 1917.300, 775.000], ["TopMetal1", 2017.300, 75.000], ["TopMetal1", 2017.300, 175.000], ["TopMetal1", 2017.300, 275.000], ["TopMetal1", 2017.300, 375.000], ["TopMetal1", 2017.300, 475.000], ["TopMetal1", 2017.300, 575.000], ["TopMetal1", 2017.300, 675.000], ["TopMetal1", 2017.300, 775.000], ["TopMetal1", 2117.300, 75.000], ["TopMetal1", 2117.300, 175.000], ["TopMetal1", 2117.300, 275.000], ["TopMetal1", 2117.300, 375.000], ["TopMetal1", 2117.300, 475.000], ["TopMetal1", 2117.300, 575.000], ["TopMetal1", 2117.300, 675.000], ["TopMetal1", 2117.300, 775.000], ["TopMetal1", 2217.300, 75.000], ["TopMetal1", 2217.300, 175.000], ["TopMetal1", 2217.300, 275.000], ["TopMetal1", 2217.300, 375.000], ["TopMetal1", 2217.300, 475.000], ["TopMetal1", 2217.300, 575.000], ["TopMetal1", 2217.300, 675.000], ["TopMetal1", 2217.300, 775.000], ["TopMetal1", 2317.300, 75.000], ["TopMetal1", 2317.300, 175.000], ["TopMetal1", 2317.300, 275.000], ["TopMetal1", 2317.300, 375.000], ["TopMetal1", 2317.300, 475.000], ["TopMetal1", 2317.300, 575.000], ["TopMetal1", 2317.300, 675.000], ["TopMetal1", 2317.300, 775.000], ["TopMetal1", 2417.300, 75.000], ["TopMetal1", 2417.300, 175.000], ["TopMetal1", 2417.300, 275.000], ["TopMetal1", 2417.300, 375.000], ["TopMetal1", 2417.300, 475.000], ["TopMetal1", 2417.300, 575.000], ["TopMetal1", 2417.300, 675.000], ["TopMetal1", 2417.300, 775.000], ["TopMetal1", 2517.300, 75.000], ["TopMetal1", 2517.300, 175.000], ["TopMetal1", 2517.300, 275.000], ["TopMetal1", 2517.300, 375.000], ["TopMetal1", 2517.300, 475.000], ["TopMetal1", 2517.300, 575.000], ["TopMetal1", 2517.300, 675.000], ["TopMetal1", 2517.300, 775.000], ["TopMetal1", 2617.300, 75.000], ["TopMetal1", 2617.300, 175.000], ["TopMetal1", 2617.300, 275.000], ["TopMetal1", 2617.300, 375.000], ["TopMetal1", 2617.300, 475.000], ["TopMetal1", 2617.300, 575.000], ["TopMetal1", 2617.300, 675.000], ["TopMetal1", 2617.300, 775.000], ["TopMetal1", 2717.300, 75.000], ["TopMetal1", 2717.300, 175.000], ["TopMetal1", 2717.300, 275.000], ["TopMetal1", 2717.300, 375.000], ["TopMetal1", 2717.300, 475.000], ["TopMetal1", 2717.300, 575.000], ["TopMetal1", 2717.300, 675.000], ["TopMetal1", 2717.300, 775.000], ["TopMetal1", 2817.300, 75.000], ["TopMetal1", 2817.300, 175.000], ["TopMetal1", 2817.300, 275.000], ["TopMetal1", 2817.300, 375.000], ["TopMetal1", 2817.300, 475.000], ["TopMetal1", 2817.300, 575.000], ["TopMetal1", 2817.300, 675.000], ["TopMetal1", 2817.300, 775.000], ["TopMetal1", 2917.300, 75.000], ["TopMetal1", 2917.300, 175.000], ["TopMetal1", 2917.300, 275.000], ["TopMetal1", 2917.300, 375.000], ["TopMetal1", 2917.300, 475.000], ["TopMetal1", 2917.300, 575.000], ["TopMetal1", 2917.300, 675.000], ["TopMetal1", 2917.300, 775.000], ["TopMetal1", 3017.300, 75.000], ["TopMetal1", 3017.300, 175.000], ["TopMetal1", 3017.300, 275.000], ["TopMetal1", 3017.300, 375.000], ["TopMetal1", 3017.300, 475.000], ["TopMetal1", 3017.300, 575.000], ["TopMetal1", 3017.300, 675.000], ["TopMetal1", 3017.300, 775.000], ["TopMetal1", 3117.300, 75.000], ["TopMetal1", 3117.300, 175.000], ["TopMetal1", 3117.300, 275.000], ["TopMetal1", 3117.300, 375.000], ["TopMetal1", 3117.300, 475.000], ["TopMetal1", 3117.300, 575.000], ["TopMetal1", 3117.300, 675.000], ["TopMetal1", 3117.300, 775.000], ["TopMetal1", 3217.300, 75.000], ["TopMetal1", 3217.300, 175.000], ["TopMetal1", 3217.300, 275.000], ["TopMetal1", 3217.300, 375.000], ["TopMetal1", 3217.300, 475.000], ["TopMetal1", 3217.300, 575.000], ["TopMetal1", 3217.300, 675.000], ["TopMetal1", 3217.300, 775.000], ["TopMetal1", 3317.300, 75.000], ["TopMetal1", 3317.300, 175.000], ["TopMetal1", 3317.300, 275.000], ["TopMetal1", 3317.300, 375.000], ["TopMetal1", 3317.300, 475.000], ["TopMetal1", 3317.300, 575.000], ["TopMetal1", 3317.300, 675.000], ["TopMetal1", 3317.300, 775.000], ["TopMetal1", 3417.300, 75.000], ["TopMetal1", 3417.300, 175.000], ["TopMetal1", 3417.300, 275.000], ["TopMetal1", 3417.300, 375.000], ["TopMetal1", 3417.300, 475.000], ["TopMetal1", 3417.300, 575.000], ["TopMetal1", 3417.300, 675.000], ["TopMetal1", 3417.300, 775.000], ["TopMetal1", 3517.300, 75.000], ["TopMetal1", 3517.300, 175.000], ["TopMetal1", 3517.300, 275.000], ["TopMetal1", 3517.300, 375.000], ["TopMetal1", 3517.300, 475.000], ["TopMetal1", 3517.300, 575.000], ["TopMetal1", 3517.300, 675.000], ["TopMetal1", 3517.300, 775.000], ["TopMetal1", 3617.300, 75.000], ["TopMetal1", 3617.300, 175.000], ["TopMetal1", 3617.300, 275.000], ["TopMetal1", 3617.300, 375.000], ["TopMetal1", 3617.300, 475.000], ["TopMetal1", 3617.300, 575.000], ["TopMetal1", 3617.300, 675.000], ["TopMetal1", 3617.300, 775.000], ["TopMetal1", 3717.300, 75.000], ["TopMetal1", 3717.300, 175.000], ["TopMetal1", 3717.300, 275.000], ["TopMetal1", 3717.300, 375.000], ["TopMetal1", 3717.300, 475.000], ["TopMetal1", 3717.300, 575.000], ["TopMetal1", 3717.300, 675.000], ["TopMetal1", 3717.300, 775.000], ["TopMetal1", 3817.300, 75.000], ["TopMetal1", 3817.300, 175.000], ["TopMetal1", 3817.300, 275.000], ["TopMetal1", 3817.300, 375.000], ["TopMetal1", 3817.300, 475.000], ["TopMetal1", 3817.300, 575.000], ["TopMetal1", 3817.300, 675.000], ["TopMetal1", 3817.300, 775.000]]

# DECKS
# Over 10,000 cells the extra rules may be left out, as at a release.
[decks]
extra_rules = false

