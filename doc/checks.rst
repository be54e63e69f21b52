Project checks
==============

The sign-off tool judges most of the cluster, but a few of the plan's and the specification's limits lie outside it. We measure those with our own scripts. Each prints one verdict line that starts with ``PASS`` or ``FAIL`` and exits with 1 when it fails. A missing input, a file that can't be read, a section it does not understand or a run that ends without its own verdict is a failure too.

.. list-table::
   :header-rows: 1

   * - Script
     - Measures
     - Limit
     - Runs in
   * - ``scripts/check_slvt.py``
     - SLVT share of the standard cells in a netlist or DEF, fill, decap and taps left out
     - at most 32%
     - CI, on each synthesized and routed netlist
   * - ``scripts/check_utilization.py``
     - routed lane: standard cells and macros over the core, fill, decap and taps left out
     - 54% ± 1 point
     - CI, on the routed lane's DEF
   * - ``scripts/reset_xsim.sh``
     - four-state reset run of both levels: no control output X or Z once reset has taken effect
     - none X or Z
     - CI at RTL, sign-off on the netlists
   * - ``scripts/scan_shift_sim.sh``
     - shift of a known pattern through every stitched chain, at its traced length and polarity
     - no wrong bit
     - sign-off, on the lane's and the top's stitched netlists
   * - ``scripts/flat_timing.tcl``
     - worst setup and hold slack of the flat cluster, per mode and corner
     - not negative
     - sign-off, once both levels are routed
   * - ``scripts/clock_check.tcl``
     - insertion and skew of ``clk`` over every register and SRAM clock pin of the flat cluster, at SS with the 5% derates
     - insertion under 600 ps, skew under 100 ps
     - sign-off, once both levels are routed
   * - ``scripts/ir_report.py``
     - the drop of each lane placement and of the top from the sign-off command's runs, and their sum at each placement and rail, the top's voltage at the lane plus the lane's own worst drop
     - the stacked drop at most 3% per rail at 1.25 times the power
     - sign-off (``make ir-reports``), with four faulty inputs that it must fail
   * - ``scripts/drc_coverage.py``
     - the windows that one or more sign-off DRC runs of a level checked, their union as a share of the die, and every marker sorted into stock rules, the M4.W.3 row over the SRAMs and any other
     - no marker outside the first two
     - by hand, on the sign-off command's DRC folders (``runs/drc_coverage.rst``)
   * - ``tests/rdo_cluster_stream_tb.sv``
     - cycles per block of a stream of 4x4 blocks with all seven candidates
     - at most 103 (a 1080p60 stream of 4x4 blocks)
     - CI
   * - ``tests/unit/run_fold_benches.sh``
     - each folded unit against release 1.0's unit, value by value, and its cycles per candidate
     - no mismatch; rate limits as in ``tests/unit/fold_benches.rst``
     - CI for the precompute and the cost unit, with a planted fault that each must fail; by hand for the forward LFNST and the inverse path, whose rate checks fail (``tests/README.rst``, Known misses)

``make signoff`` runs every script after the sign-off command (``scripts/signoff.sh``).

Inputs
------

.. list-table::
   :header-rows: 1

   * - Script
     - Reads
   * - ``check_slvt.py``
     - a DEF, or one or more Verilog netlists read as one design (the top's and the lane's give the whole cluster)
   * - ``check_utilization.py``
     - ``build/lane/orfs/results/asap7/rdo_lane/base/6_final.def`` and the kit's LEFs
   * - ``reset_xsim.sh``
     - the RTL lists of ``designs/*.json``, or ``--lane-netlist`` and ``--cluster-netlist``
   * - ``scan_shift_sim.sh``
     - the lane's ``6_final.v``, or ``--cluster-netlist`` with ``--lane-netlist``
   * - ``flat_timing.tcl``, ``clock_check.tcl``
     - ``layout/final.v`` and ``parasitics/SS.spef`` and ``FF.spef`` under ``build/signoff/rdo_cluster`` and ``build/signoff/rdo_lane``, and ``constraints/rdo_cluster.sdc``

The two Tcl scripts run in the router's own timer (``make flat-timing`` and ``make flat-clock``, ``tools/README.rst``). ``flat_timing.tcl`` also runs in ``sta`` (``make flat-timing-sta``, logs in ``build/checks/flat_timing_sta``). ``clock_check.tcl`` has not been run in ``sta``. openroad links only against a technology and then flattens the lanes away, so it can't run them. ``FLAT_TOP_DIR``, ``FLAT_LANE_DIR``, ``FLAT_MODES``, ``FLAT_CORNERS`` and ``FLAT_OUT`` point them elsewhere. With ``FLAT_SDF`` set to a file stem, each run of ``flat_timing.tcl`` also writes its delays to ``STEM_MODE_CORNER.sdf``.

``scripts/sdf_arcs.py`` compares two such SDF files of one netlist, for example one from each timer. It counts the cell arc delays (one per IOPATH entry and output edge) that either file gives a negative minimum or maximum, by cell, pins and edge, with the other file's value for the same entry. It also counts the entries whose minimum or maximum differs by more than ``--tolerance`` (1 ps). It reports and does not judge, and it exits with 1 when a file is missing, can't be read, is cut short, or when a negative entry has no match in the other file.

How the checks measure
----------------------

Utilization
   The core is the extent of the rows, as OpenROAD takes it from a DEF. Cell sizes come from the LEFs, and cells of class ``CORE SPACER`` or ``CORE WELLTAP`` are left out. A DEF without routed nets fails, since the limit holds for the routed lane.

Reset
   Every input is held at an idle value (valids low, readies high, data zero, ``scan_en`` and ``test_mode`` low). Both resets are held low for 16 cycles of their own clocks and the run goes on for 400 cycles of ``clk`` after the later release. The control outputs are judged at the falling edge of ``clk`` from the 8th rising edge of their own clock on. Those are ``job_ready``, ``rpt_valid``, ``fetch_ready``, ``out_valid``, ``out_last`` and ``idle`` of the lane, and ``res_ready``, ``lvl_valid``, ``rec_valid``, ``cost_valid`` and ``cfg_ack`` of the top. A design assertion that fires before the first release is listed and not judged, and one that fires later fails the run.

   Note that a four-state simulation treats a clock going from 0 to X as an edge, so this run can't show a gated register bank that sees no edge during reset (review item R12). The gate-level runs from random starts in sign-off cover that case.

Netlists in simulation
   ``scripts/sim_cells.py`` writes a run-time copy of the kit's RVT cell models under the LVT and SLVT names, into the run's folder under ``build/checks``. The clock gate takes its model from ``tests/models`` and the SRAMs theirs from ``models``. For shifting, every flop gets 10 ps from clock to output, so that the zero-delay clock tree can't race the shift path.

Scan
   ``scripts/scan_chains.py`` traces each ``scan_in`` bit to its ``scan_out`` bit through buffers, inverters and the lanes' ports. It counts the flops and the inversions (each SDFH gives QN, so it inverts), and fails when a chain branches, breaks or leaves a scan flop out. The bench shifts a different 32-bit LFSR sequence into every chain, with ``scan_en``, ``test_mode`` and both resets high and both clocks at 10 ns. It compares 256 bits at every chain's output against the input delayed by the traced length, in the traced polarity. A chain one flop shorter or longer than traced fails about half of these bits.

Flat timing
   Each mode and corner runs in a session of its own, since several corners in one session mix a generated clock's latencies. The lane's parasitics are read once for every ``rdo_lane`` instance (``read_spef -path``), clocks are propagated after the SDC has been read with ``clock_tree_built`` set. A run fails when a driver with loads has no parasitics or a register sees no clock. While shifting, ``scan_en`` holds every clock gate's SE at 1, and the timer then passes no rising edge through the gate. We set SE to 0 on the gates in that mode, so that their registers are still timed.

Clock insertion and skew
   Insertion is the late arrival of a rising edge of ``clk`` at a register or SRAM clock pin. The skew is the largest late arrival less the smallest early arrival, over pairs of the 20 latest and the 20 earliest pins. The gap between late and early arrival at the last pin that a pair shares is taken back (common path pessimism), so that derates count only on the branches, as in review item R6.

Results
-------

The rows of the first table come from the builds of their time, named where they matter. Those of the second come from the run of ``make signoff`` from a clean checkout of commit ``9ed57e7`` (``runs/third_pass.rst``, sections Clean run and Flat timing and clock).

.. list-table::
   :header-rows: 1

   * - Script
     - Input
     - Result
   * - ``check_slvt.py``
     - routed lane (83,781 cells)
     - PASS, 10.5% SLVT
   * - ``check_slvt.py``
     - synthesized lane, synthesized top
     - PASS, 4.1% and 0.6%
   * - ``check_slvt.py``
     - synthesized top with eight routed lanes
     - PASS, 10.2%
   * - ``check_utilization.py``
     - routed lane (core 142.992 x 228.960 um)
     - PASS, 53.94%
   * - ``check_utilization.py``
     - earlier routed lane, built with a growth factor of 1.2
     - FAIL, 56.06%
   * - ``reset_xsim.sh``
     - lane RTL, synthesized lane, routed lane
     - FAIL, ``out_last`` is never known (before ``8a83e0f``)
   * - ``reset_xsim.sh``
     - lane RTL at ``8a83e0f``
     - PASS
   * - ``reset_xsim.sh``
     - top RTL, synthesized top with synthesized lanes
     - PASS
   * - ``scan_shift_sim.sh``
     - routed lane, chains of 4,238, 4,239, 4,238 and 4,239 flops
     - PASS
   * - ``scan_shift_sim.sh``
     - two-level stand-in with 20 chains through the lanes
     - PASS
   * - ``scan_shift_sim.sh``
     - routed top at ``82867ae`` with the routed lane, 20 chains, 142,381 scan flops
     - PASS, no wrong bit in 8,740 shifts
   * - ``flat_timing.tcl``, ``clock_check.tcl``
     - two-level stand-in of our own (eight copies of a small lane)
     - PASS, and FAIL on its faulty variants
   * - ``flat_timing.tcl``, ``clock_check.tcl``
     - stand-in top with eight copies of the routed lane and its own parasitics
     - ran in the router's timer (6 minutes for four runs, 83 s for the clock check), every net annotated and every register clocked. Both fail on the stand-in top's own paths and clock, so the figures say nothing of the cluster.
   * - ``flat_timing.tcl`` in ``sta``
     - flat cluster at ``ab0dd96``, both modes at SS and FF
     - PASS, worst +45.35 ps setup (func, SS) and +6.83 ps hold (FF), about 10 minutes and 10 GiB a run. FAIL without the lane's netlist, and with one net cut from each level's parasitics.
   * - ``sdf_arcs.py``
     - SDF files of the same cluster from both timers, func at SS and FF
     - 104 (FF) and 100 (SS) negative arc delays in 16 instances from the router's timer, none from ``sta`` (``runs/flat_timing_sta.rst``)

``out_last`` was read from an unwritten queue entry, so it stayed X until the first beat left the lane. It is now qualified by ``out_valid``, and its port register is reset.

In the clean run of commit ``9ed57e7``:

.. list-table::
   :header-rows: 1

   * - Script
     - Input
     - Result
   * - ``check_slvt.py``
     - routed lane (83,765 cells), routed top (26,823), flat cluster (696,943)
     - PASS, 4.0%, 5.6% and 4.0%
   * - ``check_utilization.py``
     - routed lane (core 142.128 x 226.800 um)
     - PASS, 54.24%
   * - ``scan_shift_sim.sh``
     - routed lane, chains of 4,241, 4,241, 4,241 and 4,242 flops
     - PASS, no wrong bit in 4,498 shifts
   * - ``scan_shift_sim.sh``
     - routed top with the routed lane, 20 chains
     - PASS, no wrong bit in 8,740 shifts
   * - ``reset_xsim.sh``
     - lane and top RTL, routed lane, routed top with the routed lanes
     - PASS
   * - ``flat_timing.tcl``
     - both levels' sign-off outputs, ``func`` and ``shift``, SS and FF
     - PASS, ``func`` setup +45.14 ps at SS and hold +3.13 ps at FF, ``shift`` setup +4,864.10 ps and hold +4.26 ps, ``cfg_clk`` hold +9.84 ps at FF
   * - ``clock_check.tcl``
     - the same, 142,391 clock pins
     - PASS, insertion 490.2 ps, skew 81.4 ps

In release 1.2's run at ``35b156b`` every script passed on the lane and on the revised top: ``check_slvt.py`` (lane 4.6% of 75,235 cells, top 4.2% of 27,274), ``check_utilization.py`` (54.49%), ``check_drc_macros.py`` on both tops' runs (32,624 markers each, all over the SRAMs), ``reset_xsim.sh`` on the RTL and both netlists, ``scan_shift_sim.sh`` on the lane and on the revised top (20 chains, 7,942 shifts, no wrong bit), ``flat_timing.tcl`` in both timers (func SS setup +54.81 ps and FF hold +6.83 ps in ``sta``, +54.75 and +5.34 ps in the router's timer), ``sdf_arcs.py`` (no negative arc delay in either timer at SS or FF) and ``clock_check.tcl`` (insertion 485.4 ps, skew 78.5 ps). ``make equivalence-eco`` proved the revised top equal to the patched RTL at ``e81c467`` and failed the copy with a port driver inverted (``runs/release_1_2.rst``).

The thinnest flat hold (+3.13 ps) is set in every lane by ``u_cost.square[1][1]`` to ``u_cost.pair_sum[1]``, a path that the lane's own sign-off timing puts at +19.5 ps. The difference is one full-adder arc to which the flat timer gives a negative delay, so the flat figure is pessimistic there (``runs/third_pass.rst``, section Flat timing and clock). ``sta`` gives the same cluster +6.83 ps at FF, on a path of the top (``runs/flat_timing_sta.rst``).

The flat timing check first failed on the build of ``5008684``, since it counted the reserved inputs ``res_data[63:48]``, which no pin reads, as drivers without parasitics. Such ports now pass like an unused SRAM output. In the clean run the flat scripts read the outputs of both levels' whole sign-off runs.

Each script was also seen to fail on a faulty input of its own: a netlist with a third of its cells swapped to SLVT, a DEF without routing, a top whose core reset never asserts, a scan flop with SE tied low, a stand-in lane with a 300-inverter path, one lane's clock delayed by 40 buffers, and a lane read with the top's parasitics.
