Top placed timing
=================

Placed timing of the top at the slow corner, on the partition's abstract (its slow Liberty),
with scan flops, clock gates, OCV and aging derates and uncertainty, and the ideal clocks given
the clock-net transition of 0.35 ns. The spine is 200.34 um in every run below.

Buffer chains from setup repair
-------------------------------

With setup repair's default moves, the two worst paths of the first run on the abstract ran
through chains of single-load buffers that the rebuffering move had strung in series:

::

   0.202    1.963 g_carrier[1].u_exchange/g_direction[0].u_rescale/rebuffer2661/X (sg13g2_buf_1)
   0.126    2.089 g_carrier[1].u_exchange/g_direction[0].u_rescale/rebuffer2660/X (sg13g2_buf_1)
   ...
   0.104    3.871 g_carrier[1].u_exchange/g_direction[0].u_rescale/rebuffer2643/X (sg13g2_buf_1)

Nineteen of them cost 1.9 ns on one exchange rescale path, a second chain followed on the same
path, and a similar one sat on the lost-count read. Without the move, the lost-count read (Gray to binary after the synchronizer, then the
register read, the decoder and the encoder's output register in one cycle) was left with nets
too long for its cells. Repair now runs with the move, then every rebuffer cell whose only load
is another one is removed (47 in the final run) and repair runs again with sizing alone.

Fence places
------------

The spine's fences were first spread with equal gaps, which pushed exchange 0 58 um west of
its pair's middle. The fences now stand where they belong and are only pushed apart where
they would come closer than a gap sized for the cells of no fence. Exchange 0's fence is centred
at its pair's middle.

Stem counted once
-----------------

The configuration units' edge registers are found twice, once as units and once as the flops
on the configuration ports, and the stem was sized for both. Counted once, its logic takes
67,958 um2 and the stem narrows from 137.28 to 128.64 um.

An attempt to move the lost-count synchronizers into the centre fence, next to the register
bank, made the read path worse (-1.389 ns) and the overflow larger (3,926), and was dropped.

Results
-------

=======================================  =========  =========  =========  =========
Run                                      func WNS   func TNS   shift WNS  overflow
=======================================  =========  =========  =========  =========
default repair, equal gaps               -0.662     -6.686     --         16
no rebuffering, equal gaps               -0.496     -12.744    4.917      --
no rebuffering, fences at their places   -0.628     -9.440     4.907      9
chains removed, repair again             -0.183     -3.145     4.907      10
stem counted once                        -0.139     -3.595     4.907      1
empty row beside the partitions         -0.244     -5.351     4.839      0
port buffers, repair again (final)       -0.210     -4.936     4.850      0
=======================================  =========  =========  =========  =========

The empty rows are the grid's change (see its own record). They moved cells by a row and show
how much the slack of these paths varies from one placement to the next. The last run buffers
every port, which sign-off asks for anyway and which gives the nets from the partitions' scan
outputs to the east edge their repeaters (1.70 ns of slew before), and repairs slews once more
after timing repair. It also reads the partition's newer view. Its electrical report keeps 23
pins up to 0.03 ns over the 0.9 ns limit, 12 of them the configuration data into the southeast
partition. Hold is +0.274 ns in both modes with ideal clocks. The final figures stand within the stage's
goal of -0.36 ns in func. The remaining misses are the exchange's own cycle, from each
partition's ``partner_out_`` pins (1.0 to 1.2 ns clock to output in its view) through the scale
table lookup and three-term shift-and-add into the rescale register:

::

   stream 0 partner_out slack   -0.121 ns  u_polarization0/partner_out_mode[3] -> g_carrier[0].u_exchange/g_direction[1].u_rescale/reference_i[9]
   stream 1 partner_out slack   -0.117 ns  u_polarization1/partner_out_i[0] -> g_carrier[0].u_exchange/g_direction[0].u_rescale/reference_i[9]
   stream 2 partner_out slack   -0.210 ns  u_polarization2/partner_out_mode[3] -> g_carrier[1].u_exchange/g_direction[1].u_rescale/reference_q[3]
   stream 3 partner_out slack   -0.161 ns  u_polarization3/partner_out_next_mode[0] -> g_carrier[1].u_exchange/g_direction[1].u_rescale/reference_q[3]
   stream 0 partner_in  slack    3.561 ns  g_carrier[0].u_exchange/g_direction[0].u_rescale/reference_valid -> u_polarization0/partner_in_valid

Not checked at this stage: the clock tree, routed parasitics, the fast corner and hold with a
real tree. The partition's view is its placed abstract, so every figure here is an estimate.
