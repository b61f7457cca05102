# Top clock tree

# The clock enters in the middle of the south edge and runs up a trunk on the die's centre line, with a stop in
# the south strip, in each channel and in the north strip. Each stop taps the registers nearest it and the
# partitions whose clock pins face it, in the middle of their edges that face the assembler. The tree builder
# builds the trees below the taps alone, with BUFx12 in LVT as in the partitions; bound the skew, because it
# otherwise spends it on timing. The clock gates are not copied, as in the partitions, so that the equivalence
# check can prove the layout's netlist.
set tree_nets [build_clock_trunk]
lappend tree_nets [[[ord::get_db_block] findBTerm clk_reg] getNet] getName]

# Build the trees behind the clock gates and the sensor clock multiplexer first, so that the taps' trees take in
# their delay.
set tree_options {-root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx12f_ASAP7_75t_L} -sink_clustering_size 32 -max_skew 25}
clock_tree_synthesis {*}$tree_options -clk_nets [get_nets [gated_clock_nets]]
clock_tree_synthesis {*}$tree_options -clk_nets [get_nets $tree_nets]

# balance the taps, with the clock nets priced on their layers
route_clocks_on_clock_layers [clock_port_nets]
balance_partition_clocks -placement
