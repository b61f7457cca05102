# Merge slice timing ECO

# Take hold buffers out of setup-bound paths where the fast corner has hold to spare, as the top does. The
# repairs ahead of the ECO put up to three hold buffers on a register bus input, and in run 34 five such inputs
# still missed setup by up to 0.5 ps after four rounds. Inside a block flat timing reads no worse than the
# hold margin covers, so no further offset is kept.
set flat_hold_offset 0
set flat_offset_ports {}
source flow/lib/hold_buffers.tcl
