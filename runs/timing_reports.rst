Flat timing reports
===================

Current build
-------------

``make timing-reports`` on the current build (design files of 6537f81, runs
``polarization_sram_read_clock`` and ``top_sram_read_clock``). Every session gave its figures,
and nothing misses:

.. code-block:: text

   RESULT func hold at fast: worst +0.076 ns, TNS 0.000 ns, 0 endpoints below 0 ns
   RESULT func setup at slow: worst +0.072 ns, TNS 0.000 ns, 0 endpoints below 0 ns
   RESULT shift hold at fast: worst +0.076 ns, TNS 0.000 ns, 0 endpoints below 0 ns
   RESULT shift setup at slow: worst +5.743 ns, TNS 0.000 ns, 0 endpoints below 0 ns

.. code-block:: text

   kind      group           worst_ns  failing  worst path
   clock     core_clk           0.072        0  u_polarization1/u_canceller/filter_lane[0].rescale_quarter[1]$_DFFE_PN0P_/Q -> u_polarization1/u_canceller/u_references/store_entry[8].value[18]$_DFF_PN0_/D
   input     config_inputs      0.289        0  m_axis_cfg_tready -> u_config_decoder/index_q[4]$_DFFE_PN0P_/D
   partition partner_out        0.563        0  u_polarization3/u_canceller/partner_out_i[6]$_DFFE_PN0P_/Q -> g_carrier[1].u_exchange/g_direction[0].u_rescale/rounded_i_q[8]$_DFF_PN0_/D
   partition partner_in         0.305        0  g_carrier[1].u_exchange/g_direction[0].u_rescale/rounded_i_q[1]$_DFF_PN0_/Q -> u_polarization2/u_canceller/u_references/store_entry[8].value[12]$_DFF_PN0_/D

The worst flat path stays inside a partition, now from a rescale register into the reference
store, as in the partition's own sign-off. ``partner_in`` is again the tightest boundary.

Build of 1dc90c7 and 6d95f2d
----------------------------

``make timing-reports`` on the build of the partition of 1dc90c7 with its ECO of 5a6ae86 and
the top of 6d95f2d. Every session gave its figures, and nothing misses:

.. code-block:: text

   RESULT func hold at fast: worst +0.092 ns, TNS 0.000 ns, 0 endpoints below 0 ns
   RESULT func setup at slow: worst +0.096 ns, TNS 0.000 ns, 0 endpoints below 0 ns
   RESULT shift hold at fast: worst +0.089 ns, TNS 0.000 ns, 0 endpoints below 0 ns
   RESULT shift setup at slow: worst +5.779 ns, TNS 0.000 ns, 0 endpoints below 0 ns

.. code-block:: text

   kind      group           worst_ns  failing  worst path
   clock     core_clk           0.096        0  u_polarization1/u_canceller/update_lane[0].delta_i[1]$_DFF_PN0_/Q -> u_polarization1/u_taps/bank[3].tap_value[11]$_DFF_PN0_/D
   input     config_inputs      0.346        0  m_axis_cfg_tready -> u_config_decoder/index_q[4]$_DFFE_PN0P_/D
   partition partner_out        0.478        0  u_polarization3/u_canceller/partner_out_mode[1]$_DFFE_PN0P_/Q -> g_carrier[1].u_exchange/g_direction[0].u_rescale/rounded_q_q[0]$_DFF_PN0_/D
   partition partner_in         0.118        0  g_carrier[1].u_exchange/g_direction[0].u_rescale/rounded_i_q[12]$_DFF_PN0_/Q -> u_polarization2/u_canceller/u_references/store_entry[9].value[8]$_DFF_PN0_/D

The worst flat path is now inside a partition, between its update lane and its taps. Of the
boundaries, ``partner_in`` has the least slack, behind the rescale registers' delayed clock.

Closure build
-------------

``make timing-reports`` on the closure build (partition design files of 94dbbd0, top of
3fb11a6). Every session gave its figures, and two misses are listed:

.. code-block:: text

   RESULT func hold at fast: worst +0.010 ns, TNS 0.000 ns, 0 endpoints below 0 ns
   RESULT func setup at slow: worst -0.465 ns, TNS -53.783 ns, 487 endpoints below 0 ns, MISS
   RESULT shift hold at fast: worst -0.176 ns, TNS -0.758 ns, 8 endpoints below 0 ns, MISS
   RESULT shift setup at slow: worst +5.856 ns, TNS 0.000 ns, 0 endpoints below 0 ns

.. code-block:: text

   kind      group           worst_ns  failing  worst path
   clock     core_clk          -0.465      487  u_polarization0/u_canceller/partner_out_mode[3]$_DFFE_PN0P_/Q -> g_carrier[0].u_exchange/g_direction[1].u_rescale/reference_q[9]$_DFF_PN0_/D
   input     config_inputs      0.359        0  m_axis_cfg_tready -> u_config_decoder/word_select_q[3]$_DFFE_PN0P_/D
   partition partner_out       -0.465       46  u_polarization0/u_canceller/partner_out_mode[3]$_DFFE_PN0P_/Q -> g_carrier[0].u_exchange/g_direction[1].u_rescale/reference_q[9]$_DFF_PN0_/D
   partition readback           1.344        0  u_polarization2/u_mode_switch/readback_valid$_DFF_PN0_/Q -> u_config_decoder/word_select_q[3]$_DFFE_PN0P_/D

The configuration decoder no longer holds a failing path, and the worst path is now the partner
exchange behind its useful-skew buffers (46 endpoints). The flat TNS counts the partitions' own
misses four times (the partition's worst, -0.391 ns, is the combiner into ``partner_out_i``).
In ``shift`` at the fast corner, eight removal checks miss by up to 0.176 ns, from
``core_rst_n`` to the top's own synchronizer and to exchange rescale registers.

Release 1.0
-----------

``make timing-reports`` on the release build (design files of 8de905f, runs
``polarization_digits`` and ``top_digits``). Every session gave its figures, so the target
passed, and it listed two misses:

.. code-block:: text

   RESULT func hold at fast: worst +0.034 ns, TNS 0.000 ns, 0 endpoints below 0 ns
   RESULT func setup at slow: worst -0.745 ns, TNS -56.344 ns, 456 endpoints below 0 ns, MISS
   RESULT shift hold at fast: worst -0.216 ns, TNS -0.610 ns, 4 endpoints below 0 ns, MISS
   RESULT shift setup at slow: worst +5.869 ns, TNS 0.000 ns, 0 endpoints below 0 ns

The worst path of each group, ``func`` setup at the slow corner (excerpt):

.. code-block:: text

   kind      group           worst_ns  failing  worst path
   clock     core_clk          -0.745      456  u_config_decoder/index_q[0]$_DFFE_PN0P_/Q -> u_config_encoder/m_axis_tdata[8]$_DFFE_PN0P_/D
   clock     rx_clk             1.945        0  g_stream[3].u_rx_edge/lost_gray_q[6]$_DFFE_PN0P_/Q -> g_stream[3].u_rx_edge/lost_gray_q[6]$_DFFE_PN0P_/D
   input     config_inputs      0.776        0  m_axis_cfg_tready -> u_config_decoder/index_q[2]$_DFFE_PN0P_/D
   output    fec_outputs        2.080        0  g_stream[1].u_output_edge/m_axis_tvalid$_DFF_PN0_/Q -> m_axis_fec1_tvalid
   output    error_outputs      1.474        0  g_stream[3].u_output_edge/error_return_data[3]$_DFF_PN0_/Q -> error_return3_data[3]
   partition partner_out       -0.378       59  u_polarization3/u_canceller/partner_out_mode[2]$_DFFE_PN0P_/Q -> g_carrier[1].u_exchange/g_direction[0].u_rescale/reference_q[9]$_DFF_PN0_/D
   partition partner_in         1.665        0  g_carrier[1].u_exchange/g_direction[1].u_rescale/reference_q[13]$_DFF_PN0_/Q -> u_polarization3/u_canceller/u_references/store_entry[8].value[29]$_DFF_PN0_
   partition readback           1.738        0  u_polarization2/u_mode_switch/readback_valid$_DFF_PN0_/Q -> u_config_decoder/index_q[2]$_DFFE_PN0P_/D

The lost-count read (-1.022 ns on the sixth route) now passes, since the count is registered in
binary. The worst path is the configuration decoder into the encoder, as in the top's own
sign-off. The flat TNS counts the partitions' own misses four times. The partner exchange
misses by 0.378 ns on 59 endpoints behind its useful-skew buffers.

In ``shift`` at the fast corner, four removal checks at the top's own core reset synchronizer
miss by up to 0.216 ns (``core_rst_n`` to ``u_core_reset/stage2``). The reset's input delay of
0 ns counts from the mean clock arrival over all five instances, and the top's synchronizer is
clocked 0.46 ns after it. The top's own sign-off, which takes the mean over the top's
registers, meets ``shift`` hold. ``func`` hold is met everywhere, the input buffer SRAMs' write
data included (+0.098 ns).


Flat timing reports of the sixth top route
------------------------------------------

We ran ``make timing-reports`` (project at c4ae0cf with these targets) on the final databases of
``polarization_rebuild2`` (partition) and ``top_sixth_route_eco`` (top), flow commit 48fd20d and
RTL cd92233, with synthesis held back as in ``runs/handoff_views.rst``. Each session reads the
top netlist with the partition's netlist in its four instances and each level's SPEF of the
corner. The four sessions took 7 min 25 s on one thread each. The target passed, since every
session gave its figures, and it listed four misses:

.. list-table::
   :header-rows: 1

   * - Mode
     - Check
     - Corner
     - Worst (ns)
     - TNS (ns)
     - Failing endpoints
   * - ``func``
     - setup
     - slow
     - -1.022
     - -101.926
     - 545
   * - ``func``
     - hold
     - fast
     - -0.115
     - -1.606
     - 36
   * - ``shift``
     - setup
     - slow
     - -4.584
     - -6964.637
     - 8767
   * - ``shift``
     - hold
     - fast
     - -0.115
     - -1.606
     - 36

Setup, ``func``, slow
~~~~~~~~~~~~~~~~~~~~~

The worst path lies inside the top, from the lost-count synchronizer through the register bank
read into the configuration encoder, as in the top's own sign-off (-1.022 ns). The flat TNS and
endpoint count are much larger than the top's own (-13.96 ns, 80 endpoints), mostly because
the partitions' own misses (TNS -20.94 ns in their last run) count four times here. The partner
exchange misses by 0.645 ns on 92 endpoints. Its worst path starts at a partition's ``partner_out_mode[0]`` register, whose
``Q`` drives 0.131 pF at 0.829 ns slew before the partition's output buffer:

::

        4    0.131    0.829    0.915    4.108 ^ u_polarization2/u_canceller/partner_out_mode[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
       10    0.051    0.328    0.560    4.668 ^ u_polarization2/output763/X (sg13g2_buf_1)
                                       11.203   data arrival time
                                       -0.645   slack (VIOLATED)

::

   kind      group           worst_ns  failing  worst path
   clock     core_clk          -1.022      545  g_stream[3].u_rx_edge/u_lost_sync/q[6]$_DFF_PN0_/Q -> u_config_encoder/m_axis_tdata[0]$_DFFE_PN0P_/D
   clock     rx_clk             0.877        0  u_polarization3/u_buffer_write/u_reset/stage2$_DFF_PN0_/Q -> u_polarization3/u_buffer_write/memory_data[17]$_DFF_PN0_/RESET_B
   input     rx_inputs          2.634        0  s_axis_rx3_tvalid -> g_stream[3].u_rx_edge/refused_q$_DFF_PN0_/D
   input     config_inputs      0.069        0  m_axis_cfg_tready -> u_register_bank/status[15]$_DFF_PN0_/D
   input     reset_inputs       1.613        0  core_rst_n -> u_polarization3/u_buffer_write/u_reset/stage2$_DFF_PN0_/RESET_B
   input     scan_inputs        1.952        0  scan_in[2] -> u_polarization1/u_canceller/partner_held[10]$_DFF_PN0_/SCD
   output    rx_ready           3.828        0  g_stream[1].u_rx_edge/s_axis_tready$_DFF_PN0_/Q -> s_axis_rx1_tready
   output    fec_outputs        2.811        0  g_stream[1].u_output_edge/m_axis_tvalid$_DFF_PN0_/Q -> m_axis_fec1_tvalid
   output    error_outputs      1.859        0  g_stream[3].u_output_edge/error_return_data[0]$_DFF_PN0_/Q -> error_return3_data[0]
   output    config_outputs     2.860        0  u_config_encoder/m_axis_tdata[31]$_DFFE_PN0P_/Q -> m_axis_cfg_tdata[31]
   output    scan_outputs       1.715        0  u_polarization1/u_canceller/partner_out_mode[0]$_DFFE_PN0P_/Q -> scan_out[2]
   partition partner_out       -0.645       92  u_polarization2/u_canceller/partner_out_mode[0]$_DFFE_PN0P_/Q -> g_carrier[1].u_exchange/g_direction[1].u_rescale/reference_i[8]$_DFF_PN0_/D
   partition partner_in         1.965        0  g_carrier[1].u_exchange/g_direction[0].u_rescale/reference_i[5]$_DFF_PN0_/Q -> u_polarization2/u_canceller/u_references/store_entry[5].value[5]$_DFF_PN0_/D
   partition tracker            0.068        0  u_polarization1/u_buffer_read/tracker_flush$_DFF_PN0_/Q -> u_config_encoder/m_axis_tdata[5]$_DFFE_PN0P_/D
   partition config             3.717        0  u_register_bank/config_write$_DFF_PN0_/Q -> u_polarization3/config_write_held$_DFF_PN0_/D
   partition readback           1.568        0  u_polarization0/u_mode_switch/readback_valid$_DFF_PN0_/Q -> u_config_decoder/index_q[2]$_DFFE_PN0P_/D
   partition rx                 4.810        0  u_polarization3/u_buffer_write/rx_ready$_DFF_PN0_/Q -> g_stream[3].u_rx_edge/s_axis_tready$_DFF_PN0_/D
   partition fec                3.444        0  u_polarization1/u_canceller/fec_tdata[29]$_DFFE_PN0P_/Q -> g_stream[1].u_output_edge/m_axis_tdata[29]$_DFF_PN0_/D
   partition error              2.794        0  u_polarization3/u_canceller/u_slicer/error_i[0]$_DFFE_PN0P_/Q -> g_stream[3].u_output_edge/error_return_data[8]$_DFF_PN0_/D
   partition scan               1.715        0  u_polarization1/u_canceller/partner_out_mode[0]$_DFFE_PN0P_/Q -> scan_out[2]
   partition reset              1.613        0  core_rst_n -> u_polarization3/u_buffer_write/u_reset/stage2$_DFF_PN0_/RESET_B

Hold, ``func``, fast
~~~~~~~~~~~~~~~~~~~~

All 36 failing endpoints are write port pins of the partitions' input buffer SRAMs (28
``A_DIN`` and 8 ``A_ADDR`` over the four instances), and the worst is the partition's own hold
figure of its last run (-0.115 ns). Every top interface and boundary group meets hold.

::

   kind      group           worst_ns  failing  worst path
   clock     core_clk           0.015        0  u_register_bank/control[7]$_DFFE_PN0P_/Q -> u_register_bank/status[3]$_DFF_PN0_/SCD
   clock     rx_clk            -0.115       36  u_polarization0/u_buffer_write/write_pointer[0]$_DFF_PN0_/Q -> u_polarization0/u_input_memory/u_macro/A_ADDR[0]
   input     rx_inputs          0.100        0  s_axis_rx1_tdata[2] -> g_stream[1].u_rx_edge/buffer_data[2]$_DFF_PN0_/D
   input     config_inputs      0.194        0  m_axis_cfg_tready -> u_config_encoder/m_axis_tvalid$_DFFE_PN0P_/D
   input     reset_inputs        none        0  -
   input     scan_inputs        0.148        0  scan_in[8] -> g_stream[0].u_output_edge/m_axis_tdata[24]$_DFF_PN0_/SCD
   output    rx_ready           0.154        0  g_stream[3].u_rx_edge/s_axis_tready$_DFF_PN0_/Q -> s_axis_rx3_tready
   output    fec_outputs        0.171        0  g_stream[1].u_output_edge/m_axis_tdata[11]$_DFF_PN0_/Q -> m_axis_fec1_tdata[11]
   output    error_outputs      0.181        0  g_stream[2].u_output_edge/error_return_data[15]$_DFF_PN0_/Q -> error_return2_data[15]
   output    config_outputs     0.330        0  u_config_encoder/m_axis_tdata[4]$_DFFE_PN0P_/Q -> m_axis_cfg_tdata[4]
   output    scan_outputs       0.184        0  g_stream[1].u_output_edge/m_axis_tdata[17]$_DFF_PN0_/Q -> scan_out[8]
   partition partner_out        0.141        0  u_polarization3/u_canceller/partner_out_valid$_DFF_PN0_/Q -> g_carrier[1].u_exchange/g_direction[0].u_rescale/reference_valid$_DFF_PN0_/D
   partition partner_in         0.596        0  g_carrier[0].u_exchange/g_direction[0].u_rescale/reference_valid$_DFF_PN0_/Q -> u_polarization0/u_canceller/partner_held[11]$_DFF_PN0_/D
   partition tracker            0.340        0  u_polarization2/u_buffer_read/head_word[25]$_DFF_PN0_/Q -> g_stream[2].u_tracker/head_mode_q[1]$_DFF_PN0_/D
   partition config             0.662        0  u_register_bank/config_data[32]$_DFFE_PN0P_/Q -> u_polarization2/config_data_held[0]$_DFF_PN0_/D
   partition readback           0.412        0  u_polarization1/u_mode_switch/readback_data[12]$_DFFE_PN0P_/Q -> u_config_decoder/g_buffer[0].word_q[12]$_DFF_PN0_/D
   partition rx                 0.248        0  g_stream[1].u_rx_edge/buffer_data[0]$_DFF_PN0_/Q -> u_polarization1/u_buffer_write/memory_data[0]$_DFF_PN0_/D
   partition fec                0.195        0  u_polarization2/u_canceller/fec_tdata[10]$_DFFE_PN0P_/Q -> g_stream[2].u_output_edge/m_axis_tdata[10]$_DFF_PN0_/D
   partition error              0.252        0  u_polarization1/u_canceller/error_valid$_DFF_PN0_/Q -> g_stream[1].u_output_edge/error_return_valid$_DFF_PN0_/D
   partition scan               0.359        0  scan_in[3] -> u_polarization1/u_buffer_write/u_reset/stage1$_DFF_PN0_/SCD
   partition reset               none        0  -

Setup, ``shift``, slow
~~~~~~~~~~~~~~~~~~~~~~

All 8,767 failing endpoints are reached from the raw resets under the 7.142 ns bound of the
top's SDC: 8,679 register ``RESET_B`` pins and the enables of 88 clock gates in the partitions'
tap banks and reference store. In shift mode each reset synchronizer passes its port through the test bypass
(``reset_sync``), so the raw reset runs on into the partition's reset tree. In the worst path
that tree ends in single buffers at up to 1.74 ns slew, which the ``func`` report shows as well
behind the synchronizer (recovery slack 0.877 ns on ``rx_clk``):

::

        8    0.222    0.713    0.538    5.942 ^ u_polarization3/u_buffer_write/u_reset/_7_/Y (sg13g2_nand2_2)
        8    0.296    0.939    0.858    7.384 ^ u_polarization3/u_buffer_write/place13384/X (sg13g2_buf_2)
        7    0.275    1.731    1.634    9.018 ^ u_polarization3/u_buffer_write/place13383/X (sg13g2_buf_1)
        8    0.275    1.739    1.615   10.633 ^ u_polarization3/u_buffer_write/place13382/X (sg13g2_buf_1)
                      1.773    0.206   10.839 ^ u_polarization3/u_buffer_write/memory_data[17]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)
                               7.142    7.142   max_delay
                              -0.888    6.254   library recovery time
                                       -4.584   slack (VIOLATED)

The groups with failing endpoints are the following. Every other group meets setup by 24.5 ns
or more.

::

   kind      group           worst_ns  failing  worst path
   clock     core_clk          -3.845     8565  core_rst_n -> u_polarization3/u_buffer_read/memory_address[4]$_DFFE_PN0N_/RESET_B
   clock     rx_clk            -4.584      202  core_rst_n -> u_polarization3/u_buffer_write/memory_data[17]$_DFF_PN0_/RESET_B
   input     reset_inputs      -4.584     8767  core_rst_n -> u_polarization3/u_buffer_write/memory_data[17]$_DFF_PN0_/RESET_B
   partition reset             -4.584     8767  core_rst_n -> u_polarization3/u_buffer_write/memory_data[17]$_DFF_PN0_/RESET_B

Hold, ``shift``, fast
~~~~~~~~~~~~~~~~~~~~~

The summary and every row of the table are those of ``func`` to the picosecond.

Shift mode under the later reset constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The shift constraints changed after this run: each reset port is now timed as an input
released half a shift period before the next edge (commit 27d0c01), in place of the 7.142 ns
bound. We ran the two ``shift`` sessions again on the same databases with
``timing_reports.py`` alone, since ``make`` on that commit rebuilds both levels from the
floorplan on.

.. list-table::
   :header-rows: 1

   * - ``shift``
     - Worst (ns)
     - TNS (ns)
     - Failing endpoints
   * - setup, slow
     - +5.904
     - 0
     - 0
   * - hold, fast
     - -0.263
     - -2.106
     - 38

Setup now passes, and the reset groups meet it by 9.819 ns. Hold gains two misses, because the
reset ports are no longer false paths for hold. In the worst, ``rx_rst_n`` drives the ``D``
input of ``u_rx_reset_sync/stage1`` on a partition's read side, a synchronizer clocked by
``core_clk``, and is timed there as an ``rx_clk`` input:

::

   Startpoint: rx_rst_n (input port clocked by rx_clk)
   Endpoint: u_polarization1/u_buffer_read/u_rx_reset_sync/stage1$_DFF_PN0_
             (rising edge-triggered flip-flop clocked by core_clk)
                               0.000    0.781 v input external delay
                      0.080    0.012    1.148 v u_polarization1/u_buffer_read/u_rx_reset_sync/stage1$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                        1.519 ^ u_polarization1/u_buffer_read/u_rx_reset_sync/stage1$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                       -0.263   slack (VIOLATED)

The other 36 are the input SRAM write port misses above.

What was not checked
~~~~~~~~~~~~~~~~~~~~

The reports judge nothing, and the misses above stand as they are in ``signoff/pending`` and the
flat timing. The target was also run with the fast Liberty missing
(``make timing-reports LIBERTY_fast=build/bad/missing.lib``). Both hold sessions gave no figure,
both setup reports were written, and make stopped with ``Error 1``. Hold at the slow corner and
setup at the fast one are not reported here.
