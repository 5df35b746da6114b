IR drop: the two solvers
========================

On the routed and filled database of R3, the sign-off ``ir`` check read
7.8 mV (0.65%) of static drop in run F4. ``make check-ir`` read about twice
that figure scaled by 1.25:

.. code-block:: text

   PASS ir_drop: VDD 23.5 mV (1.96%) at FILLER_291_3627 (2101.4400 1462.8600),
     VSS 15.6 mV (1.30%) at clkbuf_7_23_0_clk_core_regs (1258.3200 1451.9090),
     under 24 mV, at 1.25 times the workload (81.6 mW)

The sign-off report now in the build folder holds the VSS item of the same
database, and its VDD item stopped on a source point that the straps no
longer reach:

.. code-block:: text

   drop/VDD  error  power.sources: ['TopMetal1', 670.0, 320.0] lies on no wire of VDD
   drop/VSS  pass   0.45567 % (at most 1.6), 5.47 mV at clkbuf_1_1_2_clk_core (1258.32, 1829.13)

Cause
-----

The script takes every resistance from the database, and the database does
not hold the technology LEF's. ``load_stage`` in ``flow/setup.tcl``
sources the platform's ``setRC.tcl`` after reading each stage, and
``set_layer_rc`` stores its per-length figures, which were fitted to signal
wiring, in the technology layers as sheet resistance at minimum width. The
floorplan database still has the LEF's values, and the databases of the
power grid, placement and final stages have these:

.. list-table::
   :header-rows: 1

   * - layer
     - technology LEF
     - database (R3)
     - kit's typical extraction
   * - Metal1
     - 0.135 ohm/sq
     - 1.367
     - 0.110
   * - Metal2
     - 0.103
     - 0.507
     - 0.088
   * - Metal3
     - 0.103
     - 0.309
     - 0.088
   * - Metal4, Metal5
     - 0.103
     - 0.126, 0.137
     - 0.088
   * - TopMetal1, TopMetal2
     - 0.021, 0.0145
     - 0.021, 0.0145
     - 0.018, 0.011
   * - Via1 to Via4
     - 20 ohm a cut
     - 2.0
     - 9
   * - TopVia1, TopVia2
     - 4.0, 2.2
     - 0.4, 0.22
     - 2.2, 1.1

So the script's own comment is wrong on two counts. It does not take the
LEF's 20 ohm a cut (the database holds 2 ohm), and its rails on Metal1 to
Metal3 are three to ten times the LEF's resistance.

Runs
----

Copies of ``check_ir.tcl`` outside the repository were run on the F4
database with one setting changed at a time, one rail a run on one thread.
Every figure is the worst drop at 1.25 times each instance's power in the
F4 power table (81.6 mW of core power). The feeds are either the bus
segments of the ten supply pads (as the script has them), a 4 um square at
each of sign-off's source points, or the whole strap shape under each of
those points.

.. list-table::
   :header-rows: 1

   * - run
     - metal resistance
     - cut resistance
     - pad ring
     - feeds
     - VDD mV
     - VSS mV
   * - I1
     - database
     - database
     - yes
     - pad bus segments
     - 23.5
     - 15.6
   * - I2
     - database
     - LEF
     - yes
     - pad bus segments
     - 25.7
     - 18.2
   * - I3
     - database
     - kit typical
     - yes
     - pad bus segments
     - 24.6
     - 16.8
   * - I4
     - database
     - database
     - yes
     - 4 um squares
     - 27.2
     - 16.6
   * - I5
     - database
     - database
     - no
     - 4 um squares
     - 27.2
     - 16.6
   * - I6
     - database
     - kit typical
     - no
     - 4 um squares
     - 28.5
     - 17.8
   * - I7
     - kit typical
     - database
     - yes
     - pad bus segments
     - 4.7
     - 3.5
   * - I8
     - LEF
     - LEF
     - yes
     - pad bus segments
     - 9.7
     - 6.8
   * - I9
     - kit typical
     - kit typical
     - yes
     - pad bus segments
     - 6.6
     - 4.7
   * - I10
     - kit typical
     - kit typical
     - no
     - 4 um squares
     - 9.0
     - 5.4
   * - I11
     - LEF
     - LEF
     - no
     - 4 um squares
     - 12.7
     - 7.7
   * - I12
     - LEF
     - LEF
     - no
     - strap shapes
     - 9.7
     - 6.8
   * - F4, times 1.25
     - sign-off
     - sign-off
     - no
     - sign-off's points
     - 9.75
     - 6.84

The F4 row scales 7.8 mV (taken as VDD, since VSS reads 5.47 mV) and
5.47 mV by 1.25. I8 and I12 match it. Pin by pin against sign-off's VSS
voltage file (155,694 pins), I12 is 0.98 to 0.99 of sign-off's drop times
1.25 from the 5th to the 95th percentile, with the same worst pin
(``FILLER_388_1877`` at 1262.6, 1830.0). I1 is 0.74 to 1.00 of it and
reaches 12.5 mV against 5.3 mV at ``clkbuf_7_23_0_clk_core_regs``.

What the runs show:

* The metal resistance makes most of the difference. With the LEF's values
  (I8) the script reads sign-off's figures, and the database's cut values
  alone (I1 to I2) move the worst drop by only 2.2 mV on VDD and 2.6 mV on
  VSS.
* Sign-off takes the LEF's 20 ohm a cut, since I8 and I12 reproduce it,
  so the cut resistance is not a difference between the two solvers.
* The pad-ring rail adds nothing measurable. I4 and I5 agree to 0.1 mV,
  and so do I8 and I12 (9.68 against 9.70 mV on VDD, 6.79 against
  6.81 mV on VSS).
* A point feed smaller than the strap (I11) raises the drop by 3 mV on
  VDD. Sign-off's figures behave as if the whole strap shape under each
  point were the source (I12).
* The kit's typical extraction values give 6.6 and 4.7 mV (I9), a third
  below the LEF's, whose values are the kit's high-resistance corner.

Decision
--------

``check_ir.tcl`` adds nothing over the sign-off check. Once its
resistances are the kit's, it gives sign-off's drop times 1.25, and neither
the pad ring nor the cut resistance separates the two. As committed, it
reports a drop 2.3 to 2.4 times too high from resistances that no extraction of
the kit gives. The script stayed unchanged in this pass; the proposal was to
remove it with ``bad_ir.tcl``, ``uniform_power.tcl`` and the ``check-ir``
and ``check-ir-bad`` targets, leaving the target of the requirements to
the sign-off ``ir`` check at 1.6% of the workload power. The figure of the
target is then 9.75 mV on VDD and 6.84 mV on VSS at 1.25 times, under
24 mV.

The RC settings in the database are a separate matter. Estimated
parasitics use them as intended, but any tool that reads resistances from
the database after the floorplan will see them.

Not checked
-----------

* The VDD voltage file of F4 is no longer in the sign-off folder, so VDD is
  compared by its worst figure only, and the 7.8 mV is taken from the F4
  record as the VDD figure.
* Sign-off's feed model is inferred from the match of I12, not read from
  the tool.
* The VDD error in the sign-off report comes from the source points
  before they moved to the TopMetal2 straps. Sign-off was not run again
  here with the present points.
* Current density, corner temperature and the IOVDD and IOVSS rails were
  not analysed. Only the F4 database (R3) was run.
