# SRAM PINS
[[timing.macro_pin]]
name = [
  "u_rx_buffer.g_macro[*].u_sram.u_macro/addr0",
  "u_rx_buffer.g_macro[*].u_sram.u_macro/addr1",
  "u_rx_buffer.g_macro[*].u_sram.u_macro/wmask0",
  "u_tx_queue.g_macro[*].u_sram.u_macro/addr0",
  "u_tx_queue.g_macro[*].u_sram.u_macro/addr1",
  "u_tx_queue.g_macro[*].u_sram.u_macro/wmask0",
]
reason = "the SRAM view limits its address and mask pins to 0.04 ns of slew, below the edge of any cell of the kit; these pins are held to the design's limit instead"

# SCAN PORT BUDGETS
# The tester drives and samples the chains with a quarter of the period: 2 ns
# at the functional period, and 10 ns for every port in shift at 40 ns.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for their scan twins after the floorplan, and the chains are stitched by location after global placement"

# UNUSED INPUTS
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "register addresses are byte addresses of 32-bit words, and the byte offset is ignored"

[[allow]]
what = "unread_input"
names = ["reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]",
  "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]",
  "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]",
  "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]",
  "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no writable register field is wider than 8 bits, so the upper write data bits are not carried across the bridge"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through mrtx_reset_sync in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so in shift the pins reach the flops directly and the tester holds both resets inactive"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.request_flag", "u_reg_bridge.done_flag"]
reason = "handshake flags of the register port, each through mrtx_synchronizer in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.held_write", "u_reg_bridge.held_address", "u_reg_bridge.held_wdata", "u_reg_bridge.read_hold"]
reason = "held stable by the sending side while its handshake flag crosses, and taken only once the synchronized flag is seen"
