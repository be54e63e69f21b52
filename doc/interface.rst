Interface of the cluster and the lane
=====================================

The cluster ``rdo_cluster`` takes luma residual blocks on one stream and returns, for each block, the levels and the reconstructed residual of the winning transform candidate and a cost record. Software programs it through a request/acknowledge register port on its own clock. The arithmetic that decides the levels, the reconstruction and the cost is given in :doc:`algorithm`.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Meaning
   * - ``clk``
     - core clock, 800 MHz (1.25 ns). Every stream port is synchronous to it.
   * - ``rst_n``
     - reset of the ``clk`` domain, active low. It may fall at any time.
   * - ``cfg_clk``
     - register port clock, 200 MHz (5.0 ns), asynchronous to ``clk``.
   * - ``cfg_rst_n``
     - reset of the ``cfg_clk`` domain, active low. It may fall at any time.

``clk`` may run at 50 to 800 MHz and ``cfg_clk`` at 50 to 200 MHz, at any ratio and phase.

Each reset pin passes through a two-stage synchronizer of its own clock, so the logic enters and leaves reset at a clock edge. A reset must be held low for at least 16 cycles of its clock. The ports are gated by the same synchronized reset as the logic behind them (see `Resets`_).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``res_valid``, ``res_ready``, ``res_data``
     - in, out, in
     - 1, 1, 64
     - clk
     - residual input stream
   * - ``lvl_valid``, ``lvl_ready``, ``lvl_data``
     - out, in, out
     - 1, 1, 64
     - clk
     - levels of the winning candidate
   * - ``rec_valid``, ``rec_ready``, ``rec_data``
     - out, in, out
     - 1, 1, 64
     - clk
     - reconstructed residual of the winning candidate
   * - ``cost_valid``, ``cost_ready``, ``cost_data``
     - out, in, out
     - 1, 1, 32
     - clk
     - cost record, one per block
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 12, 32
     - cfg_clk
     - register request
   * - ``cfg_ack``, ``cfg_rdata``
     - out
     - 1, 32
     - cfg_clk
     - register acknowledge and read data
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - static in functional mode
     - scan shift enable, test mode (bypasses the reset synchronizers)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20, 20
     - clk or cfg_clk
     - scan chains (``scan_out`` is low in the RTL and driven once the chains are stitched)

``scan_en`` and ``test_mode`` are held at 0 in functional use.

Every stream uses the usual handshake. A beat transfers at a rising edge of ``clk`` where both valid and ready are high, and a sender holds its beat with valid high until the transfer. The cluster's output valids do not depend on the matching ready.

Residual input
--------------

A block is 4 beats (4x4) or 16 beats (8x8). Each beat carries four samples in raster order, so beat ``b`` holds samples ``4b`` to ``4b+3`` of the block, where sample ``i`` sits at row ``i / N`` and column ``i % N`` of an ``N`` x ``N`` block.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[10:0]``, ``[21:11]``, ``[32:22]``, ``[43:33]``
     - samples ``4b`` to ``4b+3``, two's complement, -1024 to 1023
   * - ``[44]``
     - size: 1 for 8x8, 0 for 4x4
   * - ``[46:45]``
     - LFNST set (0 to 3), from the block's intra mode
   * - ``[47]``
     - LFNST transpose flag, set when the intra mode is above 34
   * - ``[63:48]``
     - reserved, ignored

Bits ``[63:44]`` are the block's tag. They are read only on the block's first beat and ignored on the others. The first beat after reset is a block's first beat, and each block's length follows from its size bit, so blocks must be sent whole and back to back in the order of their beats. ``res_valid`` may be low between the beats of a block.

QP, lambda and the candidate mask are sampled when a block's first beat transfers. A register write applies to the block if the ``clk`` side performs it at or before the edge at which that beat transfers.

Outputs
-------

Blocks leave in the order in which their first beats arrived, on each of the three output streams. Each stream has its own buffer of one 8x8 block. A block is read out of its lane only when every level and reconstruction beat and the cost record of the previous block have transferred. Within a block the streams run independently, and the order of beats between them is free. A stalled stream therefore lets the other two finish the block in hand, and none of the three starts the next block until the stalled one has finished it.

Levels (``lvl_data``)
   4 beats (4x4) or 16 beats (8x8). Beat ``b`` holds the levels of scan positions ``4b`` to ``4b+3``, position ``n`` at bits ``[16(n%4)+15 : 16(n%4)]``, as 16-bit two's complement. Scan positions are those of :doc:`algorithm`.

Reconstruction (``rec_data``)
   4 or 16 beats. Beat ``b`` holds reconstructed residual samples ``4b`` to ``4b+3`` in raster order, sample ``i`` at bits ``[16(i%4)+15 : 16(i%4)]``, as 16-bit two's complement.

Cost record (``cost_data``)
   One beat per block.

   .. list-table::
      :header-rows: 1

      * - Bits
        - Field
      * - ``[28:0]``
        - cost of the winner, saturated at 2^29 - 1
      * - ``[31:29]``
        - number of the winning candidate (0 to 6)

The winner is the eligible candidate of least cost, compared at the full 33-bit width of the lanes' reports. A tie goes to the lower candidate number. Candidate 0 is always evaluated and always eligible, so every block has a winner. The candidate number tells the entropy coder which ``mts_idx`` or ``lfnst_idx`` to code.

.. list-table:: Candidates
   :header-rows: 1

   * - Number
     - Horizontal
     - Vertical
     - Secondary
     - Syntax
   * - 0
     - DCT-II
     - DCT-II
     - none
     - mts_idx 0, lfnst_idx 0
   * - 1
     - DST-VII
     - DST-VII
     - none
     - mts_idx 1
   * - 2
     - DCT-VIII
     - DST-VII
     - none
     - mts_idx 2
   * - 3
     - DST-VII
     - DCT-VIII
     - none
     - mts_idx 3
   * - 4
     - DCT-VIII
     - DCT-VIII
     - none
     - mts_idx 4
   * - 5
     - DCT-II
     - DCT-II
     - kernel 0 of the block's set
     - lfnst_idx 1
   * - 6
     - DCT-II
     - DCT-II
     - kernel 1 of the block's set
     - lfnst_idx 2

Register port
-------------

An access is a four-phase handshake on ``cfg_clk``. The master raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` and holds them stable. The cluster raises ``cfg_ack`` once the access is done, with ``cfg_rdata`` valid for a read while ``cfg_ack`` is high. The master then lowers ``cfg_req`` and the cluster lowers ``cfg_ack``. A new request may be raised only after ``cfg_ack`` has fallen. Only one access is outstanding at a time, so accesses are performed in the order issued. A write takes effect on the ``clk`` side before it is acknowledged.

All configuration state is held in the ``clk`` domain. The ``clk`` side performs an access, and sets TABLE_LOAD for a write that then waits for the drain, within one ``cfg_clk`` and five ``clk`` cycles after ``cfg_req`` rises. ``cfg_ack`` of a simple access rises within four ``cfg_clk`` cycles after that. Two kinds of write wait there until the cluster is drained (see `Table load window`_). These are a write to CTRL with TABLE_LOAD = 1, even when TABLE_LOAD is already set, and a table write made while TABLE_LOAD is set. Reads do not wait.

.. list-table:: Registers (word addresses)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - RW
     - 0x1
     - ``[0]`` TABLE_LOAD: closes intake and opens the table load window
   * - 0x001
     - QP
     - RW
     - 0x00
     - ``[5:0]`` qP of the luma blocks, 0 to 63
   * - 0x002
     - LAMBDA
     - RW
     - 0x000000
     - ``[23:0]`` lambda in units of 1/16
   * - 0x003
     - CAND_MASK
     - RW
     - 0x7F
     - ``[6:0]`` bit ``c`` enables candidate ``c``. Bit 0 is read-only 1.
   * - 0x004
     - STATUS
     - RO, write clears ``[2]``
     - 0x3
     - ``[0]`` DRAINED: no block is being received, staged or evaluated in a lane, and every accepted block has been scored. A block counts from the transfer of its first beat, and scored blocks that wait for their outputs may remain. ``[1]`` EMPTY: no block is anywhere in the cluster, output buffers included. ``[2]`` SATURATED (see `Saturation flag`_): a cost record with a saturated cost has transferred since the bit was last cleared.
   * - 0x005
     - DROPPED
     - RO, write clears
     - 0x0000
     - ``[15:0]`` table writes dropped because TABLE_LOAD was clear, saturating at 0xFFFF
   * - 0x006
     - ID
     - RO
     - 0x5244_4F02
     - identification and version. Releases 1.0 and 1.1 and the base of release 1.2 read 0x5244_4F01.
   * - 0x200 to 0x21F
     - RATE
     - WO
     - none
     - rate table, four bytes a word (byte ``4w+j`` of the table at bits ``[8j+7:8j]`` of word ``w``)
   * - 0x400 to 0x7FF
     - KERNEL
     - WO
     - none
     - LFNST kernel memory, see below

Unused bits read as 0 and writes to them are ignored. A read of a write-only or unused address returns 0 at once. A write to an unused or read-only address other than DROPPED and STATUS is acknowledged and has no effect.

Kernel memory
   Address ``0x400 + 4a + p`` is part ``p`` (bits ``[32p+31:32p]``) of the 128-bit kernel word ``a`` (0 to 255). Each part write takes effect on its own, so the four parts may be written in any order. Kernel ``K = 2 x set + k`` (``k`` = 0 for candidate 5, 1 for candidate 6) occupies words ``32K`` to ``32K+31``. Row ``r`` (0 to 7) of kernel ``K`` is words ``32K + 4r + w``. Words ``w`` = 0 to 2 hold coefficients ``16w`` to ``16w+15`` of row ``r`` of the 48-input kernel of 8x8 blocks, coefficient ``j`` at bits ``[8(j%16)+7 : 8(j%16)]``. Word ``w`` = 3 holds the 16 coefficients of row ``r`` of the 16-input kernel of 4x4 blocks, coefficient ``j`` at bits ``[8j+7:8j]``. Coefficients are 8-bit two's complement.

Rate table
   128 bytes, each an unsigned rate in units of 1/16 bit. Their meaning is in :doc:`algorithm`. Bytes 112 to 127 are not used, and writes to them are accepted like any other table write.

Saturation flag
---------------

STATUS bit 2 came with ID 0x5244_4F02, by a metal revision in release 1.2 and from the RTL since release 1.3. A design that reads ID 0x5244_4F01 reads the bit as 0 and ignores a write to STATUS.

SATURATED is held in the ``clk`` domain and changes only at ``clk`` edges, as follows.

* It is set at the edge at which a cost record whose cost field ``cost_data[28:0]`` equals 2^29 - 1 transfers, that is, with ``cost_valid`` and ``cost_ready`` both high. It reads 1 from the next cycle on. The field holds 2^29 - 1 when the winner's cost is at or above that value.
* It is cleared at the edge at which the ``clk`` side performs a write to STATUS, whatever the data.
* A saturated record that transfers at the same edge as the clearing write leaves the bit set, so a record is never lost to a clear.
* ``rst_n`` clears it. ``cfg_rst_n`` alone leaves it as it is.

A read of STATUS returns the bit as it stands at the edge at which the ``clk`` side performs the read, before any change at that edge. A read whose ``cfg_req`` rises after the record's transfer therefore returns 1, unless a clear or ``rst_n`` has come between. The outcome of every way in which the bit's events can meet is in `Where requests meet`_.

Table load window
-----------------

The rate table and the kernels change only inside the load window, so that every block is scored with one complete set of tables.

1. Software writes CTRL with TABLE_LOAD = 1. From the next block boundary on, ``res_ready`` stays low. A block whose first beat has transferred by the edge at which the write is performed is received in full and processed with the old tables.
2. The write is acknowledged once the cluster is drained: intake is closed at a block boundary, the staging buffer and the job bus are empty, every lane is idle, and every block accepted before the write has been reported by all its lanes. Blocks that are scored and wait for their outputs may remain. Staged blocks are dispatched only as the scoreboard frees entries, so while eight blocks wait for stalled outputs the acknowledge also waits for the outputs.
3. Table writes are then performed. A table write made while TABLE_LOAD is set also waits until the cluster is drained, so it cannot meet a block in a lane, even after a ``cfg_rst_n`` that cut short the acknowledge of step 2.
4. Software writes CTRL with TABLE_LOAD = 0. The write is acknowledged at once and intake reopens.

A table write made while TABLE_LOAD is clear is dropped, acknowledged and counted in DROPPED. Writes to QP, LAMBDA and CAND_MASK are allowed at any time, inside the window too.

Resets
------

``rst_n`` alone
   Every block in the cluster is dropped: partly received blocks, staged blocks, candidates in the lanes, scored blocks and the contents of the output buffers. A block being sent on an output stream is cut short at the reset edge. CTRL, QP, LAMBDA, CAND_MASK and DROPPED return to their reset values, so TABLE_LOAD is set and intake stays closed. The tables are not guaranteed to keep their contents. Software must reload all configuration, tables included, and then clear TABLE_LOAD. After power-up the same applies, so no block is accepted before the first configuration.

   ``res_ready`` and the three output valids are low from the clock edge at which the synchronized ``rst_n`` asserts until the logic has left reset. A transfer completed before that edge counts as transferred on both sides and is dropped with the rest. After the reset, the first beat accepted is a block's first beat.

   The register port keeps running. An access that is issued during the reset, or that the ``clk`` side has not yet acknowledged when ``rst_n`` asserts, is performed after the reset. A read then returns the reset value and a write takes effect after the reset. An access that the ``clk`` side had already acknowledged completes with its result from before the reset if the ``cfg_clk`` side has seen the acknowledge, and is otherwise performed again after the reset. Software can't tell the two apart.

   Note that a write of CTRL with TABLE_LOAD = 0 that is performed again in this way reopens intake on the reset configuration. To avoid this, assert ``rst_n`` only while no access is outstanding, or together with ``cfg_rst_n``.

``cfg_rst_n`` alone
   ``cfg_ack`` is low from the clock edge at which the synchronized ``cfg_rst_n`` asserts. The reset is also synchronized into ``clk``, where it returns an access in progress to idle and clears the acknowledge. An aborted write to CTRL has already set TABLE_LOAD. A table write that waits for the drain is not performed, unless the ``clk`` side sees the cluster drained in the cycle before the reset takes effect there. The registers, the tables, the blocks in the cluster and the stream traffic are unaffected.

   An access that was in flight when ``cfg_rst_n`` asserted may or may not have been performed, and software must not assume either. Any register write can be repeated with the same result, except that a repeated table write made while TABLE_LOAD is clear counts twice in DROPPED, and that a repeated write to STATUS also clears a saturation that arrived after the first. Software therefore reads STATUS again before it repeats such a write.

   After the reset, the ``cfg_clk`` side ignores ``cfg_req`` until it reads the ``clk`` side's acknowledge low. The first request can be taken at the fourth ``cfg_clk`` edge after the synchronized reset releases, or later while the ``clk`` side still shows an acknowledge. A request raised before then is held by the master and taken at that point, so the first access after the reset gets its own acknowledge and data.

Both resets
   With both resets asserted, no access survives. The ``cfg_clk`` side drops its request while the ``clk`` side's access sequence is held in reset by the synchronized ``cfg_rst_n``. The two resets may be released in either order, and an access issued before ``rst_n`` is released waits and is performed after it. At power-up both resets must be asserted, each for at least 16 cycles of its clock with that clock running, since every reset in the cluster is synchronous.

Where requests meet
-------------------

Two requests can meet on one register, buffer or lane, and a request can meet a reset. The outcome of each such case at the cluster's ports is given below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A register write followed by a read of the same address
     - The read returns the value written, in the read format of the register. QP reads its bits ``[5:0]``, CAND_MASK reads bit 0 as 1 and DROPPED reads 0 after its write. The write has taken effect before its acknowledge, so it precedes every later access.
   * - QP, LAMBDA or CAND_MASK written while blocks flow
     - A block takes the new value if its first beat transfers at or after the edge at which the ``clk`` side performs the write. Blocks received before that keep the values sampled at their first beats, in the staging buffer and in the lanes. The register port is asynchronous to the stream, so a value meant for a given block is written before that block is sent or while intake is closed.
   * - Several lanes with ``job_ready`` high
     - The next candidate goes to the lowest-numbered of them.
   * - Reports from several lanes in the same cycle
     - They are taken one at a time in round-robin order, starting after the lane taken last, at most one every three cycles. A waiting report is held at the lane boundary. The winner does not depend on the order of the reports.
   * - Two candidates of a block with equal cost
     - The lower candidate number wins.
   * - An MTS or LFNST candidate with no nonzero level beyond scan position 0
     - Not eligible. It is evaluated and reported, and never wins.
   * - A later block scored before an earlier one
     - It waits. Blocks leave in the order of their first beats.
   * - The output streams stalled against each other
     - Each stream can finish the block in hand. No stream starts the next block until the block in hand has left all three. The order of beats between the streams within a block is free.
   * - Mixed 4x4 and 8x8 blocks
     - Allowed in any order. Outputs keep the input order.
   * - TABLE_LOAD set while a block arrives
     - A block whose first beat has transferred by the edge at which the write is performed is completed and processed with the old tables. If that beat transfers at that same edge, ``res_ready`` is low for one cycle before the rest of the block is taken. See `Table load window`_.
   * - A write of CTRL with TABLE_LOAD = 1 while TABLE_LOAD is set
     - It waits for the drain again and is then acknowledged.
   * - A table write with TABLE_LOAD clear
     - Acknowledged without waiting and not sent to the lanes. DROPPED counts it and stays at 0xFFFF once there.
   * - A read of a table address
     - Returns 0 at once, whatever TABLE_LOAD holds, and is not counted.
   * - A read of STATUS while blocks flow
     - STATUS gives the state at one ``clk`` edge during the access. Whether a block that arrives or leaves near that edge is seen is free.
   * - A beat or an access in the first cycles after ``rst_n``
     - ``res_ready`` stays low, because TABLE_LOAD is set. An access crosses the request synchronizer and is performed on the reset values. A table write is performed without delay, since the empty cluster counts as drained, and the lanes take it even if their units are still leaving reset.
   * - An access in the first cycles after ``cfg_rst_n``
     - Held off until the ``cfg_clk`` side reads the acknowledge low, then performed normally. See `Resets`_.
   * - ``rst_n`` during a register access
     - Performed again after the reset, or completed with its result from before the reset if its acknowledge had already reached the ``cfg_clk`` side. See `Resets`_.
   * - ``cfg_rst_n`` during stream traffic or during an access
     - The traffic and the ``clk`` domain registers are unaffected. The access is aborted, and may or may not have been performed. See `Resets`_.
   * - A saturated cost record and a write to STATUS at the same edge
     - SATURATED is 1 after the edge. The set wins.
   * - A saturated cost record and a write to STATUS at different edges
     - The later of the two decides. Seen from the ports, whether a write that is in flight while records transfer clears a record that transfers near the edge of the write is free. Software writes STATUS only after a read that returned SATURATED = 1. A saturated record that transfers between that read and the clearing write is then merged with the one already seen, and is not seen again.
   * - A saturated cost record and a read of STATUS at the same edge
     - The read returns the bit from before the edge. The next read returns 1, unless a clear or ``rst_n`` comes between.
   * - A write to STATUS followed by a read of STATUS
     - The read returns SATURATED = 0 unless a saturated record has transferred since the edge of the write. Only one access is outstanding, so the two never overlap.
   * - ``rst_n`` and a saturated record or a write to STATUS
     - SATURATED is 0 once the synchronized reset asserts, whatever transferred or was written at earlier edges, and ``cost_valid`` is low while the reset lasts, so no record can set it then. The first read issued after the reset ends returns STATUS = 0x3. A read that the ``clk`` side performed before the reset may still complete during it with its value from before the reset (see `Resets`_).
   * - ``cfg_rst_n`` and SATURATED
     - The bit keeps its value and records still set it. A write to STATUS that the reset aborts may or may not have cleared it, like any aborted write. The first read after the reset returns the bit as it stands.
   * - A request on both the register port and a stream
     - Independent. Only the rules above link them.

Lane ports
----------

The lane ``rdo_lane`` is a hardened partition. Every lane port is registered inside the lane near its pin, and the top drives and captures each one from a register. The lane's reset ``rst_n`` is synchronous and comes from a register at the top. Inside the lane it passes three registers, so the lane's outputs take their reset values from the fourth cycle after ``rst_n`` is low at the pin, and a report or result word can still leave before that.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``job_valid``, ``job_ready``, ``job_data``
     - in, out, in
     - 1, 1, 64
     - one candidate: a header beat, then 16 (8x8) or 4 (4x4) residual beats
   * - ``load_valid``, ``load_addr``, ``load_data``
     - in
     - 1, 11, 32
     - table write, no handshake
   * - ``rpt_valid``, ``rpt_ready``, ``rpt_data``
     - out, in, out
     - 1, 1, 43
     - cost report, one per job
   * - ``fetch_valid``, ``fetch_ready``, ``fetch_slot``, ``fetch_keep``
     - in, out, in, in
     - 1, 1, 3, 1
     - read out or free a result slot
   * - ``out_valid``, ``out_ready``, ``out_data``, ``out_last``
     - out, in, out, out
     - 1, 1, 64, 1
     - result words of a fetched slot
   * - ``idle``
     - out
     - 1
     - no job in the lane's pipeline and no report waiting. Falls in the second cycle after a header at the pins, and rises in the cycle after the ``rpt_valid`` of the last report.
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan chains

.. list-table:: Job header (first beat of a job)
   :header-rows: 1

   * - Bits
     - Field
   * - ``[2:0]``
     - block tag (the top's scoreboard entry)
   * - ``[5:3]``
     - candidate number
   * - ``[6]``
     - size: 1 for 8x8
   * - ``[8:7]``
     - LFNST set
   * - ``[9]``
     - LFNST transpose flag
   * - ``[15:10]``
     - QP
   * - ``[39:16]``
     - lambda
   * - ``[63:40]``
     - zero

Residual beats of a job have the layout of ``res_data[43:0]``. Bits ``[63:44]`` are zero.

Because both ends of every lane port are registers, the lane's handshakes have a ready latency of two cycles. For ``rpt``, ``fetch`` and ``out``, valid may be high in cycle ``t`` only if ready was high at the pins in cycle ``t-2``, and every cycle with valid high carries one beat, which the receiver takes. A receiver therefore lowers ready while it still has room for the two beats that may follow.

The job port works on whole jobs. ``job_ready`` is high while the lane has a free result slot and room for an 8x8 tile in its residual ring. A header may be sent in cycle ``t`` only if ``job_ready`` was high in cycle ``t-2``, and the job's residual beats then follow in consecutive cycles with ``job_valid`` high, all of which the lane takes. The lane lowers ``job_ready`` within two cycles of a header when it can't take another job. Since a job is at least five beats long, a header always sees a ``job_ready`` that reflects the previous job. The lane evaluates its jobs in the order received and reports them in that order.

.. list-table:: Cost report
   :header-rows: 1

   * - Bits
     - Field
   * - ``[2:0]``
     - result slot
   * - ``[5:3]``
     - candidate number
   * - ``[8:6]``
     - block tag
   * - ``[9]``
     - eligible
   * - ``[42:10]``
     - cost, saturated at 2^33 - 1

Each fetch beat is one command. A fetch with ``fetch_keep`` = 1 streams the slot on ``out_*`` and then frees it: for an 8x8 job the 16 level words followed by the 16 reconstruction words, for a 4x4 job 4 and 4, in the formats of ``lvl_data`` and ``rec_data``. ``out_last`` marks the final word. It frees the slot at the latest in the cycle in which ``out_last`` is at the pins. A fetch with ``fetch_keep`` = 0 frees the slot with no output. The top fetches only slots that have been reported and not yet freed, and at most one fetch is in progress in a lane. A fetch with ``fetch_keep`` = 1 is in progress until its ``out_last``.

Table writes reach the lanes on ``load_*`` only inside the load window, while every lane is idle, and at most once every four cycles. ``load_addr[10]`` selects the kernel memory (1) or the rate table (0). For the kernel memory ``load_addr[9:0]`` is ``cfg_addr[9:0]``, and for the rate table ``load_addr[4:0]`` is the word number.

Requests meet inside a lane in the cases below. The result memory has one port, shared by the result writes and the readout.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A result write and a readout read in the same cycle
     - The write takes the port, and the read follows in the next cycle without a write. ``out_valid`` can therefore drop between the words of a slot.
   * - A job header and a fetch that frees a slot in the same cycle
     - The header takes the lowest slot that was free before that cycle. A slot freed by a fetch with ``fetch_keep`` = 0 in cycle ``f`` can be taken by a header from cycle ``f + 2`` on.
   * - A table write in the first cycles after the lane's ``rst_n`` rises
     - Taken. Its valid is cleared only while the pin is low, and the load path behind it has no reset.
   * - A table write while the lane is not idle
     - Not allowed, and the top sends none, because the tables would change under a candidate.
