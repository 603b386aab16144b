# A bad input for the skew check: 200 fF on the clock net that feeds
# partitions 6 and 7 delays their registers well past the others.
set_load 200 [get_nets clk_partition_net_6]
