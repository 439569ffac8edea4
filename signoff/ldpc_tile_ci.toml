# Landing check of the routed tile: the same design, limits and settings as
# ldpc_tile.toml, with each mode timed at its slow and fast corners only.
# The six timing sessions of the whole configuration run one after another,
# about 20 min each in the landing check, which brought it to within minutes
# of its 180 min limit. The typical corner is judged in the whole sign-off
# run (setup +83.5 ps there in sign-off 03, against -10.6 ps at SS). Open
# items are those of ldpc_tile-a0.
name = "ldpc_tile-a0"
include = ["signoff/ldpc_tile.limits.toml", "signoff/ldpc_tile.power.toml", "signoff/ldpc_tile.common.toml"]
design = "design.json"

[files]
synth = "build/synth/ldpc_tile.v"
def = "build/layout/ldpc_tile_final.def"
gds = "build/layout/ldpc_tile_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/ldpc_tile_func.sdc"]
corners = ["SS", "FF"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/ldpc_tile_shift.sdc"]
corners = ["SS", "FF"]
