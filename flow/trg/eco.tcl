# trg ECO

# setup margin of the last repair, left for the gap between the flow's and
# sign-off's extraction
set block(eco_setup_margin) 0.05

# transition limit of the ECO stage's electrical repair, in ns
set block(eco_max_transition) 1.5

# delay cell for the hold misses that timing repair leaves
set block(eco_hold_cell) sg13g2_dlygate4sd3_1

# last iteration of the ECO reroute
set block(eco_route_iterations) 10

# No change is open on the frozen design.
