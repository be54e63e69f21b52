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
