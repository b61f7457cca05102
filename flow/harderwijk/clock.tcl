# Top clock tree

# The clock enters in the middle of the south edge, and every partition takes it in the middle of its edge that
# faces the assembler, so the trunk runs up the die's centre line with one tap for each partition. The tree
# builder balances those taps against the insertion delays that the partitions' timing models give, and the
# top's own registers against both. BUFx12 in LVT as in the partitions; bound the skew, because the tree builder
# otherwise spends it on timing. The clock gates are not copied, as in the partitions, so that the equivalence
# check can prove the layout's netlist.
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L -buf_list {BUFx12f_ASAP7_75t_L} \
    -sink_clustering_size 32 -max_skew 25

# balance the partitions' registers against the top's
balance_partition_clocks -placement
