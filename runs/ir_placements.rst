Supply drop at each lane placement
==================================

The lane is hardened once and placed eight times, and each placement meets the top's grid at its own feed points. ``make lane-ir`` runs the sign-off command's power and drop checks on the routed lane once for each placement, with that placement's feed points from ``signoff/lane_feeds``. ``make ir-reports`` then writes one report per placement and one for the top, from the top's whole sign-off run, in which each lane draws the current of its own run. The drop at 1.25 times the power is scaled as each level's limits file scales it.

Every figure here is an estimate, because the SRAMs' power rests on their typical-only Liberty and the specification's ``macro_mw``.

The table comes from the release build of commit ``db1b12f`` (``build/ir_reports/summary.txt``). The clean run of ``make signoff`` at ``9ed57e7`` built the same layout and gave the same figures in its ``ir_reports`` step.

.. list-table::
   :header-rows: 1

   * - Run
     - Power (mW)
     - Feed points VDD/VSS
     - VDD
     - VSS
     - VDD at 1.25 times
     - VSS at 1.25 times
     - Worst point (um)
   * - ``u_lane_0`` to ``u_lane_3``
     - 55.93
     - 1196/1196
     - 0.273%
     - 0.296%
     - 0.341%
     - 0.370%
     - VSS at ``_084130_`` (15.795, 41.04)
   * - ``u_lane_4`` to ``u_lane_7``
     - 55.93
     - 1196/1196
     - 0.274%
     - 0.298%
     - 0.343%
     - 0.373%
     - VSS at ``_084130_`` (15.795, 41.04)
   * - ``rdo_cluster``
     - 456.17
     - 585/585
     - 1.645%
     - 1.724%
     - 2.056%
     - 2.155%
     - VSS in ``u_lane_1`` (233.714, 385.56)

The lane's limits are 0.5% at the workload's power and 0.625% at 1.25 times it, and the top's 1.9% and 2.375%. Every run passes. The four placements of each row give the same figures to the third digit. The lower row (``u_lane_4`` to ``u_lane_7``, placed MX) reads 0.001 point more on VDD and 0.002 points more on VSS. Its worst VDD point moves to ``clkbuf_leaf_540_clk`` (128.52, 59.67), beside the upper row's ``clkbuf_sram_u_inv_tile_1`` (128.574, 59.67). The top's sign-off figure at 1.25 times the power reads 2.1556%, which the report rounds to 2.155%.

From ``u_lane_0.txt``::

    Power          55.93 mW on the run test=workload, mode func, corner SS
    VDD   1196         0.273   1.72     0.341    2.15      0.20     clkbuf_sram_u_inv_tile_1 (128.574, 59.67)
    VSS   1196         0.296   1.87     0.370    2.34      0.22     _084130_ (15.795, 41.04)

From ``u_lane_4.txt`` (``u_lane_5.txt`` to ``u_lane_7.txt`` read the same)::

    VDD   1196         0.274   1.73     0.343    2.16      0.20     clkbuf_leaf_540_clk (128.52, 59.67)
    VSS   1196         0.298   1.88     0.373    2.35      0.22     _084130_ (15.795, 41.04)

From ``rdo_cluster.txt``::

    Power          456.17 mW on the run test=workload, mode func, corner SS
    VDD   585          1.645   10.40    2.056    13.00     1.71     u_lane_6 (390.562, 122.04)
    VSS   585          1.724   10.90    2.155    13.62     2.58     u_lane_1 (233.714, 385.56)
    - each rdo_lane counts with the 55.93 mW of its own run

The lane's worst VSS point lies beside the forward tile RAMs on its west edge, since the result RAM was moved (``third_pass.rst``, section Lane drop margin). The top's worst points lie inside lanes, where the lanes' M7 pins take the current from the top's M8 straps. ``make ir-reports`` also runs its script once on a copy of ``u_lane_0``'s report whose VSS drop reads ``n/a``, and the script fails on it, as it must.

Not checked: the drop under dynamic current, and the drop with the SRAMs' own power models, which the kit does not have.

Stacked drop at each placement
------------------------------

The two limits files share the specification's 3% per rail at 1.25 times the power between the levels, but chip integration needs the drop that a lane's cells see at each placement, which is the top's drop at the lane added to the lane's own. ``make ir-reports`` now writes this sum for each placement and rail to ``build/ir_reports/stacked.txt`` and at the end of ``summary.txt``. The top's part comes from its ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``, taken from 0.63 V and 0 V. The lane's part is the worst drop of that placement's run, with its feed points ideal. Each part is scaled by 1.25 as its own limits file scales it, and a sum above 3% at 1.25 times the power is a ``FAIL`` line and a failed target.

Each lane is a single row in each voltage file, under its instance name (``u_lane_0`` at (78.658, 385.56) on VDD, for example). It is the node where the solver draws the lane's whole current, at the mean position of the lane's pin shapes of that rail, and every one of those pin shapes is tied to it. The top's figure for a lane is therefore the drop at the lane's feed points as the top's grid delivers it, which is where the lane's own run places its ideal sources. The script still takes the worst row if a lane ever has several. The rows named ``u_lane_3_65`` and so on are tie cells of the top and are left out, so only a whole instance name counts as a lane.

The figures come from the build of commit ``ab0dd96``, on which ``make signoff`` was started. The lane's eight runs come from its ``lane_ir`` step. The whole run of the top was stopped, and the top's figures come from ``signoff run signoff/rdo_cluster.toml --only parasitics,slack,power,ir`` run by hand on the same build (``SIGNOFF PARTIAL``, with power and ir passing at 456.17 mW). Its two voltage files are identical, byte for byte, to those of the release build of ``db1b12f``.

.. list-table::
   :header-rows: 1

   * - Placement
     - Rail
     - Top at the lane
     - Lane's own
     - Sum
     - Sum at 1.25 times
     - Margin to 3% (points)
   * - ``u_lane_0``
     - VDD
     - 0.950% (5.99 mV)
     - 0.273%
     - 1.224%
     - 1.530%
     - 1.470
   * - ``u_lane_0``
     - VSS
     - 1.509% (9.50 mV)
     - 0.296%
     - 1.805%
     - 2.256%
     - 0.744
   * - ``u_lane_1``
     - VDD
     - 0.824% (5.19 mV)
     - 0.273%
     - 1.098%
     - 1.372%
     - 1.628
   * - ``u_lane_1``
     - VSS
     - 1.724% (10.86 mV)
     - 0.296%
     - 2.021%
     - 2.526%
     - 0.474
   * - ``u_lane_2``
     - VDD
     - 0.787% (4.96 mV)
     - 0.273%
     - 1.060%
     - 1.325%
     - 1.675
   * - ``u_lane_2``
     - VSS
     - 1.709% (10.77 mV)
     - 0.296%
     - 2.005%
     - 2.506%
     - 0.494
   * - ``u_lane_3``
     - VDD
     - 0.958% (6.03 mV)
     - 0.273%
     - 1.231%
     - 1.538%
     - 1.462
   * - ``u_lane_3``
     - VSS
     - 1.570% (9.89 mV)
     - 0.296%
     - 1.866%
     - 2.333%
     - 0.667
   * - ``u_lane_4``
     - VDD
     - 1.515% (9.55 mV)
     - 0.274%
     - 1.789%
     - 2.237%
     - 0.763
   * - ``u_lane_4``
     - VSS
     - 1.689% (10.64 mV)
     - 0.298%
     - 1.988%
     - 2.485%
     - 0.515
   * - ``u_lane_5``
     - VDD
     - 1.618% (10.20 mV)
     - 0.274%
     - 1.893%
     - 2.366%
     - 0.634
   * - ``u_lane_5``
     - VSS
     - 1.604% (10.10 mV)
     - 0.298%
     - 1.902%
     - 2.378%
     - 0.622
   * - ``u_lane_6``
     - VDD
     - 1.645% (10.36 mV)
     - 0.274%
     - 1.919%
     - 2.399%
     - 0.601
   * - ``u_lane_6``
     - VSS
     - 1.628% (10.26 mV)
     - 0.298%
     - 1.927%
     - 2.409%
     - 0.591
   * - ``u_lane_7``
     - VDD
     - 1.462% (9.21 mV)
     - 0.274%
     - 1.736%
     - 2.170%
     - 0.830
   * - ``u_lane_7``
     - VSS
     - 1.696% (10.69 mV)
     - 0.298%
     - 1.994%
     - 2.493%
     - 0.507

Every placement passes. The worst VDD sum is 2.399% at ``u_lane_6`` and the worst VSS sum is 2.526% at ``u_lane_1``, 0.474 points under 3%. On VDD the top's drop at the lower row (``u_lane_4`` to ``u_lane_7``, 1.46% to 1.65%) is nearly twice that at the upper row (0.79% to 0.96%), whereas on VSS it lies between 1.51% and 1.72% at every placement. The top's worst point on each rail is itself a lane's node (``u_lane_6`` on VDD, ``u_lane_1`` on VSS), so the worst sums fall at the placements where the top's own figures lie.

From ``stacked.txt``::

    Placement  Rail  Top points  Top mV  Top %  Lane %  Sum %  Sum % x1.25  Margin %
    u_lane_1   VSS   1           10.86   1.724  0.296   2.021  2.526        0.474
    u_lane_6   VDD   1           10.36   1.645  0.274   1.919  2.399        0.601
    u_lane_6   VSS   1           10.26   1.628  0.298   1.927  2.409        0.591

    Worst VDD  2.399% at u_lane_6 at the peak (1.645% top at (390.562, 122.04) and 0.274% lane), 0.601 points under 3%
    Worst VSS  2.526% at u_lane_1 at the peak (1.724% top at (233.714, 385.56) and 0.296% lane), 0.474 points under 3%

The script fails on a missing voltage file, a header it does not know, a row that does not read as numbers, a lane with no rows, and a ``u_lane_N`` in the top with no lane run. ``make ir-reports`` runs it on three copies of the top's run whose ``VSS.voltage.csv`` has no rows for ``u_lane_3``, reads ``0.0O9890`` for it, or holds it at 20 mV, and it fails each of them as it must::

    FAIL build/ir_reports/faults/no_rows/ir/VSS.voltage.csv: no rows for u_lane_3
    FAIL build/ir_reports/faults/garbled/ir/VSS.voltage.csv:116155 (u_lane_3): cannot read '0.0O9890' as a number
    FAIL u_lane_3 VSS: the stacked drop at the peak is 4.338%, above 3%

Not checked: because the top ties a lane's pins to one node, it cannot show how its drop varies over the lane's pins, and the sum adds the lane's worst cell to that one node's drop. The sum also leaves out the package and the bumps, as the drop budget in ``doc/integration.rst`` does.

Release 1.1
-----------

The clean run of ``make signoff`` at ``3d4ff43`` (``runs/release_1_1.rst``) built the folded lane of 139.968 x 222.480 um and the cluster of 597.888 x 490.320 um, with 1,100 feed points a net at each placement and 540 source points a net at the top. Its ``ir_reports`` step passed. From ``build/ir_reports/summary.txt`` and ``stacked.txt``::

    Run          Power mW  Feeds VDD/VSS  VDD %  VSS %  VDD % x1.25  VSS % x1.25
    u_lane_0     54.16     1100/1100      0.322  0.320  0.402        0.400
    u_lane_4     54.16     1100/1100      0.317  0.322  0.396        0.402
    rdo_cluster  441.91    540/540        1.569  1.846  1.962        2.307

    Placement  Rail  Top points  Top mV  Top %  Lane %  Sum %  Sum % x1.25  Margin %
    u_lane_0   VDD   1           9.89    1.569  0.322   1.891  2.363        0.637
    u_lane_4   VSS   1           11.63   1.846  0.322   2.168  2.710        0.290
    u_lane_6   VSS   1           11.49   1.823  0.322   2.145  2.682        0.318

    Worst VDD  2.363% at u_lane_0 at the peak (1.569% top at (75.958, 372.6) and 0.322% lane), 0.637 points under 3%
    Worst VSS  2.710% at u_lane_4 at the peak (1.846% top at (75.062, 117.72) and 0.322% lane), 0.290 points under 3%

The four placements of each row read alike again. The lane's worst point is now beside ``u_fwd_tile_1``'s clock buffer in the upper row and ``u_fwd_tile_0``'s in the lower row, on the west edge. Against release 1.0 the lane's own drop rose by about 0.03 points, since the same macros and a little less logic sit on a smaller die with fewer feed points. The top's rose by 0.15 points at 1.25 times the power, to 0.068 points under its limit of 2.375%, and the worst stacked drop by 0.18 points, to 0.290 points under 3%. The top's worst point moved to the lower row, over ``u_lane_4``.
