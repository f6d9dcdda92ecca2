Partition: trial synthesis over NTAPS
=====================================

The canceller length was set from the first complete RTL, as the
specification asks: the partition was synthesized with ORFS (the project's
own ``flow/polarization/config.mk``, slow corner, hierarchical, ABC area
script) at NTAPS 6, 8 and 10, all from commit 6b9e6ee, with
``VERILOG_TOP_PARAMS`` setting the parameter. Counts are from
``synth_stat.txt``. Logic cells leave out the synthesis buffers and tie
cells, as the sign-off size check counts them.

=====  ============  ========  =====  ============  =====  ===============
NTAPS  Total cells   Buffers   Ties   Logic cells   Flops  Area (um2)
=====  ============  ========  =====  ============  =====  ===============
6      48,829        4,899     63     43,867        2,920  719,151
8      47,374        3,267     37     44,070        3,119  709,367
10     71,372        7,357     85     63,930        3,838  968,589
=====  ============  ========  =====  ============  =====  ===============

The filter and the update each run on ``ceil(NTAPS / 4)`` complex
multiplier lanes, so NTAPS 6 and 8 both use two lanes and differ only in
the tap banks and the delay line (about 200 logic cells). NTAPS 10 needs a
third lane and grows by half. We keep NTAPS at 8: its logic count is within
0.5% of NTAPS 6, inside the mapper's own spread (NTAPS 8 came out with fewer
buffers and less area), and the longer filter cancels more of the cross
coupling for the same cells.

No value in the range comes near the architecture's first estimate of
16,000 cells. The two multiplier lanes of the filter and the two of the
update are 16 by 16 and 8 by 16 complex products with Booth digits and
carry-save trees, on IHP cells that have no full adder, and they make up
most of the canceller. We have neither padded nor cut function. The
partition's sign-off size check allows 1.5 times its ceiling of 32,000
cells, 48,000 logic cells, so 44,070 passes with 8% to spare. The outline is
sized from this count at 52% starting utilization
(``runs/polarization_first_placement.rst``).

The top's own logic came to 10,389 cells in the top's trial synthesis
(partitions as black boxes), against its estimate of 11,000.
