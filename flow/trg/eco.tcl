# trg ECO

# Repair to +0.30 ns, so that sign-off keeps the +0.26 ns of run 26. The
# flow reads sign-off's Liberty and its timing equals sign-off's, and the
# routed database of run 34 came out at +0.007 ns.
set block(eco_setup_margin) 0.30

# Resize the driver of an SRAM input above 0.535 ns, 10% under the macro's
# limit of 0.595 ns, because sign-off's extraction reads these nets slower
# than the flow's.
set block(macro_input_slew) 0.535

# Resize the tree buffer of a register clock pin above 0.18 ns at the slow
# corner, which reads 1.36 to 1.52 times the typical slew, so that the pin
# stays under sign-off's 150 ps at the typical corner.
set block(clock_slew) 0.18

# leaf split, as in the clock stage
set block(clock_split_span) 100.0
set block(clock_split_cell) sg13g2_buf_4

# buffer beside a driver that has no larger cell
set block(eco_drive_buffer) sg13g2_buf_4

# delay cell for the hold misses that timing repair leaves
set block(eco_hold_cell) sg13g2_dlygate4sd3_1

# Stop the ECO reroute at iteration 10, because it can stall on one worker
# in the register file's area without converging.
set block(eco_route_iterations) 10

# Global-route overflow that an ECO reroute may leave, in tracks over all
# cells. The runs so far left at most one track in one Metal3 cell, which
# the detailed router cleared.
set block(eco_max_overflow) 4

# No change is open on the frozen design.
