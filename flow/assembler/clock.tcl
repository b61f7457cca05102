# Assembler clock tree

# Build from BUFx12 in LVT, which keeps the insertion delay near 300 ps, and bound the skew, because the tree builder
# otherwise spends it on timing, and port registers must stay within 30 ps. The sink slew is held to the typical
# corner's limit of 60 ps at the slow corner. The clock gates are not copied, so that the equivalence check can
# prove the layout's netlist.
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L -buf_list {BUFx12f_ASAP7_75t_L} \
    -sink_clustering_size 32 -max_skew 25 -max_sink_slew 60
