Coverage and mutants
====================

We ran the coverage and mutant checks of sign-off on the lane and on the cluster, first with the benches as they were committed and then after the changes below. Coverage ran on the checked-in RTL. The mutant check cannot run on it at present, so its figures come from a copy of the sources in which six part-selects were rewritten, as the next section explains.

Mutant check and variable part-selects
--------------------------------------

With no mutant on, every run of both benches fails on the RTL as Yosys reads it, so the check stops before any mutant is drawn::

    error run: with no mutant on, run test=workload of rdo_lane_tb does not pass on the RTL as Yosys reads it
    job 0 report: cand 5 tag 2 eligible 1 cost 21120940, expected cand 5 tag 2 eligible 1 cost 18367081

The cause is a write to a part-select whose base is a signal, such as ``row_vector[64*capture_upper +: 64] <= tile0_rd_data``. Yosys writes this back as a select at a negative offset into the data (``d[$signed(-64) +: 128]``). Verilator returns zero for that select, and Icarus returns the right value. A four-line module shows the same. The RTL itself simulates correctly, so only the path through Yosys is affected. Six lines have this form:

* ``rdo_fwd_transform.sv`` lines 153 and 328
* ``rdo_inv_path.sv`` lines 201 and 706
* ``rdo_kernel_ram.sv`` line 41
* ``rdo_scoreboard.sv`` line 161

With each written as an ``if`` or ``case`` over constant part-selects, every run passes with no mutant on. We made that change in a copy only. Until the RTL is changed the same way, the mutant check fails at both levels.

Lane
----

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Lines
     - 99.57% (1,847 of 1,855)
     - 100% (1,854 of 1,854)
   * - Branches
     - 99.23% (898 of 905)
     - 100% (903 of 903)
   * - Mutants, all (copy)
     - 26 of 30
     - 28 of 30
   * - Mutants, control (copy)
     - 20 of 20
     - 20 of 20

Seven 16-bit limits were never reached: both arms of the forward LFNST clip, the inverse LFNST clip and the MAC engine clip, and the cost saturation at 2^33. The random kernels are close to orthonormal, so no job came near them. Table set 2 has kernels whose rows are one sign pattern or its complement, every coefficient 127 or -128, and the ``edge`` run now ends with four LFNST jobs on it. The generator keeps a job only if the model shows it reaching a limit that no earlier job reached. These jobs cover six of the seven.

The cost saturation is excluded in both configurations. The rate term is at most (2^24 - 1) x 63,376 / 256, under 4.16e9. The inverse transform scales the root sum of squares of a block by at most 181.2^2 / 2^17 (the largest singular value of the 8-point matrices is 181.2). Its input is at most 48 values of 16 bits with LFNST, and within 4,096 of each forward coefficient without it. With samples within -1024 to 1023 the SSE stays under 4.24e9, so the cost stays under 8.39e9, 2.4% below 2^33.

Survivors, and what answered them:

* 16, ``hold_final`` in ``rdo_fwd_secondary`` never set. Pass-through 8x8 candidates then leave the secondary stage 13 cycles early, and the first LFNST candidate after one of them reports 269 cycles after it. The old workload began with an LFNST job, so this slip fell before the measured reports. Jobs 0 to 11 of the workload now have no LFNST, and the run fails above 256 cycles per candidate. The mutant gives 256.6.
* 25, a write address bit of ``group_value`` in ``rdo_inv_path`` inverted. It survived while no job saturated the inverse LFNST, and the new jobs of the ``edge`` run catch it.
* 3, the reset of ``read_valid`` in ``rdo_quant`` lost. ``issue_read`` is decoded from registers that the same reset clears, so ``read_valid`` is 0 from the second reset cycle on either way. The mutant shows only with a reset shorter than two cycles, and the lane is held in reset for 16. No test within the specification reaches it.
* 18, ``sum == 0`` in the template class of the option "state 2 or 3, even level of Q1" never true. The sum is 0 only when that level is 0. The option then has exactly the cost of option 0 from the same state, and the tie goes to option 0, so its class is never kept. The mutant is equivalent.

Cluster
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Lines
     - 99.43% (2,259 of 2,272)
     - 100% (2,271 of 2,271)
   * - Branches
     - 98.91% (1,090 of 1,102)
     - 100% (1,100 of 1,100)
   * - Mutants, all (copy)
     - 25 of 30
     - 27 of 30
   * - Mutants, control (copy)
     - 13 of 20
     - 15 of 20

The mutant figures in the Before column were taken with the lane changes and the saturating blocks already in. The committed cluster bench was not run on the copy.

Besides the lane's limits, the cluster missed the dequantization clip (``rdo_inv_path.sv`` lines 289, 291, 306 and 307) and the ``test_mode`` arm of ``rdo_reset_sync``. The ``directed`` run now ends with two blocks on table set 3, whose kernels 2 and 3 are built the same way, and holds ``test_mode`` high throughout.

Most mutants of the cluster fall inside one of the eight lanes, and a fault in a lane shows only when that lane computes a block's winner. We traced which lane took each job in the ``workload``, ``mixed``, ``directed`` and ``config`` runs. LFNST winners were computed in lanes 1, 3 and 4 only, none of them in the workload, and lanes 6 and 7 took one 4x4 job between them. The new ``lanes`` run sends 64 blocks of both sizes back to back with all seven candidates. Each block is shaped so that a chosen candidate wins, or is a DST-VII DC block whose least cost belongs to an ineligible MTS candidate. LFNST winners come at QP 0 to 10, where a small error in the LFNST input moves a level. Every lane now computes DCT-II, MTS and LFNST winners, and seven of the eight lanes a hidden DC candidate.

Survivors of the first run, and what answered them:

* 20 (lane 5, a kernel part select stuck), 29 (lane 0, an inverse LFNST term stuck) and 100 (lane 2, an LFNST input bit written every cycle). Caught by ``lanes``.
* 108, ``!rec_valid_q`` stuck at 0 in ``rdo_collect``, which makes ``rec_valid`` wait for ``rec_ready``. At the end of each long stall the stall runs now check that the stalled stream offers its next beat. Caught by ``stall_rec``.
* 12, position 0 taken as "beyond DC" in one option of the trellis in lane 0. A path is in state 2 or 3 at position 0 only after an odd level at a later scan position, which has already set the flag. The mutant is equivalent.
* 14, the result memory enable of lane 2 stuck high. That adds reads whose data no register takes, since the readout captures the memory output only in the cycle after its own read. Sign-off's analysis of such reads did not run, because the design is too large.
* 24, ``hold_final`` never set in lane 3. This changes timing only. With it in one lane the workload still gave 220.6 cycles per block, within the limit of 224 (224.0 on the 128-block workload at ``d637b6a``), and the lane's workload catches the same fault.
* 90 (lane 5, the cost unit reloading its fields while busy), 99 and 109 (lanes 1 and 5, an inverse engine starting on the other engine's tile parity), 103 (lane 7, the size of a freed ring entry) and 107 (lane 1, the transpose half-full flag). Not answered. Each needs a particular overlap inside one lane, such as a report held back while the next candidate reaches the cost unit, or the two inverse engines on different tiles. The report arbiter and the dispatch order decide these, and the bench cannot steer them from the pins.

Run time
--------

.. list-table::
   :header-rows: 1

   * - Bench
     - Runs
     - All runs in Verilator
     - Coverage check
     - Mutant check (copy)
   * - Lane
     - 6
     - 0.7 s
     - 40 to 65 s
     - 400 s
   * - Cluster
     - 11
     - 11.4 s
     - 57 to 106 s
     - 800 to 1,270 s

Not run or still open
---------------------

* The mutant check on the checked-in RTL, which fails until the six part-selects are rewritten.
* ``tests/run_bench.sh`` names the cluster's runs one by one and does not run ``lanes`` yet.
* The gate-level runs of the new cases.
* In the simulator of ``tools/`` we ran only the lane's ``workload`` and ``edge`` runs and the cluster's ``lanes``, ``directed`` and ``stall_rec`` runs. All passed.
* Which lane takes which candidate in ``lanes`` follows from the present dispatch timing. After a change there the spread should be traced again.
