# trg clock skew ECO

# Hang a gate one level higher where its registers arrive over 0.15 ns after
# the mean of core_clk at the slow corner. The move takes a branch buffer or
# a tap off its registers, about 0.18 ns on the old wires and 0.10 to
# 0.17 ns once the higher net is rerouted (run 39), so a moved gate stays
# later than the mean and never becomes the earliest group.
set block(clock_eco_clock) core_clk
set block(clock_eco_late) 0.15

# the kit's fanout limit on every clock net
set block(clock_eco_fanout) 8
