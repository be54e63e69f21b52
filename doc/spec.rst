Garrya-RDO cluster specification
================================

The cluster evaluates the transform candidates of each 8x8 or 4x4 luma residual block of a VVC encoder and returns the winner's levels, its reconstructed residual and a cost record. Eight identical lanes do the arithmetic. A shared top stages blocks, hands candidates to free lanes, collects their costs and streams the winner out in block order. The cluster is built in ASAP7 at 800 MHz as two levels: the lane ``rdo_lane``, hardened once and placed eight times, and the top ``rdo_cluster``. An encoder chip carries four clusters, one per 1080p60 stream.

The datapath follows the structure that Liu, Zhang and Shen give for H.264 in "A High-performance Hardware Implementation of the H.264 Transformation and Quantization Oriented to FPGA". We take from it the pipeline from residual to reconstruction with buffers between its stages (section 3.1), the row-column integer transform through a transpose store (section 3.2) and the multiply-add-shift quantizer indexed by QP mod 6 (section 3.3). We carry it to H.266, with the DCT-II, DST-VII and DCT-VIII kernels and the LFNST of that standard, flat scaling, and a dependent quantizer with a four-state trellis in place of the scalar one.

The ports, registers and the behaviour seen at them are in :doc:`interface`, and the arithmetic of a candidate is in :doc:`algorithm`. The floorplan, clocking and power are in :doc:`physical`, and what the chip needs to place the cluster is in :doc:`integration`.

Throughput
----------

A 1-D pass over an 8x8 block is 64 outputs of 8 products, 512 multiply-accumulates. A 1-D engine with ``MAC_COLUMNS`` columns does ``MAC_COLUMNS`` of them a cycle, so at the planned ``MAC_COLUMNS = 2`` each engine needs 256 cycles per 8x8 candidate and must run candidates back to back with no idle cycle. The trellis takes 2 cycles per coefficient (128 for 8x8), and its traceback takes 64 more, so the quantizer fits in the same 256 cycles.

Eight lanes finishing one candidate each per 256 cycles give seven candidates, one block, every 224 cycles. That is also the floor at ``MAC_COLUMNS = 2``: the cluster's sustained rate is 224.0 cycles a block, with every lane busy in every cycle and no margin. A 1080p60 stream needs 1.94 M 8x8 blocks a second and the cluster gives 800 MHz / 224 = 3.57 M. A 4x4 candidate takes 32 cycles in each engine and 32 in the trellis. Dispatch alone would allow a 4x4 block every 35 cycles (5 job beats per candidate), but a stream of 4x4 blocks runs at 69.5 cycles a block (61.4 in release 1.0), against 103 for a 1080p60 stream of 4x4 blocks (7.78 M blocks a second). Section Folded units gives the cause.

The top's testbench prints ``FIGURE cycles_per_block N`` in its workload run, and the stream bench ``tests/rdo_cluster_stream_tb.sv`` prints ``FIGURE cycles_per_block_4x4 N`` for a stream of 4x4 blocks. The figure is the mean interval between cost records over the steady part of the run, with all seven candidates enabled and every output ready. In the workload run the gaps repeat every eight blocks, so the figure is the mean of eight windows of eleven such periods (``tests/README.rst``). The lane's testbench prints ``FIGURE cycles_per_candidate N`` in the same way. The specification's limits are 224 and 256.

Lane
----

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ``rdo_lane``
     - the partition, with the units, the seven memories and a register on every port
   * - ``rdo_lane_ctrl``
     - job intake into the residual ring, result slot allocation, table load, cost report, fetch and readout, ``idle``
   * - ``rdo_fwd_transform``
     - row engine, transpose through ``u_fwd_tile_1``, column engine, residual copy into ``u_inv_tile_1``
   * - ``rdo_mac_engine``
     - the 1-D engine with ``MAC_COLUMNS`` columns, used four times
   * - ``rdo_transform_rom``
     - DCT-II, DST-VII and DCT-VIII coefficients at 4 and 8 points
   * - ``rdo_fwd_secondary``
     - forward LFNST on the low-frequency region, kernel from ``u_kernel_fwd``
   * - ``rdo_quant``
     - rate table, coefficient buffer, precompute pipeline, two-cycle add-compare-select over four states, traceback
   * - ``rdo_inv_path``
     - dequantization, inverse LFNST from ``u_kernel_inv``, inverse column and row engines, result writes
   * - ``rdo_cost``
     - SSE of the original against the reconstructed residual, cost = SSE + lambda x bits
   * - ``rdo_tile_ram``, ``rdo_result_ram``, ``rdo_kernel_ram``
     - wrappers of the memories
   * - ``rdo_macro_clock_gate``
     - clock gate of one SRAM clock pin on an ``ICGx4_ASAP7_75t_L``, used 11 times in the memory wrappers

A lane takes one candidate at a time from the top, as a header beat and 16 residual beats (4 for 4x4). The candidate then passes through the units in order, each working on a different candidate, so up to six candidates are in a lane at once. Every unit hands its candidate on with a descriptor of 43 bits, ``{slot[2:0], header[39:0]}``, where the header is the job header of :doc:`interface`.

The residual rings are credited in words, not candidates. A 4x4 tile takes 4 words and an 8x8 tile 16. ``rdo_lane_ctrl`` writes a tile into ``u_fwd_tile_0`` only when the ring has room for it. Once the column engine has finished a candidate, ``rdo_fwd_transform`` copies its tile from ``u_fwd_tile_0`` into ``u_inv_tile_1`` through the read port's idle cycles (the row engine uses 16 of every 256) and returns the words of ``u_fwd_tile_0``. It starts a copy only when ``u_inv_tile_1`` has room for it, and ``rdo_cost`` returns those words once it has read them. A ring therefore cannot be overwritten, however 4x4 and 8x8 candidates are mixed.

The copy is made late on purpose. A tile is needed from its arrival until its SSE is done, about 1,060 cycles for an 8x8 candidate at ``MAC_COLUMNS = 2`` (forward transform 530, quantizer 200, inverse passes and cost about 330). That is four candidates at one per 256 cycles, all of one regfile, and with separate inverse column and row engines it was about 1,300. Copying after the column pass splits the time between the two regfiles, about 550 cycles in ``u_fwd_tile_0`` and about 520 in ``u_inv_tile_1``, so neither ring limits the rate.

The forward column engine starts on a coefficient column as soon as the row engine has produced it, so the first coefficient leaves about 270 cycles after the row engine starts and the last about 525. The trellis waits for the whole block, because the reverse scan starts at the last coefficient, so ``rdo_quant`` holds two coefficient buffers and fills one while it quantizes the other.

The inverse path keeps both of its engines busy on both passes. Each takes half of the columns and then half of the rows, and a row starts as soon as its last column output is written. The inverse LFNST produces four outputs a cycle and the cost unit takes one sample a cycle (section Folded units). The time from a candidate's entry to its SSE is about 1,060 cycles at ``MAC_COLUMNS = 2``.

The quantizer is the hardest unit. Its loop is two register stages. The first selects, for each of the twelve options, the precomputed distortion and rates with the carried template class and budget of the option's state and adds them to that state's cost. The second compares the three options of each target state and updates the carried values. No multicycle exception is needed. A precompute pipeline ahead of the loop gives, per coefficient, the candidate levels of both quantizers, their shifted distortions and ``lm x R16`` for every template class and for bypass coding. The rate table is 1 Kbit of loaded flops.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Contents
     - Written by
     - Read by
   * - ``u_fwd_tile_0``
     - fakeregfile_64x64
     - residual tiles, ring of 64 words
     - ``rdo_lane_ctrl``
     - forward row engine, then the copy into ``u_inv_tile_1``
   * - ``u_fwd_tile_1``
     - fakeregfile_64x64
     - forward transpose, two ping-pong tiles
     - forward row engine
     - forward column engine
   * - ``u_inv_tile_0``
     - fakeregfile_64x64
     - two dequantized coefficient tiles (words 0 to 31) and two transpose tiles (32 to 63)
     - ``rdo_inv_path``
     - ``rdo_inv_path``
   * - ``u_inv_tile_1``
     - fakeregfile_64x64
     - residual copies for the SSE, ring of 64 words
     - ``rdo_fwd_transform``, after the column pass
     - ``rdo_cost``
   * - ``u_result``
     - fakeram_256x64
     - eight slots of 32 words: levels, then reconstructed residual
     - ``rdo_inv_path``
     - readout
   * - ``u_kernel_fwd``
     - fakeram_256x128
     - LFNST kernels
     - table load
     - ``rdo_fwd_secondary``
   * - ``u_kernel_inv``
     - fakeram_256x128
     - identical copy
     - table load
     - ``rdo_inv_path``

A tile is 64 values of 16 bits, 16 words of 64 bits, word ``w`` holding values ``4w`` to ``4w+3`` in raster order. The standard keeps only 8 LFNST coefficients for 4x4 and 8x8 blocks, so a kernel needs its first 8 rows. Four sets of two kernels then take 8 x (8 x 48 + 8 x 16) coefficients of 8 bits, 32,768 bits, which is one 256x128 macro. Each direction gets its own copy and each regfile has one writer. The read port of ``u_fwd_tile_0`` serves the row engine and the late copy, both inside ``rdo_fwd_transform``, and ``u_result`` is shared between its writer and the readout. Its single port serves at most 64 accesses per candidate. Slot ``s`` occupies words ``32s`` to ``32s+31``, with the levels in its words 0 to 15 (0 to 3 for 4x4) and the reconstruction in words 16 to 31 (16 to 19).

Every SRAM clock pin has a clock gate of its own in the memory's wrapper, 11 in a lane: ``rclk`` and ``wclk`` of each regfile and the clock of each RAM. A gate's enable is the enable of its port (``rd_en`` or ``wr_en`` of a regfile, the chip enable of a RAM), which also stays on the SRAM's own pin. The SRAM is therefore clocked only in the cycles in which it is accessed, and every access happens at the same edge as without the gate. The gates' test enable is the lane's ``scan_en``. The platform's regfile model has the wrong ports and its RAM models OR a write into the old word, so the project has its own behavioural models in ``models/``. Every memory reads one cycle after its read enable.

Top
---

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ``rdo_cluster``
     - the top: eight lanes, the spine logic, reset synchronizers, boundary registers
   * - ``rdo_intake``
     - residual stream into a two-block staging buffer, sampling of QP, lambda and the candidate mask at each block's first beat, closing at a block boundary while TABLE_LOAD is set
   * - ``rdo_dispatch``
     - sends each enabled candidate of the oldest staged block, in candidate order, to the lowest-numbered lane with ``job_ready`` high, on the broadcast job bus
   * - ``rdo_scoreboard``
     - up to eight blocks in flight, collection of reports, choice of the winner (least cost among eligible candidates, lower candidate on a tie), blocks leaving in arrival order
   * - ``rdo_collect``
     - fetch of the winner's slot and freeing of the others, the pipelined chain of lane result buses along the spine, the three output buffers
   * - ``rdo_regs``
     - register port handshake in ``cfg_clk``, crossing into ``clk``, register file, drain condition and table broadcast in ``clk``
   * - ``rdo_sync``, ``rdo_reset_sync``, ``rdo_clock_gate``
     - wrappers of the synchronizers, reset synchronizers and clock gates

Job bus and lane boundary
   ``job_data`` is one bus broadcast from a register to all lanes, with a ``job_valid`` for each lane. Every lane port is driven and captured by a top register, and each column's boundary registers are clocked from that column's clock tap. The lane's ``rst_n`` comes from a top register too. Reports from the eight lanes are taken by a round-robin arbiter.

Register port crossing
   All configuration lives in the ``clk`` domain. The ``cfg_clk`` side holds only the four-phase handshake. It captures ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` when ``cfg_req`` rises and raises a request level. The ``clk`` side synchronizes that level in ``rdo_sync``, performs the access from the captured fields, which are stable by then, and raises an acknowledge level with the read data held in a register. The ``cfg_clk`` side synchronizes the acknowledge, samples the read data into ``cfg_rdata`` and raises ``cfg_ack``. Both captured buses are qualified by the synchronized level.

Resets
   Each reset pin goes through ``rdo_reset_sync``, two plain flops of its own clock, so the reset asserts and releases at a clock edge. ``test_mode`` selects the pin itself in place of the synchronizer output, which keeps the reset controllable during scan. The synchronized reset drives the synchronous resets of its domain and gates ``res_ready``, the three output valids (``clk``) and ``cfg_ack`` (``cfg_clk``), so each port stops at the edge at which the logic behind it enters reset. ``cfg_rst_n`` is also synchronized into ``clk`` to abort an access in progress there. Every register clock gate (``rdo_clock_gate``) has its enable ORed with its domain's reset, so gated registers see clock edges during reset. The SRAM clock gates have no reset term and need none. An SRAM holds no reset state, and its gate passes an edge exactly when the SRAM's own enable acts on it, so during reset the SRAM sees the same accesses as without the gate.

Scan
   The design has full scan with synchronous resets, since ASAP7's scan flops have no asynchronous reset. Only the reset synchronizers and the spare flops (``doc/physical.rst``, section Spare cells) are outside the chains. Each lane has four chains. The top joins each lane's chains with those of its column partner, so ``scan_in[4c+k]`` enters chain ``k`` of ``u_lane_c`` and leaves from chain ``k`` of ``u_lane_{c+4}`` on ``scan_out[4c+k]`` (``c`` = 0 to 3). The top keeps its own ``clk`` flops in the chains of ``scan_in[16]`` to ``scan_in[18]`` and its ``cfg_clk`` flops in the chain of ``scan_in[19]``. Every clock gate, the SRAM clock gates included, takes ``scan_en`` as its test enable.

Folded units
------------

Release 1.0 gave every unit enough operators to finish a candidate well inside its 256 cycles, and several units idled most of the time (``runs/area_recovery.rst``, Unit table). Release 1.1 folds the units whose operators are used least, so that the same arithmetic runs on fewer operators over more cycles. The function, the reference model and the 8x8 rate do not change. The four engines and the trellis are busy in every cycle at the 8x8 or the 4x4 rate and stay as they are.

The target is a standard-cell area of at most 9,910 um2 at the lane's floorplan step (the ``Lane core: cells`` line of the floorplan log), 10% below release 1.0's 11,012 um2, at ``MAC_COLUMNS = 2``. The folds bring it to 9,733 um2.

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.0
     - Release 1.1
     - Latency added
   * - ``rdo_quant_precompute``
     - one coefficient a cycle, eight stages, used at most every second cycle
     - one coefficient every second cycle, in two beats (the levels of Q0, then those of Q1) through shared operators
     - none (8 cycles)
   * - inverse LFNST in ``rdo_inv_path``
     - eight outputs a cycle, 48 cycles of kernel reads per LFNST 8x8 candidate, 16 per 4x4
     - four outputs a cycle, 96 and 32 cycles
     - 32 cycles for every 8x8 candidate (``FILL_DELAY`` from 76 to 108)
   * - SSE in ``rdo_cost``
     - two samples a cycle
     - one sample a cycle, 64 cycles per 8x8 candidate and 16 per 4x4
     - 4 cycles to an 8x8 report (114 to 118)
   * - ``rdo_fwd_secondary``
     - four products a cycle, 167 cycles of kernel reads per LFNST 8x8 candidate, 35 per 4x4
     - two products a cycle, 192 and 64 cycles
     - none for 8x8 (``FINAL_DELAY`` stays 28)

Every 8x8 candidate is delayed by the same number of cycles in each folded unit, whether it uses the LFNST or not. The engines behind a unit have no spare cycle at 256 cycles a candidate, so a candidate that came later than the one before would delay every later report. The forward LFNST's last output of an 8x8 candidate is ready 23 cycles after position 31, inside the 28 that ``FINAL_DELAY`` already allowed.

Precompute
   The quantizer issues a coefficient at most every second cycle, and three cycles apart at a candidate boundary. The precompute takes a coefficient in one cycle and passes it on as two beats, so its operators serve the levels of Q0 in the first cycle and those of Q1 in the second. Its latency stays at 8 cycles, since a 4x4 candidate's bank is released only 3 cycles before the candidate two later is due. The second beat is taken from the coefficient's own valid bit, which resets with the pipeline. Assertions check that no coefficient follows another in the next cycle and that a tag's parameters are loaded the cycle before its first coefficient.

Rings
   The folds lengthen only the time that a residual copy spends in ``u_inv_tile_1``, since the copy is made once the forward column pass has finished. That time is about 520 to 540 cycles for an 8x8 candidate (510 in release 1.0). 8x8 copies enter the ring 256 cycles apart, 16 words each, so at most three are held (48 words) and a fourth would be needed only past 768 cycles. 4x4 copies enter 32 cycles apart, 4 words each, so a 4x4 stream fills the ring twice as fast as an 8x8 one, and a 4x4 copy queued behind an 8x8 one leaves about 32 cycles after it. Three 8x8 copies followed by three 4x4 copies then hold 60 of the 64 words. A copy that must wait for words only holds back the next job's admission, not the candidates already in the lane. ``u_fwd_tile_0`` is unchanged. In every lane and cluster run the ring held at most 48 words, and no copy waited outside the lane's ``stalls`` run, whose long report stalls back the lane up on purpose.

4x4 rate
   Dispatch sends each candidate to the lowest-numbered lane that is ready, and a lane stays ready until its eight slots or its ring words are used. A 4x4 block that enters an empty cluster therefore goes whole to lane 0, and candidates 5 and 6, the LFNST ones, reach one lane five cycles apart. A busy lane reports a 4x4 candidate every 43.8 cycles in release 1.0 and every 50.9 in release 1.1 (stream bench), because its LFNST candidates take longer than 32 cycles in the inverse fill stage (already 42 cycles in release 1.0) and, in release 1.1, in the forward LFNST (79 cycles from first input to last output, against 53). A block takes about 500 cycles from its first beat to its cost record, and the scoreboard holds eight blocks, so the stream settles near that latency divided by eight. ``tests/rdo_cluster_stream_tb.sv`` streams 96 4x4 blocks with all seven candidates and measures 69.5 cycles a block (61.4 in release 1.0). It fails above 103 cycles a block, the rate of a 1080p60 stream of 4x4 blocks (7.78 M blocks a second at 800 MHz).

Saturation flag
---------------

Release 1.2 added the flag by a metal revision of its routed top. Release 1.3 builds it into the top from its RTL, with the same function and register map (ID 0x5244_4F02), and :doc:`interface` specifies it:

* STATUS bit 2, SATURATED, is set by a cost record whose cost field is 2^29 - 1 and cleared by a write to STATUS or by ``rst_n``.

In the RTL the flag is one register in ``u_regs``. The top module compares the cost field at each transfer on the cost stream, as seen at the ports, and gives ``u_regs`` a one-cycle pulse at each saturated transfer, which sets the flag. A write to STATUS performed in the same cycle clears it only without that pulse. The read data takes the flag into bit 2 of STATUS. The register is an ordinary functional register of the top: the layout flow swaps it for a scan flop and stitches it into a chain like every other, and the spare cells stay unused.

Size
----

The plan estimates 27,000 cells per lane and 12,000 for the top, about 228,000 placed cells with the 56 macros. The lane's size moves most with ``MAC_COLUMNS``. Values of 2 to 4 are allowed after trial synthesis, and at 4 a candidate takes 128 cycles in each engine. The counts at each value tried are in ``runs/``.
