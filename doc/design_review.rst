Design review
=============

The plan was reviewed against the requirements before design work started. A second set of cases (S1 to S4) came from a later reading of the plan and the requirements. The cases F1 to F5 came from a review of the fold plan of release 1.1 (:doc:`spec`, section Folded units) against the requirements and the revised specification, by a reviewer who had no part in that plan. The cases E1 to E10 came from a review of release 1.2's metal revision and spare plan (:doc:`spec`, section Metal revision, :doc:`interface`, section Saturation flag, :doc:`physical`, section Spare cells) against the requirements, by a reviewer who had no part in them. The cases P1 to P13 came from a review of release 1.3's power plan (:doc:`physical`, section Power, subsection Workload power) and of the uncommitted first draft of its SRAM clock gates, made against the requirements and the specification before that change was committed, by a reviewer who had no part in the plan. Each finding below changed the specification as stated, and each has a test or run that covers it. The last column gives the state of that test at the commit that last touched this file, and for E1 to E10 in release 1.2's run at ``35b156b``. The states come from the run of ``make signoff`` from a clean checkout of commit ``9ed57e7`` (``runs/third_pass.rst``, section Clean run), and the benches' states from that run's bench, coverage and gate-level checks of both levels.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 20 7

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - State
   * - R1
     - high
     - An 8x8 residual shaped like the first DST-VII basis quantizes to a single DC level under DST-VII/DST-VII and can beat DCT-II on cost. The decoder parses ``mts_idx`` and ``lfnst_idx`` only when more than DC is coded, so it would rebuild a different block.
     - MTS and LFNST candidates with no nonzero level beyond scan position 0 are flagged at traceback and never win. DCT-II is always eligible.
     - ``model/test_model.py`` (eligibility case), cluster bench ``+test=directed``, eligibility checked by the case generator on every workload block
     - passes
   * - R2
     - high
     - At the lowest QP a path uses up the 112-bin budget of an 8x8 block near its 28th coefficient, and two survivors entering different states can sit on opposite sides of that switch. A loop that carries only four costs scores them wrongly.
     - Each state carries its template, remaining bin count, rate and cost. The precompute gives rates per template class and for bypass coding, and the loop's add stage selects them. The loop is two register stages.
     - ``model/test_model.py`` (lowest QP), ``tests/unit/rdo_quant_tb.sv`` at QP 0, lane and cluster workload runs at QP 0, ``runs/quant_trial.rst``
     - passes
   * - R3
     - high
     - A steady 4x4 stream refills a lane every 32 cycles, so a ring of four candidate slots is reused before the SSE of the first is done. One 8x8 candidate followed by four 4x4 candidates overwrites the 8x8 copy the same way.
     - The residual rings are credited in words (4 for 4x4, 16 for 8x8). The row engine starts a candidate only when the copy ring has room, and ``rdo_cost`` returns the words.
     - lane bench ``+test=mixed``, cluster bench ``+test=mixed``
     - passes
   * - R4
     - medium
     - Intra modes 18 and 50 share LFNST set 2 and gave identical job headers, but the standard transposes the LFNST input and output for modes above 34.
     - A transpose flag travels beside the set in the residual tag and the job header.
     - ``model/test_model.py`` (transpose case), cluster bench ``+test=directed``
     - passes
   * - R5
     - high
     - The top's mesh, with each rail's bumps about 70 um apart on a thin M9, needs 1.1 to 3.4% at 1.25 times the peak power, against the 1.25% first given to the top.
     - The 3% at 1.25x is shared as 2.375% for the top and 0.625% for the lane (1.9% and 0.5% at the workload's power). Bumps are modelled by their pad footprint on M9.
     - top IR run, and a lane IR run at each of the eight placements
     - passes on the workload's steady window (sign-off run at ``d637b6a``, ``runs/steady_window.rst``): the lane at all eight placements, 0.387% on the worst rail and 0.484% at 1.25 times the power, the top 1.528% and the stacked sum 1.996% at 1.25 times the power
   * - R6
     - high
     - With the job bus's common clock point at the spine centre, 5% derate on the two branches adds 43 ps, so flat skew reaches 108 ps and the latest register 593 ps of insertion.
     - The skew budget carries OCV (40 ps in a lane, 10 ps between lane pins, 15 ps for top registers, 45 ps of derate). These add to 110 ps, above the 100 ps cap, so the flat clock check holds the cap. Boundary registers have their own copy per column, clocked from that column's tap.
     - the flat clock insertion and skew script, at SS with derates
     - passes: 74.2 ps of skew and 489.4 ps of insertion (sign-off run at ``d637b6a``, ``runs/steady_window.rst``)
   * - R7
     - medium
     - A west macro column of ``u_result``, two tiles and a kernel copy is 182 um in a 158 um core, and the tiles can't stand side by side.
     - ``u_result`` moves to the south centre, pins toward the ports. Each edge column is 140 um.
     - ``scripts/check_floorplan.py`` on the placed lane, and the placed layout picture
     - passes
   * - R8
     - medium
     - An outline at 54% with the synthesized area ends near 60% once scan, repair, hold buffers and the tree are added.
     - Utilization is defined on the routed lane and must land at 54%. The outline is sized from the synthesized cell area times the growth measured on the routed lane (1.18).
     - the utilization check on the routed lane
     - passes: 54.24% routed (``runs/third_pass.rst``)
   * - R9
     - high
     - A rate table rewritten under traffic lets a block in between two words, so it is scored with part new and part old tables.
     - Tables change only inside the load window. TABLE_LOAD closes intake at a block boundary and its write is acknowledged once the cluster is drained. Table writes outside the window are dropped and counted.
     - cluster bench ``+test=reload``
     - passes
   * - R10
     - high
     - With plain synchronous resets, ``res_ready`` stays high for the edge after ``rst_n`` falls, so the prediction stage counts a beat that the intake drops. ``cfg_ack`` behaves the same way.
     - ``res_ready``, the output valids and ``cfg_ack`` are gated by the domain's synchronized reset, the same signal that resets the logic behind them, so a port stops at the edge at which its logic enters reset (changed by S3).
     - cluster bench ``+test=reset_clk`` and ``+test=reset_cfg``
     - passes
   * - R11
     - medium
     - A write parked on the clk side survives ``cfg_rst_n``, and the read issued right after that reset completes on the old write's acknowledge.
     - ``cfg_rst_n`` is synchronized into clk, where it aborts a waiting access and clears the acknowledge. The cfg side ignores ``cfg_req`` after its reset until the acknowledge reads low.
     - cluster bench ``+test=reset_cfg``
     - passes
   * - R12
     - medium
     - A gated register bank whose enable powers up at 0 sees no clock edge during reset, so valid bits keep their power-up values. Four-state simulation hides this.
     - Every register clock gate's enable is ORed with its domain's reset inside ``rdo_clock_gate``, and reset lasts at least 16 cycles. The SRAM clock gates of release 1.3 need no reset term (P4).
     - gate-level runs from random starts (sign-off), and the four-state reset simulation
     - passes at the lane (its whole sign-off, gate-level runs included), in all 22 of the top's gate-level runs, and in the reset simulation on RTL and on both routed netlists (``runs/third_pass.rst``)
   * - S1
     - high
     - With every lane idle and 3 of a block's 16 beats received, setting TABLE_LOAD was acknowledged at once. The block was then scored while the tables changed.
     - The acknowledge waits until intake is closed at a block boundary, the staging buffer and job bus are empty, every lane is idle and every accepted block has been reported. A table write made while TABLE_LOAD is set waits for the same condition.
     - cluster bench ``+test=reload`` (partly sent block)
     - passes
   * - S2
     - high
     - No output named the winning candidate, so the entropy coder could not code ``mts_idx`` or ``lfnst_idx``.
     - The cost record carries the winner in bits 31:29 and a 29-bit saturated cost. Candidates are compared at the lanes' full 33-bit cost.
     - every cluster bench run checks the cost records
     - passes
   * - S3
     - medium
     - Gating ``res_ready`` with the raw reset pin could drop it inside the setup window of the prediction stage's flops, which then skip or repeat a beat.
     - Each reset is synchronized for assertion as well as release, and the ports are gated by the same registered reset that drives the synchronous resets, so they change only at a clock edge.
     - cluster bench ``+test=reset_clk`` at random phases
     - passes
   * - S4
     - medium
     - After ``rst_n`` alone, TABLE_LOAD reset to 0 and intake opened with half-loaded tables and reset values of QP and lambda.
     - TABLE_LOAD resets to 1, so intake stays closed until software has reloaded the configuration and cleared it. This also holds after power-up.
     - ``model/test_model.py`` (register model), cluster bench ``+test=reset_clk``
     - passes
   * - F1
     - high
     - Folding the forward LFNST to two products a cycle was planned with ``FINAL_DELAY`` 96 cycles longer. The column engine's output queue covers only about 18 more cycles, so the engine would lose about 78 issue cycles a candidate (about 334 cycles a candidate and 292 a block).
     - ``FINAL_DELAY`` stays at 28. Two products a task finish column 7 no later than in release 1.0, so the 8x8 latency does not change.
     - lane bench ``+test=workload`` (256.0 cycles a candidate), cluster bench ``+test=workload``, ``tests/unit/rdo_fwd_secondary_fold_tb.sv``
     - passes at ``3d4ff43`` (256.0 cycles, and 224.0 a block on the locked 128-block workload); the fold bench matches every value and fails only its 4x4 rate check, a listed miss
   * - F2
     - medium
     - Dispatch gives a 4x4 block entering an empty cluster whole to lane 0, so its two LFNST candidates reach one lane five cycles apart, and the inverse fill stage already takes 42 cycles for an LFNST 4x4 candidate in release 1.0. The plan's 4x4 rate, derived from dispatch alone (35 cycles a block), was never measured, and folding the forward LFNST lowers it further.
     - The 4x4 rate is measured by a new cluster bench that streams 4x4 blocks with all seven candidates and fails above 103 cycles a block (1080p60). The specification gives the measured figure.
     - ``tests/rdo_cluster_stream_tb.sv`` (``+test=stream4x4``)
     - passes at ``3d4ff43``: 69.5 cycles a block (61.4 in release 1.0)
   * - F3
     - medium
     - The quantizer issues a coefficient every second cycle, and three cycles apart at a candidate boundary. A folded precompute whose halves are paired by a free-running phase, or by one left unreset, mixes two candidates. Its added latency also moves a 4x4 candidate's bank release, which has 3 cycles to spare.
     - The precompute keeps its latency of 8 cycles. Each half is taken from the coefficient's own valid bit, which resets with the pipeline, and assertions check the spacing of coefficients and that a tag's parameters are loaded before its first coefficient.
     - ``tests/unit/rdo_quant_precompute_fold_tb.sv`` (resets in mid-candidate, gaps of two to five cycles), ``tests/unit/rdo_quant_tb.sv`` (33 cycles per 4x4 candidate), the four-state reset simulation
     - passes: fold bench, quantizer unit bench (33 cycles per 4x4 candidate), reset simulation in the clean run at ``3d4ff43``
   * - F4
     - medium
     - By the unit table's own estimates the three planned folds give 670 to 850 um2, against the 1,102 um2 that the target needs, and the specification did not state the target.
     - The target and its measure are stated in the specification. Each fold was synthesized on its own and together, and the forward LFNST fold was added when the three fell short (``runs/area_recovery.rst``, Attempts).
     - ``make floorplan-lane`` on each attempt
     - met by the second attempt: 9,732.8 um2
   * - F5
     - low
     - A 4x4 copy queued behind an 8x8 one leaves ``u_inv_tile_1`` about 32 cycles after it, not sooner, so three 8x8 and three 4x4 copies hold 60 words, not the 48 that the plan gave.
     - The ring bound is derived from the spacing of copies, and the specification gives the time in the ring at which a copy would first wait.
     - lane bench ``+test=mixed``, ``tests/rdo_cluster_stream_tb.sv``
     - passes at ``3d4ff43``; a monitor outside the repository saw at most 48 words in the ring
   * - E1
     - high
     - The revision's configuration takes the resynthesized patched RTL as its synthesis netlist. A script that wires two compare inputs to one register bit would set the flag on a wrong cost and still pass an equivalence and a bench that read only that netlist.
     - None needed in the configuration: the sign-off command's equivalence and RTL checks and its gate-level runs all read the final netlist written from the revised layout, and compare it with the resynthesized netlist and with the patched RTL. ``make equivalence-eco`` proves the revised layout's netlist equal to the patched RTL on its own, and fails on a copy with a port driver inverted.
     - ``signoff/rdo_cluster_eco.toml`` checks ``equiv``, ``rtl`` and ``gatesim``, ``make equivalence-eco``
     - passes in the run at ``35b156b`` (``equiv``, ``rtl``, 24 gate-level items); ``make equivalence-eco`` proved equal at ``e81c467``
   * - E2
     - medium
     - The advice to read STATUS, handle the bit and then write STATUS loses a record: a read returns 0, a saturated record transfers, and the clear that follows removes it before any read sees it.
     - The specification now says that software writes STATUS only after a read that returned 1, and that a record between that read and the write is merged with the one already seen.
     - patched bench ``+test=saturate`` (clears only after a read of 1, each followed by a read)
     - passes on the patched RTL in the run at ``35b156b``
   * - E3
     - medium
     - After ``cfg_rst_n`` the specification allowed any write to be repeated with the same result. A clear aborted by the reset, a saturated record, then the repeated clear removes that record unseen.
     - STATUS joins the exceptions of that rule, and software reads STATUS before it repeats such a write.
     - patched bench ``+test=saturate`` (``cfg_rst_n`` alone in traffic, with a record let through during the reset)
     - passes on the patched RTL in the run at ``35b156b``
   * - E4
     - medium
     - The same-edge outcomes (set wins over a clear, a read returns the value before the edge) depend on the edge at which the ``clk`` side performs an access, which the ports do not show, so a mutant that swaps set and clear could survive a bench that only looks at the ports.
     - The RTL patch asserts that the flag is 1 after a cycle with a saturated transfer and 0 after a clearing write without one. The bench finds the edge of an access from a write of CTRL with TABLE_LOAD = 1, whose effect on ``res_ready`` shows at the pins, and sweeps reads and clears around a held saturated record.
     - assertions in ``eco/rtl.patch``, patched bench ``+test=saturate``, mutation check of the revision
     - passes; no mutant of the run's draws lies in the new logic, and the bench fails a clear-wins RTL without the assertions
   * - E5
     - medium
     - Built only from spare cells, with every register read through its QN pin, the change needs about 41 gates, 8 inverters and a flop, more than the five groups next to the cost and register port registers hold usable, and the two register sets stand about 195 um apart, which x1 spares can't drive within the slew limit.
     - The revision script takes spares by query nearest to where each gate should stand, uses AOI and OAI cells as NAND2 or NOR2 where a two-input cell runs short, and drives nets longer than 60 um through spare BUFx2 cells. It used 63 spare cells (54 gates, 8 buffers and the flop) from the 10 groups between x = 178 and 535 um of the spine.
     - ``eco/revision.tcl`` log, the revision's ``electrical`` and ``slack`` checks
     - passes at ``35b156b``: no slew, capacitance or timing violation, revised top setup +91.5 ps
   * - E6
     - low
     - The reach of 30 um in the top is measured in a straight line. Along the routes a corner of a spine tile lies 35 um from its group.
     - The spare plan states both figures. The 5 um more adds about 3 ps to a connection.
     - ``flow/common/spares.tcl`` log
     - stated in ``doc/physical.rst``
   * - E7
     - low
     - The plan said the spares add only leakage. The clock pins of 451 spare flops toggle every cycle, about 0.5 mW in the cluster.
     - The plan now gives that figure. The power and drop runs include it, since the spare flops are in the netlists they read.
     - ``power`` and ``ir`` checks of both levels
     - the runs at ``35b156b`` include it: lane 54.02 mW, cluster 441.04 mW
   * - E8
     - low
     - The scan text said only the reset synchronizers are outside the chains. The spare flops are too, and in the revision the flag's set and clear logic is observed by a capture only through that unscanned flop and then the read data register.
     - ``doc/integration.rst`` and ``doc/spec.rst`` list the spare flops as unscanned and say that an ATPG run of the revision needs two capture cycles for that logic or counts it as lost. No ATPG run is part of this project.
     - ``scripts/scan_shift_sim.sh`` (chains unchanged)
     - scan shift passes on the revised top at ``35b156b``; no ATPG run
   * - E9
     - low
     - The register port rule said a write to a read-only address other than DROPPED has no effect, which the revision's STATUS contradicts.
     - The rule now names STATUS in the metal revision.
     - patched bench ``+test=saturate`` (writes to STATUS)
     - stated in ``doc/interface.rst``
   * - E10
     - low
     - The first read after ``rst_n`` need not return 0x3: a read performed before the reset can complete during it with 0x7, as the register port's replay rule allows.
     - The specification now says the first read issued after the reset ends returns 0x3, and a read that the next one follows returns 1 only if no clear or ``rst_n`` comes between.
     - patched bench ``+test=saturate`` (``rst_n`` alone in traffic, a read raised at the first ``cfg_clk`` edge after the reset)
     - passes on the patched RTL in the run at ``35b156b``
   * - P1
     - low
     - A port enable that misses a cycle. The gate and the SRAM take the same enable, so the access is missed exactly as without the gate and no new failure arises.
     - None needed. An assertion in each wrapper that the SRAM clock rises only with the enable or ``test_enable`` was suggested, and the proof that each gated wrapper equals the ungated one covers the case.
     - ``tests/formal/prove_macro_gates.sh`` (gated wrapper equals ungated)
     - passes: ``make prove-macro-gates`` at ``c01edd0``, every clock pin of the three wrappers proved; each broken gate fails
   * - P2
     - low
     - A read in the cycle after its gate opens. The ICG latches the enable while ``clk`` is low and passes the edge that samples the SRAM's enable in the same cycle, so the read data still comes one cycle after the enable.
     - None needed.
     - ``tests/formal/prove_macro_gates.sh``, lane and cluster bench runs
     - passes: ``make prove-macro-gates`` at ``c01edd0``; the lane's and cluster's benches and gate-level runs pass in release 1.3's run at ``265fd2a``
   * - P3
     - medium
     - Scan shift with the gates closed. No register changes and the chains stay as they are, but with ``scan_en`` at 1 every SRAM is clocked during shift while its enables follow the shifted state, so SRAM contents are not kept through a scan test. The gates' ENA and SE inputs are observed only through the SRAMs, and an ATPG run that does not model the SRAMs counts their cones as untestable. The specification still said that both clocks of a regfile take ``clk``.
     - ``doc/spec.rst`` (Memories, the lane's module table, Scan) and ``doc/integration.rst`` (Scan and test mode) describe the SRAM clock gates and their test enable, and integration notes the effect on ATPG. No ATPG run is part of this project.
     - ``scripts/scan_shift_sim.sh`` (chains unchanged)
     - scan shift passes on both netlists in release 1.3's run at ``265fd2a`` (top: 20 chains, 7,942 shifts, no wrong bit); no ATPG run
   * - P4
     - medium
     - Each reset alone. The rule that every clock gate's enable is ORed with its domain's reset does not hold for the SRAM clock gates, which have no reset term. No function fails, because the SRAMs hold no reset state and a gate passes an edge exactly when the SRAM's own enable acts on it. During reset an SRAM sees the same accesses as without the gate.
     - The rule in ``doc/spec.rst`` (Resets) now covers the register clock gates, and the SRAM clock gates take the SRAM's own enable with no reset term. R12 is reworded the same way.
     - ``tests/formal/prove_macro_gates.sh``
     - passes: ``make prove-macro-gates`` at ``c01edd0`` (``test_enable`` and every enable free)
   * - P5
     - high
     - In the first gated build the gates hung beside the leaf buffers, and the SRAM clock pins were reached about 32 ps after the registers' mean. Added to release 1.2's flat skew of 78.5 ps this gives about 94 ps, against the specification's 100 ps.
     - ``flow/lane/cts_post.tcl`` hangs each gate on the input net of the buffer that drives its nearest leaf buffer, so that the gate stands at that buffer's depth.
     - the lane's clock checks, ``make flat-clock``
     - passes: ``make flat-clock`` on release 1.3's build at ``265fd2a``, insertion 489.4 ps and skew 74.2 ps (78.5 ps in release 1.2)
   * - P6
     - low
     - The gates' enable timing in the first build reads +361 ps of setup and +75 ps of hold at ENA in the lane. No issue.
     - None needed.
     - the lane's sign-off timing checks
     - passes in release 1.3's lane run at ``265fd2a``: setup +42.3 ps at SS, hold +6.8 ps at FF
   * - P7
     - medium
     - The SRAM clock pins' slew (62 to 75 ps at SS in the first build) is not among the pins that the sign-off clock slew check reads.
     - The gap is stated. A check of the SRAM clock pins' slew is added, or the item is listed as unchecked.
     - a check of the SRAM clock pins' slew
     - passes: ``make sram-clock-slew`` on release 1.3's lane run at ``265fd2a``, worst 54.7 ps at TT (``u_fwd_tile_1`` ``rclk``); 77.3 ps at SS, where the limit does not apply
   * - P8
     - high
     - With the added cells the lane's core-size rule widened the core to 136.080 um, for a die of 31,236 um2, above the specification's goal of 31,141 um2.
     - ``LANE_CORE_SIZE`` in ``flow/lane/config.mk`` freezes the core at 135.648 x 218.160 um (die 31,140 um2).
     - the lane's goals check
     - passes in release 1.3's lane run at ``265fd2a``: die 139.968 x 222.480 um, 31,140 um2
   * - P9
     - medium
     - Nothing checked that every gate's clock input is connected after the layout rehooks it and traces back to ``clk``, and the plan's text still placed the gates beside a leaf.
     - ``flow/lane/cts_pre.tcl`` fails if an SRAM clock pin is not driven by a gate, and ``flow/lane/cts_post.tcl`` fails if a gate's CLK is left unconnected or its net is not on the ``clk`` tree. The plan's text in ``doc/physical.rst`` is corrected.
     - ``flow/lane/cts_pre.tcl`` and ``flow/lane/cts_post.tcl`` in the lane's build
     - both checks ran in release 1.3's lane build at ``265fd2a``, every gate traced; the fault of a disconnected gate was seen to stop the check on a development build
   * - P10
     - low
     - The plan did not name the target, the specification's cluster power of at most 396.9 mW on the workload at SS (10% below release 1.2's 441.04 mW), and measure 2's unit figures add up to 6.24 mW, not 6.4.
     - ``doc/physical.rst`` names the target and the figures, and ``runs/power_recovery.rst`` records the attempts.
     - the cluster's ``power`` check against its goal on ``power_mw``
     - passes in the cluster's sign-off run at ``d637b6a``: 295.52 mW over the workload's steady window against the goal of 396.9 mW (273.67 mW over the whole run in release 1.3)
   * - P11
     - low
     - Measure 2 (register clock gating by synthesis) would need the ICG cells taken off the don't-use list, a reset term in each inferred enable, an equivalence check across the gated registers and a tree that balances the new gated branches.
     - Not taken, since measure 1 alone meets the target.
     - the cluster's ``power`` check
     - not taken
   * - P12
     - low
     - Measure 3 (the top) had no basis in the breakdown beyond the top's 5.2 mW of register clock pins.
     - Not taken.
     - the cluster's ``power`` check
     - not taken
   * - P13
     - low
     - The first draft left the new files untracked and the gate module's header too long.
     - Both fixed before the commit.
     - review of the committed change
     - fixed
