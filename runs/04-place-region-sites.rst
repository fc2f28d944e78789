Detailed placement stopped on the pass-through rows
===================================================

After the design repair was given ``scan_en`` (so that its 14,000 loads get a buffer tree), the flow was
run again from synthesis and stopped in detailed placement on the region check of the stage-one rows::

  [WARNING DPL-0008] Region placement check failed (4).
   u_passthru.south_stage\[107\]$_DFF_P_
   u_passthru.south_stage\[123\]$_DFF_P_
   u_passthru.south_stage\[140\]$_DFF_P_
   u_passthru.south_stage\[216\]$_DFF_P_
  [ERROR DPL-0033] detailed placement checks failed.

The legalizer itself had reported no cell in a wrong region. The regions' east and west edges were taken
straight from the band edges, which are not on the 54 nm site grid, so a register on the first or last
site of a row could stand across the region's edge. The region edges are now rounded inward to whole
sites from the core's origin; their rows were already whole.

==========================  ==================  ==================
stage-one rows              before              after
==========================  ==================  ==================
region edges on sites       no                  yes
registers outside           4 of 288            0 of 288
flow result                 stopped at 3_5      placed
==========================  ==================  ==================
