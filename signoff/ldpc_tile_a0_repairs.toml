# The tile with the A0 repairs: the patched RTL of eco/a0_repairs, laid out
# by make eco_layout as a gate ECO on the final A0 database. Same limits and
# settings as ldpc_tile.toml.
name = "ldpc_tile"
include = ["signoff/ldpc_tile.limits.toml", "signoff/ldpc_tile.power.toml", "signoff/ldpc_tile.common.toml"]
design = "build/eco/a0_repairs/design.json"

[files]
synth = "build/eco/a0_repairs/build/synth/ldpc_tile.v"
def = "build/eco/a0_repairs/layout/ldpc_tile_eco.def"
gds = "build/eco/a0_repairs/layout/ldpc_tile_eco.gds"

[frozen]
start = "build/layout/ldpc_tile_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_ring_node._1617_",
  "u_ring_node.recent_bits*",
  "u_ring_node.framing*",
  "u_ring_rst_sync.*",
  "_51553_",
  "clkbuf_leaf_74_clk",
  "clkbuf_leaf_77_clk",
  "clkbuf_leaf_78_clk",
  # shifted by the routed timing repair
  "hold267318",
  "hold269982",
  "hold269993",
  "hold270576",
  "rebuffer110717",
  "rebuffer123425",
  "rebuffer128881",
  "rebuffer141064",
  "rebuffer148138",
  "rebuffer148586",
  "rebuffer156851",
  "rebuffer51842",
  "rebuffer5435",
  "rebuffer67275",
  "rebuffer72788",
  "remap142392",
  "remap143621",
  "remap143622",
  "remap144057",
  "remap144689",
  "remap160852",
  "remap233579",
  "remap237242",
  "remap263915",
  "u_edge_mem._037548_",
  "u_edge_mem._037557_",
  "u_edge_mem._038677_",
  "u_edge_mem._038707_",
  "u_edge_mem._039362_",
  "u_edge_mem._044455_",
  "u_edge_mem._059086_",
  "u_edge_mem._062399_",
  "u_edge_mem._062868_",
  "u_edge_mem.macro_wdata_q*2718*$_DFF_P_",
  "u_pipe_a.g_lane*11*.u_lane._1441_",
  "u_pipe_a.g_lane*11*.u_lane._1443_",
  "u_pipe_a.g_lane*11*.u_lane.g_register*2*.g_group*0*.value*0*$_DFF_P_",
  "u_pipe_a.g_lane*12*.u_lane.write_pointer*2*$_SDFF_PP0_",
  "u_pipe_b.g_lane*13*.u_lane._1234_",
  "u_pipe_b.g_lane*13*.u_lane._1398_",
]
reason = "the ECO removes the acknowledge's old next-state gate, which lost its only load, and clocks 30 new ring-domain registers from the leaf net of the node's receiving register; the ring reset synchronizer's two flops become flops without clear in the same places, and the two tie cells that fed them are removed; the leaf buffers clkbuf_leaf_74_clk, _77_clk and _78_clk become BUFx6f for the port skew of the output registers, and two of them are placed again; the routed timing repair that follows resizes cells and shifts the 40 cells listed last by at most 0.27 um to make room"

# Both modes at the slow, typical and fast corners
# The ring reset of the repaired tile
[[crossing]]
scheme = "synchroniser"
from = ["ring_rst_n"]
to = ["u_ring_rst_sync.meta"]
reason = "ring_rst_n passes a two-flop synchronizer on ring_clk in both directions, so that the ring registers, which take it synchronously, see it change only just after an edge"

[[mode]]
name = "func"
sdc = ["flow/constraints/ldpc_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/ldpc_tile_shift.sdc"]
