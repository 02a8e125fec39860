source flow/settings.tcl

# Routing reaches the removed layers and the outline is sized for a denser floorplan.
set max_routing_layer M8
set target_utilization 0.60
set core_chains 8
