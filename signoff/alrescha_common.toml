# Alrescha-HDR sign-off settings shared by every configuration

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped before the power grid and stitched after global placement, and the RTL ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["rst_pix_n", "rst_reg_n"]
modes = ["func"]
reason = "asynchronous resets, released through alr_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_pix_n", "rst_reg_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so the tester drives every reset directly"


[[crossing]]
scheme = "synchroniser"
from = ["u_regs.link_req", "u_regs.pix_ack", "u_regs.beat_count[4]", "u_regs.pix_ready"]
reason = "four-phase request and acknowledge, the pixel heartbeat and the pixel reset state, each through a two-flop alr_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.xfer_copy", "u_regs.xfer_table", "u_regs.xfer_write", "u_regs.xfer_addr", "u_regs.xfer_wdata", "u_regs.xfer_loop_enable", "u_regs.xfer_knee", "u_regs.xfer_dcg_ratio", "u_regs.xfer_zone_start", "u_regs.xfer_zone_end", "u_regs.xfer_zone_slope"]
reason = "command and snapshot held without reset from the raise of the request until the acknowledge; the pixel side loads them only after u_req_sync shows the request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.pix_rdata"]
reason = "read data held from before the acknowledge until the request falls; the register side loads it only after u_ack_sync shows the acknowledge"

# Ports that the specification gives no budget: the scan ports in functional mode, and every port in scan shift,
# where the tester drives and samples them against the 25 MHz shift clock
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 40]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 40]
driver = "sg13g2_buf_2"
load_ff = 10

# Clock, reset and test control pins are driven like every other port
[[timing.port]]
name = "clk_*"
modes = ["func"]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "rst_*"
modes = ["func"]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "scan_mode"
modes = ["func"]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "scan_en"
modes = ["func"]
driver = "sg13g2_buf_2"
load_ff = 10
