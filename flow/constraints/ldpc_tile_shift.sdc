# Scan shift mode of the tile, both clocks at 100 MHz

set sdc_mode shift
source [file join [file dirname [info script]] ldpc_tile.sdc]
