# Landing check of the tile with the A0 repairs: ldpc_tile_a0_repairs.toml
# with each mode timed at its slow and fast corners only, as in
# ldpc_tile_ci.toml.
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
except = ["u_ring_node._1617_", "u_ring_node.recent_bits*", "u_ring_node.framing*"]
reason = "the ECO removes the acknowledge's old next-state gate, which lost its only load, and clocks 30 new ring-domain registers from the leaf net of the node's receiving register"

[[mode]]
name = "func"
sdc = ["flow/constraints/ldpc_tile_func.sdc"]
corners = ["SS", "FF"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/ldpc_tile_shift.sdc"]
corners = ["SS", "FF"]
