Runs
====

One line a run. Slack is setup at the slow corner (1.08 V, 125 C) with 5%
OCV derates and 0.25 ns uncertainty, on placement parasitics with ideal
clocks. Area is standard-cell area without fill. Hold, routing overflow and
DRC stay empty until the clock tree and routing run.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - S1
     - dc4ec42
     - synthesis, LANES 16 and 8
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r01_first_synthesis.rst``
   * - P1
     - ba444e2
     - detailed placement
     - -15.533 (clk group -1.979)
     - -322.0
     - not run
     - not routed
     - not run
     - 850,870
     - ``r02_placement_timing.rst``
   * - P2
     - 35dad2c
     - detailed placement
     - -3.283
     - -937.1
     - not run
     - not routed
     - not run
     - 882,203
     - ``r02_placement_timing.rst``
   * - P3C
     - 83c80e8
     - detailed placement
     - -0.727
     - -19.9
     - not run
     - not routed
     - not run
     - 909,762
     - ``r02_placement_timing.rst``
   * - P3A
     - 83c80e8, timing-driven placement
     - detailed placement
     - +0.041
     - 0.0
     - not run
     - not routed
     - not run
     - 905,377
     - ``r02_placement_timing.rst``
   * - P3B
     - 83c80e8, timing-driven, density 0.70, buffering in repair
     - detailed placement
     - +0.088
     - 0.0
     - not run
     - not routed
     - not run
     - 904,703
     - ``r02_placement_timing.rst``
   * - P4
     - fb830ca
     - detailed placement
     - -15.464 (clk group +0.098)
     - -15.5
     - not run
     - not routed
     - not run
     - 905,729
     - ``r02_placement_timing.rst``
   * - B1
     - ba444e2
     - testbench, 7 of 16 items
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r03_bench.rst``
   * - B2
     - c07c5ee
     - testbench, 16 of 16 items
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r03_bench.rst``
