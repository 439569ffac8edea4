# Functional mode of the tile

set sdc_mode func
source [file join [file dirname [info script]] ldpc_tile.sdc]
