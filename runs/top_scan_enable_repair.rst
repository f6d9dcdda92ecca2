Scan controls left out of repair
================================

The first placed trial of the top (temporary partition outline) reported the scan enable net at
54 ns of slew on every scan flop:

::

   Pin                                    Limit    Slew   Slack
   g_stream[1].u_rx_edge/buffer_data[16]$_DFF_PN0_/SCE    0.90   54.25  -53.35 (VIOLATED)

Both modes hold ``scan_en`` and ``test_mode`` by case analysis (0 in ``func``, 1 in ``shift``),
and repair leaves a constant net alone, so the 1,546-load enable was never buffered. The
legalization stage now lifts the case analysis on the two ports before ``repair_design``. The
mode SDCs are unchanged, and placed timing reads them as they are.

With the controls free, 42 pins were still up to 80 ps over the limit, since repair without a
margin stops at the limit itself. A slew margin of 20% left three:
two partition scan inputs at 0.91 ns on the outline without a Liberty view, and one gate in the
register bank with a fanout of 10.

=======================  =========================  ===============
Run                      Worst scan enable slew     Slew violations
=======================  =========================  ===============
case analysis in repair  54.25 ns                   over 1,500
controls free            under 0.9 ns               42
slew margin 20%          under 0.9 ns               3
=======================  =========================  ===============
