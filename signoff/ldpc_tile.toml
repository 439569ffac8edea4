# Revision A0 as frozen, laid out by make gds. It is named as a variant of
# the tile, so that its open items in signoff/pending and its figures in
# runs/signoff.csv are its own; the repaired tile, which is delivered, is
# named ldpc_tile (ldpc_tile_a0_repairs.toml).
name = "ldpc_tile-a0"
include = ["signoff/ldpc_tile.limits.toml", "signoff/ldpc_tile.power.toml", "signoff/ldpc_tile.common.toml"]
design = "design.json"

[files]
synth = "build/synth/ldpc_tile.v"
def = "build/layout/ldpc_tile_final.def"
gds = "build/layout/ldpc_tile_final.gds"

# Both modes at the slow, typical and fast corners
# The ring reset of A0
[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_rst_sync.meta", "u_ring_rst_sync.stable"]
reason = "ring_rst_n is asserted asynchronously and released through the two-flop reset synchronizer of the ring_clk domain"

[[mode]]
name = "func"
sdc = ["flow/constraints/ldpc_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/ldpc_tile_shift.sdc"]
