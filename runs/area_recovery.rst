Lane area recovery
==================

The lane ``rdo_lane`` evaluates one transform candidate at a time through the forward row and column engines, the forward LFNST, the dependent quantizer (precompute, four-state trellis, traceback), the inverse path (dequantizer, inverse LFNST, two inverse engines) and the cost unit, at one 8x8 candidate per 256 cycles with ``MAC_COLUMNS = 2``. Release 1.0 synthesizes it to 75,437 cells and 11,012 um2 of standard cells, against a plan of 27,000 cells. Release 1.1 is to bring the standard-cell area to at most 9,910 um2 (10% less, 1,102 um2) by folding units that run below the lane's rate. This record measures, before any change of the RTL, what each unit costs and how many of its cycles it uses, so that the folds can be chosen.

All figures come from commit ``ab0dd96``, whose RTL is that of the release. Nothing under ``rtl/``, ``tb/``, ``constraints/``, ``flow/`` or ``scripts/`` was changed. The new files are ``tests/unit/unit_busy_monitor.sv``, ``tests/unit/unit_busy.sh``, ``tests/unit/unit_area.py`` and ``tests/unit/unit_cones.py``.

Unit table
----------

Commands
~~~~~~~~

::

    make BUILD=build/area/keep NUM_CORES=4 synth-lane LANE_KEEP_MODULES="rdo_fwd_transform \
        rdo_mac_engine rdo_fwd_secondary rdo_quant rdo_quant_precompute rdo_quant_trellis rdo_quant_traceback \
        rdo_inv_path rdo_cost rdo_lane_ctrl rdo_tile_ram rdo_result_ram rdo_kernel_ram"
    make BUILD=build/area/flat NUM_CORES=4 floorplan-lane
    python3 tests/unit/unit_area.py build/area/keep/lane/synth/synth_cells.txt
    python3 tests/unit/unit_cones.py NETLIST rdo_inv_path synth_cells.txt PART=REGEX ...   (see Inverse path split)
    UNIT_BUSY_OUT=build/area/busy tests/unit/unit_busy.sh workload mixed

Both syntheses ran ``tools/synth.tcl`` through the Makefile (SS libraries, LVT and SLVT, registers kept, 1.25 ns). The per-unit figures are from ``synth_cells.txt``, the synthesis cell report, which gives each kept module's own cells; ``tests/unit/unit_area.py`` sums them by module, with macros, flip-flops, clock gates and buffers counted apart. Synthesis uniquifies the four ``rdo_mac_engine`` instances: ``rdo_mac_engine`` is ``u_fwd.u_col_engine``, ``$1`` is ``u_fwd.u_row_engine``, ``$2`` and ``$3`` are ``u_inv.g_engine[0]`` and ``[1]``.

Totals
~~~~~~

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Standard cells
     - Of which buffers and ties
     - Cells, buffers and ties aside
     - Registers
     - Standard-cell area (um2)
     - Worst slack by estimate
   * - flat (release flow)
     - 75,523
     - 86
     - **75,437** (the release figure)
     - 16,965
     - 11,012.2
     - -199 ps
   * - units kept apart
     - 77,840
     - 63
     - 77,777
     - 16,965
     - 11,068.9
     - -187 ps

``synth_results.txt`` gives 75,530 and 77,847 cells, which count the seven SRAM macros. Keeping the units apart costs 2,340 cells and 57 um2 (0.5%), since nothing is merged across their borders; the register count is the same. The floorplan of the flat netlist reports the figure that the area target is measured by, in ``orfs/logs/asap7/rdo_lane/base/2_1_floorplan.log`` (line 63, written by ``flow/lane/core_size.tcl``)::

    Lane core: cells 11012.2 um2, macros 4447.5 um2, core 142.128 x 226.800 um (32234.6 um2)

It equals the synthesis netlist's standard-cell area (15,369.35 um2 less 4,357.13 um2 of SRAM Liberty area).

Area by unit
~~~~~~~~~~~~

From the synthesis with the units kept apart. Cells are standard cells (macros aside), registers are flip-flops, area is standard-cell area and the share is of its 11,068.9 um2.

.. list-table::
   :header-rows: 1
   :widths: 30 26 10 10 10 8

   * - Unit
     - Module (instance)
     - Cells
     - Registers
     - Area (um2)
     - Share
   * - Forward row engine
     - ``rdo_mac_engine$1`` (``u_fwd.u_row_engine``)
     - 3,018
     - 498
     - 406.2
     - 3.7%
   * - Forward column engine
     - ``rdo_mac_engine`` (``u_fwd.u_col_engine``)
     - 3,021
     - 498
     - 406.2
     - 3.7%
   * - Forward transpose and copy
     - ``rdo_fwd_transform``, own logic
     - 2,512
     - 726
     - 363.0
     - 3.3%
   * - Forward secondary (LFNST)
     - ``rdo_fwd_secondary``
     - 4,694
     - 919
     - 661.0
     - 6.0%
   * - Quantizer precompute
     - ``rdo_quant_precompute``
     - 14,937
     - 2,771
     - 2,090.3
     - 18.9%
   * - Trellis
     - ``rdo_quant_trellis``
     - 7,822
     - 1,383
     - 1,111.5
     - 10.0%
   * - Traceback
     - ``rdo_quant_traceback``
     - 6,310
     - 1,772 and 1 clock gate
     - 936.0
     - 8.5%
   * - Quantizer buffers and tables
     - ``rdo_quant``, own logic
     - 10,954
     - 3,320 and 7 clock gates
     - 1,650.6
     - 14.9%
   * - Inverse path without its engines: dequantizer, inverse LFNST, tile and result control (split below, an estimate)
     - ``rdo_inv_path``, own logic
     - 12,258
     - 2,476
     - 1,713.0
     - 15.5%
   * - Inverse engine 0
     - ``rdo_mac_engine$2`` (``u_inv.g_engine[0].u_engine``)
     - 3,050
     - 498
     - 406.5
     - 3.7%
   * - Inverse engine 1
     - ``rdo_mac_engine$3`` (``u_inv.g_engine[1].u_engine``)
     - 3,030
     - 498
     - 406.1
     - 3.7%
   * - Cost unit
     - ``rdo_cost``
     - 2,494
     - 556
     - 376.2
     - 3.4%
   * - Lane control
     - ``rdo_lane_ctrl``
     - 2,726
     - 746
     - 394.7
     - 3.6%
   * - SRAM wrappers (the kernel RAMs' part-load merge; the tile and result wrappers hold no cells)
     - ``rdo_kernel_ram`` x2, ``rdo_tile_ram`` x4, ``rdo_result_ram``
     - 559
     - 86
     - 73.3, and 4,357.1 of macros
     - 0.7%
   * - Lane top (port registers, reset tree)
     - ``rdo_lane``, own logic
     - 455
     - 218
     - 74.5
     - 0.7%
   * - Total
     -
     - 77,840
     - 16,965
     - 11,068.9
     - 100%

The quantizer (precompute, trellis, traceback, buffers and tables) is 40,023 cells and 5,788 um2, 52% of the lane. The four MAC engines together are 12,119 cells and 1,625 um2 (15%).

Inverse path split (estimate)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The inverse engines are modules of their own (above). The rest of ``rdo_inv_path`` is one module, so its parts are estimated from the netlist: ``tests/unit/unit_cones.py`` gives each flip-flop to a part by its register name, and shares each combinational cell equally among the parts whose register inputs (or module outputs) its fan-in cone reaches. The register counts are exact, the cells and area of the logic between them are an estimate.

.. list-table::
   :header-rows: 1

   * - Part of ``rdo_inv_path``
     - Registers taken
     - Cells
     - Registers
     - Area (um2)
   * - Dequantizer
     - ``d1_*`` to ``d5_*``, ``scale_*``, ``fill_*``, ``clear_left``, ``dequant_done``, ``lv_ready``
     - 987
     - 185
     - 136.7
   * - Level words to the result memory
     - ``level_pack``, ``level_word_*``, ``rw_*``
     - 684
     - 194
     - 103.8
   * - Inverse LFNST
     - ``lfnst_*``, ``issue_*``, ``k1_*`` to ``k3_*``, ``sum*``, ``group_*``, ``kinv_rd_*``
     - 5,894
     - 920
     - 819.2
   * - Engine feed (tile reads, vectors, row counts, flight queue)
     - ``vector_*``, ``engine_*``, ``feed_*``, ``read_*``, ``ctile_*``, ``row_count``, ``flight``
     - 1,701
     - 454
     - 239.6
   * - Row output, reconstruction stream, slot table
     - ``emit_*``, ``next_row``, ``rc_*``, ``slot_table``
     - 2,471
     - 723
     - 356.4
   * - Tile write port mux, other outputs
     - ``itile_wr_*`` and the remaining output ports
     - 520
     - 0
     - 57.3

The same split of ``rdo_quant``'s own logic gives the coefficient buffers 6,378 cells, 2,163 registers and 980.8 um2, the rate table 2,840 cells, 934 registers and 423.3 um2, and the issue control and per-tag parameters 1,737 cells, 223 registers and 246.5 um2. Of the precompute, stage 8 (rates of the 9 groups for 4 template classes, their products with the lambda weight, the bypass lengths) is 7,470 cells, 1,329 registers and 1,015.5 um2, and stage 7 (the four distance squares and the level remainders) 2,843 cells, 396 registers and 397.7 um2. Of the forward secondary, the four products are 1,221 cells and 161.6 um2 and the eight accumulators 907 cells and 137.7 um2. Of the cost unit, the SSE pipeline is 1,659 cells and 248.9 um2 and the serial lambda x rate multiplier 206 cells and 30.0 um2.

Busy cycles
~~~~~~~~~~~

``tests/unit/unit_busy_monitor.sv`` is bound (``bind rdo_lane``) into the lane of the locked bench ``tb/rdo_lane_tb.sv`` and reads, through the bind's port expressions, signals of each unit's own RTL; it drives nothing. ``tests/unit/unit_busy.sh`` runs the bench with it in the simulator (``tools/simulate.sh`` on ``rtl/*.sv models/*.sv tests/models/*.sv tb/rdo_lane_tb.sv`` and the monitor, ``+period_ns=1.25``) for the ``workload`` and ``mixed`` runs, and prints one line per unit. Both runs ended ``BENCH PASS``, the workload with ``FIGURE cycles_per_candidate 256.0``.

Method. Every cycle out of reset, each unit's *busy* signal (below) is sampled together with the size bit of the candidate that the unit is working on in that cycle, taken from the unit's own descriptor registers (for example ``work_size8`` of an engine, ``tag_size8[pre_tag]`` in the trellis, ``walk_size8`` in the traceback, ``fill_size8`` in the inverse path). A busy cycle counts for that size. At the end each total is divided by the number of candidates of that size that entered the lane (``u_fwd.accept``); for the LFNST units also by the number of LFNST candidates (5 and 6) of that size. The work of a candidate does not depend on its neighbours, so the whole run is used and no steady window is needed; a unit that stalls waits without counting. The workload run holds 32 8x8 candidates, 4 of them LFNST; the mixed run 12 8x8 (3 LFNST) and 24 4x4 (6 LFNST). The rate is one 8x8 candidate per 256 cycles, and one 4x4 candidate per 32 cycles in each engine (the cluster's dispatch gives a lane one 4x4 candidate every 40 cycles on average).

Busy, per unit:

* Engines (forward row and column, inverse 0 and 1): ``issue``, a cycle in which the engine loads its multipliers' operands.
* Forward transpose and copy: any access that ``rdo_fwd_transform`` makes of ``u_fwd_tile_0`` (row fetch or copy read), ``u_fwd_tile_1`` (transpose write or column read) or ``u_inv_tile_1`` (copy write).
* Forward secondary: ``seq_busy``, an LFNST task issued (one kernel word read, four products two cycles later).
* Precompute: ``in_valid``, a coefficient entering the eight-stage pipeline.
* Trellis: ``pre_valid`` or ``add_valid``, the add or the compare-select cycle of the two-cycle loop.
* Traceback: ``read_valid``, a decision row read by the state walk.
* Quantizer buffers and tables: ``in_valid`` (coefficient written) or ``issue_read`` (coefficient read).
* Dequantizer: ``d2_valid && advance``, the product stage taking a valid level.
* Inverse LFNST: ``k2_valid && !freeze``, eight products formed.
* Cost: ``beat_valid``, two samples entering the SSE pipeline; the lambda x rate multiplier separately by ``multiply_busy``.
* Lane control: a residual beat written, a result word read for the readout, or a cost report taken.
* SRAMs: the macro's enables, any read or write.

.. list-table::
   :header-rows: 1
   :widths: 26 11 11 11 11 30

   * - Unit
     - 8x8, workload
     - 8x8, mixed
     - 4x4, mixed
     - Use of 256 (8x8) / of 32 (4x4)
     - Note
   * - Forward row engine
     - 256.0
     - 256.0
     - 32.0
     - 100% / 100%
     - no idle cycle at the rate
   * - Forward column engine
     - 256.0
     - 256.0
     - 32.0
     - 100% / 100%
     -
   * - Forward transpose and copy
     - 109.2
     - 100.6
     - 25.4
     - 43% / 79%
     - port cycles, no arithmetic
   * - Forward secondary
     - 20.0
     - 29.3
     - 8.0
     - 8-11% / 25%
     - per LFNST candidate 160 (workload, not transposed) or 117.3 (mixed) for 8x8, 32.0 for 4x4; zero for the others
   * - Quantizer precompute
     - 64.0
     - 64.0
     - 16.0
     - 25% / 50%
     - at most one coefficient in two cycles, as the quantizer issues them
   * - Trellis
     - 128.0
     - 128.0
     - 32.0
     - 50% / 100%
     - two cycles a coefficient
   * - Traceback
     - 64.0
     - 64.0
     - 16.0
     - 25% / 50%
     -
   * - Quantizer buffers and tables
     - 97.6
     - 123.0
     - 26.0
     - 38-48% / 81%
     - write and read cycles; LFNST candidates write fewer beats
   * - Dequantizer
     - 64.0
     - 64.0
     - 16.0
     - 25% / 50%
     -
   * - Inverse LFNST
     - 6.0
     - 12.0
     - 4.0
     - 2-5% / 13%
     - per LFNST candidate 48 for 8x8, 16 for 4x4
   * - Inverse engine 0
     - 256.0
     - 256.0
     - 32.0
     - 100% / 100%
     - each engine takes half the columns and half the rows
   * - Inverse engine 1
     - 256.0
     - 256.0
     - 32.0
     - 100% / 100%
     -
   * - Inverse path feed and emit
     - 48.0
     - 48.0
     - 11.9
     - 19% / 37%
     - vector reads and row words
   * - Cost, SSE
     - 32.0
     - 32.0
     - 8.0
     - 12.5% / 25%
     -
   * - Cost, lambda x rate
     - 16.0
     - 16.0
     - 16.0
     - 6% / 50%
     - one serial multiply a candidate
   * - Lane control
     - 31.0
     - 32.3
     - 10.1
     - 12% / 32%
     - depends on the bench's fetches
   * - SRAM ``u_fwd_tile_0``
     - 47.8
     - 47.0
     - 11.4
     - 19% / 36%
     -
   * - SRAM ``u_fwd_tile_1``
     - 80.0
     - 79.2
     - 18.5
     - 31% / 58%
     -
   * - SRAM ``u_inv_tile_0``
     - 147.1
     - 104.8
     - 50.8
     - 41-57% / 159%
     - size bit approximate here: 4x4 and 8x8 accesses overlap in the mixed run
   * - SRAM ``u_inv_tile_1``
     - 32.0
     - 30.2
     - 7.9
     - 12% / 25%
     -
   * - SRAM ``u_result``
     - 54.5
     - 35.5
     - 19.6
     - 14-21% / 61%
     - depends on the bench's fetches
   * - SRAM kernels, forward and inverse
     - 26.0
     - 41.3
     - 11.4
     - 10-16% / 36%
     - per LFNST candidate 208 (8x8, workload), 45.5 (4x4)

For the SRAMs, the transpose and copy logic, the feed and emit logic and lane control, several candidates can be in flight at once; the size bit is that of the access's own candidate where the RTL gives it, so these rows are less exact than the arithmetic units' rows. The monitor also prints a utilization over the bench's steady window (9th to last report); for units ahead of the quantizer it reads low (87% for the forward row engine in the workload), because the forward path finishes its last jobs well before the last report, and it is not used here.

Arithmetic needed against arithmetic provided
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Operations per candidate from the RTL and ``doc/algorithm.rst``; capacity is the unit's operators times 256 cycles. A MAC is a 16 x 8 bit product and its accumulation. Counts marked "about" are read from the precompute's and the trellis's loops and rounded.

.. list-table::
   :header-rows: 1
   :widths: 18 24 18 22 18

   * - Unit
     - Needed per 8x8 candidate
     - Needed per 4x4 candidate
     - Provided per 256 cycles
     - Use, 8x8 / 4x4 at 32 cycles
   * - Forward row engine
     - 512 MAC
     - 64 MAC
     - 2 MAC a cycle: 512
     - 100% / 100%
   * - Forward column engine
     - 512 MAC
     - 64 MAC
     - 512
     - 100% / 100%
   * - Inverse engines (both)
     - 1,024 MAC (two passes)
     - 128 MAC
     - 4 MAC a cycle: 1,024
     - 100% / 100%
   * - Forward transpose and copy
     - 128 memory accesses, no arithmetic
     - 32 accesses
     - 4 ports: 1,024
     - 12.5% / 25%
   * - Forward secondary
     - LFNST: 384 MAC (8 outputs x 48 inputs); others 0
     - LFNST: 128 MAC (8 x 16)
     - 4 MAC a cycle: 1,024
     - 37.5% of an LFNST 8x8, 11% over the seven candidates / 100% of an LFNST 4x4
   * - Quantizer precompute
     - 64 coefficients: 512 wide products (16x8, 16x7, 16x16, 15x7, four 14x14 each), about 3,300 narrow products by the 3-bit weight, about 6,400 adds and 3,200 compares
     - 16 coefficients, a quarter of that
     - 1 coefficient a cycle: 256 coefficients, 2,048 wide products
     - 25% / 50% (structural ceiling 50%)
   * - Trellis
     - 64 coefficients: 768 option sums (1,536 cost adds of 42 bits, 768 rate, class and budget adds), 768 cost compares, 768 budget compares
     - 16 coefficients, a quarter
     - 12 options every 2 cycles: 128 coefficients
     - 50% / 100%
   * - Traceback
     - 64 state steps and level adds
     - 16
     - 1 a cycle: 256
     - 25% / 50%
   * - Quantizer buffers and tables
     - 64 writes and 64 reads, no arithmetic
     - 16 and 16
     - 1 write and 1 read a cycle: 512
     - 25% / 50%
   * - Dequantizer
     - 64 products (17x7), about 190 adds and 128 clip compares
     - 16 products
     - 1 level a cycle: 256 products
     - 25% / 50%
   * - Inverse LFNST
     - LFNST: 384 MAC (48 outputs x 8 inputs); others 0
     - LFNST: 128 MAC (16 x 8)
     - 8 MAC a cycle (each two 16x4 products): 2,048
     - 18.75% of an LFNST 8x8, 5.4% over the seven / 50% of an LFNST 4x4
   * - Cost, SSE
     - 64 differences, squares (16x16) and sums
     - 16
     - 2 samples a cycle: 512
     - 12.5% / 25%
   * - Cost, lambda x rate
     - one 24 x 16 product, 16 shift-add steps
     - the same
     - 1 step a cycle: 256
     - 6.25% / 50%
   * - Lane control, lane top
     - pointer and count updates, no datapath arithmetic
     -
     -
     -

Units to fold
~~~~~~~~~~~~~

The gains are estimates from the figures above, not from trial syntheses.

#. **Quantizer precompute, two to one** (2,090 um2, 18.9%). It receives a coefficient at most every second cycle, because the trellis takes two, so half of its arithmetic is idle by construction, and it is busy 64 of 256 cycles for 8x8 and 16 of 32 for 4x4. Computing half of stages 7 and 8 (distance squares, remainders, the 36 group rates and 48 weighted products) in each of the two cycles keeps the rate for both sizes unchanged. Stages 7 and 8 hold about 900 um2 of logic between their registers, so half of it, about 300 to 450 um2 after the registers that the split adds, is the largest and safest gain. The risk is timing: the worst placed path of the quantizer trial was a precompute square (``runs/quant_trial.rst``).
#. **Inverse LFNST, eight to four MACs a cycle** (about 819 um2, estimate). It is busy 48 cycles per LFNST 8x8 and 16 per LFNST 4x4, 2 to 5% of all cycles. Four MACs give 96 and 32 cycles, which still fit 256 and the 32-cycle 4x4 slot; the products, the ``k3`` registers and the sums halve, about 300 um2. Two MACs would gain about 450 um2 but take 64 cycles per LFNST 4x4. The rate is safe; the 8x8 latency is not free, since ``FILL_DELAY`` (76) fixes every 8x8 candidate's hand-over to the engines and would have to grow by about 48 cycles, which lengthens the time a residual copy stays in ``u_inv_tile_1``.
#. **Forward secondary, four to two MACs** (661 um2). Busy 160 cycles per non-transposed LFNST 8x8, but the work is 384 MAC, so two MACs fully packed need 192 cycles, and 64 per LFNST 4x4 (over the 32-cycle slot; acceptable only against the dispatch's 40 cycles for a lane if LFNST 4x4 candidates do not come back to back). Gain about 150 to 200 um2. The task schedule must be repacked and the output must still meet ``FINAL_DELAY`` after the last column, so the risk is medium.
#. **Cost SSE, two samples to one a cycle** (249 um2 of the 376). Busy 32 of 256 for 8x8 and 8 of 32 for 4x4; one sample a cycle gives 64 and 16. Gain about 70 to 100 um2, low risk, latency plus 32 cycles.

Not to fold: the four MAC engines (100% busy at 256 cycles and at the 4x4 rate) and the trellis (50% for 8x8 but 100% of a 4x4 slot, and its loop is the lane's critical path). The dequantizer (137 um2) and the traceback's arithmetic are too small to matter.

Together the four folds reach about 820 to 1,150 um2 against the 1,102 um2 needed, so folding alone may fall short.

Findings
~~~~~~~~

* The lane's cells are mostly storage, not arithmetic. The 16,965 flip-flops (``DFFHQNx1``, whose output is inverted) come with 17,917 ``INVx1`` and 11,947 ``AO32x1`` cells wired as 2:1 hold multiplexers (A2 = A3) in the flat netlist, since the library has no flop with an enable. Registers and their hold multiplexers and inverters are about 47,000 of the 75,437 cells and about 7,100 um2 of the 11,012 (flip-flops 4,950 um2, hold multiplexers about 1,400, inverters about 780). The largest stores are the quantizer's two coefficient buffers (2 x 64 x 16 bits, 981 um2), the traceback's decision store (64 x 24 bits, most of its 936 um2), the rate table (896 bits, 423 um2), the precompute's stage-8 output registers (1,329 bits) and the inverse path's slot table, row buffers and vectors (384 + 256 + 256 bits). Moving the coefficient buffers or the decision store into a memory, or dropping the hold multiplexers where a clock gate can take their place, would gain more than any single fold.
* The precompute can never be busier than 50%, because ``rdo_quant`` issues one coefficient every second cycle to match the trellis; its eight stages have no enables and are clocked in every cycle.
* The inverse LFNST, an estimated 5,900 cells, is about as large as two MAC engines and works 48 cycles per LFNST 8x8 candidate: 6 cycles per candidate over the workload and about 14 per candidate in the cluster's mix of seven.
* The trellis is the one quantizer unit that a 4x4 stream fills: 32 cycles per 4x4 candidate, as the engines.

Plan
----

We fold the units whose operators idle most and leave the four engines and the trellis, which a 4x4 or an 8x8 stream keeps busy in every cycle. The storage that dominates the lane stays as it is. A clock gate for each word of the coefficient buffers, the decision store and the rate table would remove about 1,400 hold multiplexers, but 1,800 gated clocks over eight lanes made the cluster's bench eight times slower in release 1.0 (``rtl/rdo_quant.sv``, section Coefficient buffers), and the bench runs many times in sign-off. Moving a store into one of the seven memories would change the memory map and the ports of two units, which we judged too large a change for this release.

The plan, its schedules and the latency of each fold are in ``doc/spec.rst``, section Folded units. The plan was reviewed before the RTL was merged, and its findings F1 to F5 are in ``doc/design_review.rst``. The review showed that the three folds first planned could not reach the target by the table's own estimates (F4), and that the forward LFNST fold needs no added 8x8 latency (F1), so that fold was added as the second attempt below.

Attempts
--------

Each attempt was synthesized flat and taken to the floorplan step with ``make floorplan-lane``, whose ``Lane core: cells`` line gives the area that the target counts. The attempts differ only in the RTL. Attempt 1 is the RTL of commits ``3e166c7``, ``86a5659`` and ``e077518``, which is that of attempt 2 without the forward LFNST fold ``23cbf61``.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Commit
     - Folds
     - Standard-cell area (um2)
     - Against 9,910 um2
   * - release 1.0
     - ``6aff542``
     - none
     - 11,012.2
     - 1,102.2 over
   * - 1
     - ``0fe8d4e`` with ``rtl/rdo_fwd_secondary.sv`` of ``c525aed``
     - precompute, inverse LFNST, SSE
     - 9,959.6
     - 49.6 over
   * - 2
     - ``0fe8d4e``
     - the three above and the forward LFNST
     - 9,732.8
     - 177.2 under

A synthesis of release 1.0 at high effort, with the RTL unchanged, gave 10,985.5 um2 (27 um2 less), so the synthesis setting stays as it was.

Before and after
----------------

The units' own figures come from syntheses that kept the folded unit apart, each against release 1.0 in the same setting. The lane's figures come from the flat synthesis and the floorplan of attempt 2.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, 1.0 / 1.1
     - Registers, 1.0 / 1.1
     - Area (um2), 1.0 / 1.1
   * - ``rdo_quant_precompute``
     - 14,989 / 11,497
     - 2,771 / 2,159
     - 2,091.1 / 1,577.2
   * - ``rdo_inv_path`` (own logic)
     - 12,246 / 9,494
     - 2,476 / 2,043
     - 1,713.8 / 1,328.3
   * - ``rdo_fwd_secondary``
     - 4,658 / 3,098
     - 919 / 643
     - 660.4 / 440.9
   * - ``rdo_cost``
     - 2,490 / 1,309
     - 556 / 281
     - 375.6 / 193.5
   * - lane, flat synthesis (macros included)
     - 75,530 / 66,648
     - 16,965 / 15,369
     - 15,369.4 / 14,090.0
   * - lane, standard cells at the floorplan
     -
     -
     - 11,012.2 / 9,732.8 (11.6% less)

Throughput is unchanged for 8x8 candidates: the lane's ``workload`` run gives 256.0 cycles a candidate and the cluster's 218.5 cycles a block (220.6 in release 1.0), each a single window of the 30-block workload of the time; the locked 128-block workload gives 224.0 on both RTLs. A stream of 4x4 blocks runs at 69.5 cycles a block, against 61.4 in release 1.0 and the limit of 103 (``tests/rdo_cluster_stream_tb.sv``).

Not run at this step: timing after routing and sign-off of the folded lane, which follow in the layout of release 1.1.
