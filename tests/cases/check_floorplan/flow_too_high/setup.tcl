# Routing layer settings that reach M9, which the floorplan check refuses
set signal_layers M2-M9
set_routing_layers -signal $signal_layers -clock M4-M7
