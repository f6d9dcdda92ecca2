Top netlist and the lost-count crossing
=======================================

Parameter on the partition
--------------------------

The first synthesis of the top read the partition's RTL for its ports and kept it as a black
box. Yosys wrote the black box with its parameter, and every netlist reader of the flow and of
sign-off stopped on it:

::

   [ERROR STA-0171] build/top/synth.v line 78570, syntax error

   xpic_polarization #(
       .NTAPS(32'b00000000000000000000000000001000),

The top is now synthesized against the partition's Liberty view, as a hardened macro should
be, and the four instances carry no parameters. Synthesis therefore needs the partition's
abstract, which the floorplan needs in any case.

Lost-count crossing
-------------------

The crossing of the lost counts was first bounded from the Gray count registers by name.
Synthesis leaves some of those bits unnamed (``g_stream[2].u_rx_edge/_164_``), so part of the
crossing fell back on OpenSTA's common-period search:

::

   [WARNING STA-1010] No common period was found between clocks rx_clk and core_clk.
   g_stream[3].u_rx_edge/u_lost_sync/stage1[4]$_DFF_PN0_/D  7134.12  7134.29  -0.17 (VIOLATED)

The bound now runs from the rx_clk clock to the first synchronizer stages, which covers every
bit whatever its name. No path between the clocks is left without an exception, and the warning
is gone.
