# Assembler clock tree

# Build from BUFx12 in LVT, which keeps the insertion delay near 330 ps, and bound the skew, because the tree builder
# otherwise spends it on timing, and port registers must stay within 30 ps. Clock gate copies let each gate sit
# near its registers, so that the gates' enables lose less of the cycle to the gates' early clock.
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L -buf_list {BUFx12f_ASAP7_75t_L} \
    -sink_clustering_size 32 -max_skew 25 -clone_clock_gates
