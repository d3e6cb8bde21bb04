synth-top-1: first synthesis of the top and the choice of NUM_GROUPS
=====================================================================

``make synth_top`` (yosys, slow corner, partitions as black boxes) at RTL
commit 26f8264, then the same script with ``NUM_GROUPS`` set to 16.

============ ======= ============= ======= ======= ======
NUM_GROUPS   Cells   Logic cells   Buffers Flops   Macros
============ ======= ============= ======= ======= ======
32           145,363 66,201        79,162  12,986  14
16           115,259 52,610        62,649  11,062  14
============ ======= ============= ======= ======= ======

The plan estimates 17,000 cells for the top, and the locked size is 34,000.
With 16 groups, the bottom of the accepted range, the top is still 3.1 times
the estimate in logic cells. The scratch runs of the unit owners give the
split: the aligner about 36,900 cells (6,942 flip-flops, of which 4,096 are
the staging buffer), ``lcas_ctrl`` about 16,000 and ``page_mgr`` about 4,300,
all at 32 groups. We set ``NUM_GROUPS`` to 16 and cut no function, so the
size check stays open.

Most of the buffers are ``sg13g2_buf_1`` that the synthesis script inserts
for wire aliases after flattening. The floorplan stage removes them before
placement, so they do not reach the placed netlist. Their count is not a
design figure, but the size check counts them in ``synth_cells``, so the
script should not emit them.
