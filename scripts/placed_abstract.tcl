# Outline and pins are fixed at the lane's floorplan, so its placed database gives the same ones
# as the routed lane's LEF.
read_db $::env(LANE_PLACED)
write_abstract_lef $::env(LANE_LEF)
