# ELECTRICAL
# Slew, capacitance and fanout (8 on this kit) first, with margin for the routed wires.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# SETUP
# Both corners are loaded, so each move is judged at the slow and the fast one.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 10000 -skip_gate_cloning
