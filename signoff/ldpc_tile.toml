include = ["signoff/ldpc_tile.limits.toml", "signoff/ldpc_tile.power.toml", "signoff/ldpc_tile.common.toml"]

# Both modes at the slow, typical and fast corners
[[mode]]
name = "func"
sdc = ["flow/constraints/ldpc_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/ldpc_tile_shift.sdc"]
