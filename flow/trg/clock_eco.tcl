# trg clock skew ECO

# Hang a gate one level higher where its registers arrive over 0.15 ns after
# the mean of core_clk at the slow corner. The move takes one stage of about
# 0.18 ns off its registers (a branch buffer, or a tap for a gate above the
# taps), so a moved gate lands between 0.03 ns before and 0.07 ns after the
# mean and never becomes the earliest group.
set block(clock_eco_clock) core_clk
set block(clock_eco_late) 0.15

# the kit's fanout limit on every clock net
set block(clock_eco_fanout) 8
