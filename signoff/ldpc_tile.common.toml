# Sign-off settings of the tile that every configuration of it shares:
# memories, inserted scan ports, allowances, port budgets of the shift mode
# and the crossings. The configurations add the design, its layout files and
# their modes.

# The routed tile has about 260,000 cells and 270,000 nets: the router's
# checker alone ran past its stock time-out on it, so every tool's time-out
# is four times the stock one.
patience = 4

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and the chains are stitched after placement, so the RTL ties the scan outputs low"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode is held by case analysis in every mode and no logic of the tile reads it"

[[allow]]
what = "unread_input"
names = ["in_data[60]", "in_data[61]", "in_data[62]", "in_data[63]"]
reason = "a beat carries twelve 5-bit LLRs in bits 59:0; bits 63:60 are unused by the interface's definition of the beat"

# Shift mode keeps the functional budgets of every port.
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.270]

[[timing.port]]
name = "out_*"
modes = ["shift"]
output_ns = [0.0, 0.305]

[[timing.port]]
name = "ring_in"
modes = ["shift"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "ring_out"
modes = ["shift"]
output_ns = [0.0, 2.5]

# Chain 15 shifts on ring_clk and chains 0 to 14 on clk. The scan ports take
# the budgets of the functional ports of their clock, in both modes.
[[timing.port]]
name = "scan_in[15]"
input_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_out[15]"
output_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.270]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.305]

# Crossings between clk and ring_clk, all inside the ring node's handshake,
# and the clk reset. The ring reset's crossing differs between A0 and the
# repaired tile and stands in each one's file.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.meta", "u_rst_sync.stable"]
reason = "rst_n is asserted asynchronously and released through the two-flop reset synchronizer of the clk domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request"]
to = ["u_ring_node.u_request_sync.meta"]
reason = "request of the four-phase handshake, from ring_clk into a two-flop synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.acknowledge"]
to = ["u_ring_node.u_acknowledge_sync.meta"]
reason = "acknowledge of the four-phase handshake, from clk into a two-flop synchronizer on ring_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.offset_held"]
to = ["u_ring_node.offset_clk"]
reason = "the offset is held on ring_clk while the request is high, and clk loads it only when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.snap_*"]
to = ["u_ring_node.copy_*"]
reason = "the counter snapshot loads on clk only while the acknowledge is low, and a clk reset lowers the acknowledge only after the request falls, so the snapshot holds from the acknowledge until the ring side has dropped its request; ring_clk copies it only when the synchronized acknowledge is seen, at least two ring_clk edges after the load"
