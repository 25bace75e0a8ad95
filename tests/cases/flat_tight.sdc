source constraints/rbe_top_signoff.sdc

# a setup margin that leaves core_clk about 500 ps, which the paths into the partitions miss
set_clock_uncertainty -setup 400 [get_clocks core_clk]
