Partition: floorplan check on a bad input
=========================================

``tests/flow/check_floorplan.py`` holds the placed partition and the flow's settings to the
floorplan and scan targets. To see it fail, a scratch script took the second run's placed
database, turned the tap SRAM to MX, moved the ``core_clk`` pin 576 um west of the middle and
disconnected the scan input of one chain-0 flop. The full output is in
``polarization_floorplan_check_bad_input.txt``.

The check exited with status 1 and six failures, one or more for each fault:

::

   FAIL orientation u_tap_memory/u_macro: MX, R0 faces the pins on its lower edge south
   FAIL pin channel height: 120.96 um between the SRAMs, sized at 55 um
   FAIL SRAM keep-outs: 2416 cells inside
   FAIL core_clk pin: at [100.1] um, middle 676.08 um
   FAIL scan chain 0: 2687 flops on ['core_clk'], reaches scan_out[0]: False
   FAIL flops on a chain: 2881 flops, off every chain: [...]
   24 passed, 6 failed

On the unchanged database all 30 checks pass. A database that OpenROAD cannot read also fails
the check, with the reader's error.
