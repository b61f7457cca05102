# Merge slice clock tree

# Build with strong buffers to keep the insertion delay short, and bound the skew, because the tree builder
# otherwise spends it on timing, and port registers must stay within 30 ps.
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_R -buf_list {BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R} \
    -sink_clustering_size 32 -max_skew 25
