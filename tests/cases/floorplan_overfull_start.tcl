# Placed design, with its repair and tree buffers, taken as the floorplan
# Expect: FAIL utilization
set ::env(FLOORPLAN_START_DEF) $::env(FLOORPLAN_DEF)
