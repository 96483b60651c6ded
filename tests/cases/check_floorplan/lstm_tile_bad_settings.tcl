# Deliberately wrong tile settings for the floorplan check: the starting utilization is above the
# specification's 60% and signals may route on M7. check_floorplan must fail on both.
set core_utilization 70.0
set min_routing_layer M2
set max_routing_layer M7
set scan_chains 2
