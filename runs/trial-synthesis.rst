Trial synthesis and the choice of LANES
=======================================

The first synthesis of every level ran at 0.709 ns at the slow corner with LANES = 4, the planned value.

============  ==============  ============
Level         Cells           Instances
============  ==============  ============
merge_slice   90,549          4
assembler     69,917          1
harderwijk    11,074          1
unit          443,189
============  ==============  ============

About 7,700 cells go with each lane pair (the three staging buffers of two lanes, their CRC and their
clock gates), so LANES = 3 gives about 382,000 cells and LANES = 2 about 320,000 synthesized, or about
350,000 as placed. The target is 290,000 as placed, so LANES is set to 2 in ``harderwijk_pkg``.

The synthesis that followed at LANES = 2 gave 59,366 cells for the slice, so the unit has
4 x 59,366 + 69,917 + 11,074 = 318,455 synthesized cells. The assembler is 40% above the plan's
estimate of 50,000: its four streams each hold four cells of buffering (16,000 flops) and two CRC
generators. This stays open as a size item.
