# trg ECO

# setup margin of the last repair, left for the gap between the flow's and
# sign-off's extraction
set block(eco_setup_margin) 0.05

# delay cell for the hold misses that timing repair leaves
set block(eco_hold_cell) sg13g2_dlygate4sd3_1

# last iteration of the ECO reroute
set block(eco_route_iterations) 10

# No change is open on the frozen design.
