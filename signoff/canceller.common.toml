# axi_clk is divided from core_clk's source and phase aligned with it, and
# the constraints time every transfer between them as an ordinary path.
related_clocks = [["core_clk", "axi_clk"]]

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
names = ["s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[3]"]
reason = "no writable register has a bit in 12 to 15 or 20 to 31 (CONTROL, DELAY, STEP), so those data bits and the strobe of byte 3 change nothing"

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

# The AXI reset port also clears the two response valids at the first
# axi_clk edge that samples it low, as AXI asks of a slave in reset, while
# their release waits for the synchronizer. The bench's case axi_order
# checks both.
[[crossing]]
scheme = "other"
from = ["s_axi_aresetn"]
to = ["*u_axi_slave.s_axi_bvalid*", "*u_axi_slave.s_axi_rvalid*"]
modes = ["func"]
reason = "AXI reset clearing s_axi_bvalid and s_axi_rvalid, sampled as a timed axi_clk input; a valid already low stays low, and the synchronized reset holds both low until its release"

[[crossing]]
scheme = "reset"
from = ["s_axi_aresetn"]
modes = ["func"]
reason = "AXI reset, asserted and released through two axi_clk stages"


# DECKS
# The kit's density rules, on the GDS with its fill.
[decks]
density = true
