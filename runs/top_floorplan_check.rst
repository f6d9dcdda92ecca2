Top floorplan check
===================

``tests/flow/check_top_floorplan.py`` holds the placed top and the flow's settings to the
floorplan and scan targets. On the placed database of the partition's abstract it passed every
item:

::

   PASS die aspect: 1.281
   PASS north channel: 29.76 um
   PASS clock strip: 40.32 um
   PASS stem from the centre to the south edge: x 1396.32 to 1524.96, width 128.64 um
   PASS fence utilization: centre 0.622, east_edge 0.620, exchange0 0.600, exchange1 0.618, stem 0.559, west_edge 0.612
   PASS chain 8 stitched to scan_out[8]: 1378 flops, ends at scan_out[8]
   PASS chain 9 stitched to scan_out[9]: 180 flops, ends at scan_out[9]
   58 passed, 0 failed

To see it fail, a copy of that database was given two faults: the southwest partition turned
upright (R0) in its own place, and ``s_axis_cfg_tvalid`` moved to the north edge. The check
failed on exactly these, with exit status 1:

::

   FAIL u_polarization1 orientation: R0, wanted MX
   FAIL u_polarization1 pins face the spine: config_address[0], config_address[1], ...
   FAIL ports on their edges: s_axis_cfg_tvalid on north at (500.1, 2248.7)
   55 passed, 3 failed

With no placed database it fails too (``FAIL placed database: ... is missing``, status 1).

On a temporary outline of the partition, before its abstract existed, the check also caught a
configuration decoder cell outside the stem. It was a repair buffer named after the decoder's
hierarchy but placed in the spine, so the check now looks at the units' logic and leaves their
buffers aside.
