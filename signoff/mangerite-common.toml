# Parts common to both speed grades
# Each grade's configuration includes this file. The paths that follow the
# grade stand in each grade's [vars].

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# Scan chains stitched at placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL ties the scan outputs low, and the layout stitches the chains between the scan ports after the first placement"

# Power over the steady streaming window of the functional workload
[power]
mode = "func"
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"

# Clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_loader.request_bit", "u_loader.request", "u_loader.ack", "u_loader.ack_error", "u_flow.grant", "u_flow.busy", "u_flow.px_in_reset"]
reason = "request bit and handshake request into px_clk; acknowledge, error flag, grant, busy and pixel-side reset into hclk; each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_loader.held_address", "u_loader.held_write", "u_loader.held_data"]
reason = "held by the fabric side from the request until the acknowledge, and copied on px_clk only when the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_loader.access_data"]
reason = "held by the pixel side while the acknowledge is high, and taken on hclk only when the synchronized acknowledge arrives"

[[crossing]]
scheme = "reset"
from = ["px_rst_n"]
modes = ["func"]
reason = "the pixel reset, asserted asynchronously and released through the reset synchronizer, and synchronized on both edges for the write controls"

# Loader inputs
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "htrans[0] tells SEQ from NONSEQ and BUSY from IDLE, which a slave of single-word transfers does not need"
