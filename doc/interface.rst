Clinker-VPE interface description
=================================

The engine has an input and an output tone-vector stream in each direction, an error stream from the backchannel handler, a register port on its own clock and the test ports. Everything except the register port is synchronous to the rising edge of ``clk_core``. The register port is synchronous to ``clk_reg``, which is asynchronous to ``clk_core``. The arithmetic, the pipelines and the reasons behind the rules below are given in the Clinker-VPE specification.

A transfer on a valid and ready stream takes place at a rising clock edge at which both valid and ready are high. Every ready and valid output of the engine comes from a flop. A source that raises valid holds it, and holds first and data, until the transfer.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 12 48

   * - Port
     - Dir
     - Bits
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 889 ps.
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Core reset, active low.
   * - ``clk_reg``
     - in
     - 1
     -
     - Register clock, 10 ns.
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - Register port reset, active low.
   * - ``ds_in_valid``, ``ds_in_ready``
     - in, out
     - 1, 1
     - core
     - Downstream input handshake.
   * - ``ds_in_first``
     - in
     - 1
     - core
     - Marks tone 0 of a downstream symbol.
   * - ``ds_in_data``
     - in
     - 96
     - core
     - Downstream input vector.
   * - ``ds_out_valid``, ``ds_out_ready``
     - out, in
     - 1, 1
     - core
     - Downstream output handshake.
   * - ``ds_out_first``
     - out
     - 1
     - core
     - Copy of the input's first flag.
   * - ``ds_out_data``
     - out
     - 96
     - core
     - Precoded downstream vector.
   * - ``us_in_*``, ``us_out_*``
     - as ``ds``
     - as ``ds``
     - core
     - Upstream input and post-compensated output, as downstream.
   * - ``err_valid``, ``err_ready``
     - in, out
     - 1, 1
     - core
     - Error stream handshake.
   * - ``err_first``
     - in
     - 1
     - core
     - Marks sample 0 of a report.
   * - ``err_data``
     - in
     - 39
     - core
     - Error sample.
   * - ``reg_req``, ``reg_ack``
     - in, out
     - 1, 1
     - reg
     - Four-phase register handshake.
   * - ``reg_write``
     - in
     - 1
     - reg
     - 1 for a write, 0 for a read.
   * - ``reg_addr``
     - in
     - 16
     - reg
     - Word address.
   * - ``reg_wdata``, ``reg_rdata``
     - in, out
     - 32, 32
     - reg
     - Write and read data.
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, also the test enable of all clock gates.
   * - ``test_mode``
     - in
     - 1
     -
     - Holds both internal resets released for scan.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 96, 96
     -
     - Scan chains.

Line k of a tone-vector is ``data[24k+23:24k]``, with I in bits 11 to 0 and Q in bits 23 to 12 of the group, each in two's complement. The I/O timing budgets are given in the specification under port budgets, and the pin edges under floorplan.

Tone-vector streams
-------------------

Downstream vectors are multiplied by the tone's precoder and upstream vectors by its post-compensation inverse. The ingress keeps one tone count for each direction. A vector with ``_first`` set is tone 0, and each later vector of that direction is the next tone. The count wraps from 511 to 0. Tone t is processed by lane t mod 4. The engine accepts at most one vector per cycle over both inputs together, and with both output readies high it delivers one per cycle.

Results leave in the order in which their vectors were transferred, over both directions together. The result of a downstream vector is presented on ``ds_out`` and the result of an upstream vector on ``us_out``, with ``_first`` copied from the input. Because the order is shared, a stalled output also holds back results of the other direction. An output keeps valid, first and data stable until the transfer, and a new result can be presented at the edge of a transfer. ``ds_out_ready`` and ``us_out_ready`` act in the same cycle. Nothing else in the engine responds to an input within the cycle.

With the output ready high, a result leaves 16 cycles after its vector, counted from the edge that transfers the vector to the edge that transfers the result. The bound is 16. A vector that would reach its lane fewer than four cycles after the lane's previous vector, as after a short symbol ended by ``_first``, waits up to six cycles more. With the output ready high, every result leaves within 22 cycles of its vector.

The input readies are low while the core is in reset, while the lanes initialize their coefficients, from the start of a memory test until its end, while the output buffer has no free entry, and while the ingress is serving the other direction.

Direction changes
~~~~~~~~~~~~~~~~~

The ingress serves one direction at a time, and at most one of ``ds_in_ready`` and ``us_in_ready`` is high in any cycle. It turns to the other direction when a vector waits there (valid high and ready low) and either the served direction has just transferred tone 511 or the served input offers no vector. When the served input offers no vector and a vector waits on the other input, that input's ready rises within four cycles unless another condition for a low ready holds. Each direction keeps its tone count across a change. A direction resumed without ``_first`` continues its count, and one resumed with ``_first`` starts again at tone 0. An incomplete symbol followed by a symbol of the other direction therefore does not deadlock the ingress. After a reset, while neither direction has had a vector with ``_first``, it also turns whenever a vector waits on the other input. While the other direction waits, the served ready may fall on alternate cycles before tone 511, so that the change follows the end of the symbol.

Error stream
------------

``err_data`` holds one sample as {flag[38], exponent[37:32], Q[31:16], I[15:0]}. I and Q are two's complement and the exponent is unsigned. The flag is clear for a line and tone that must not be corrected. A report has 2048 samples in tone order, with lines 0 to 3 of each tone, and ``err_first`` marks sample 0. The matrix bit and probe codes in REPORT_SETUP are latched at the transfer of the ``err_first`` sample and belong to that report. REPORT_SETUP can be rewritten for the next report while this one is processed. A sample with ``err_first`` that arrives before a report is complete restarts the fill of that report, and the samples before it are discarded. After a complete report, samples are dropped until one with ``err_first`` arrives.

A complete report is processed while CONTROL bit 0 is set. The tones are taken in order, a tone whose four flags are all clear is skipped, and the update of tone t goes to lane t mod 4. Complete reports wait while CONTROL bit 0 is clear. The buffer holds one report being filled and one complete report.

``err_ready`` is registered. It is low while the core is in reset, from the start of a memory test until its end, when the buffer reads leave no cycle for a fill, and when both halves of the buffer hold complete reports. No sample is lost when it falls. After a core reset and after a memory test, samples are accepted and dropped until one with ``err_first`` set arrives.

Register port
-------------

An access is a four-phase handshake on ``clk_reg``. The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable. The engine performs the access and raises ``reg_ack``, and for a read ``reg_rdata`` holds the value while ``reg_ack`` is high. The host then drops ``reg_req``, and the engine drops ``reg_ack``. The host raises a new request only after ``reg_ack`` is low. Addresses from 0x8000 up are served in the ``clk_reg`` domain. All other addresses cross to the core clock. A read returns the value that the register held in one core cycle between the request and the acknowledge. Unused addresses read 0 and ignore writes, and every access is acknowledged.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 18 8 12 48

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x56504531
     - Engine identifier.
   * - 0x0001
     - CONTROL
     - RW
     - 0
     - [0] track_enable. Complete reports are processed while it is set.
   * - 0x0002
     - STATUS
     - RO
     - 0x1
     - Fields below.
   * - 0x0003
     - STEP
     - RW
     - 0
     - [15:0] unsigned step of the correction.
   * - 0x0004
     - REPORT_SETUP
     - RW
     - 0
     - [0] matrix to correct, [15:8] probe codes, line k at [9+2k:8+2k].
   * - 0x0005
     - UPDATE_COUNT
     - RO
     - 0
     - Updates written in all lanes, wrapping at 2^32.
   * - 0x0006
     - DROP_COUNT
     - RO
     - 0
     - Updates dropped as singular, wrapping at 2^32.
   * - 0x0008
     - BIST_CONTROL
     - WO
     -
     - [0] write 1 to start a memory test.
   * - 0x0009
     - BIST_RESULT
     - RO
     - 0
     - [17:0] fail bits of the last test.
   * - 0x0010
     - COEF_SELECT
     - RW
     - 0
     - [8:0] tone t, [12] matrix.
   * - 0x0011
     - COEF_COMMAND
     - WO
     -
     - [0] load, [1] commit.
   * - 0x0020 to 0x002F
     - COEF_DATA
     - RW
     -
     - Staging word 4r+k, coefficient k of row r, as {Q[31:16], I[15:0]}.
   * - 0x8000
     - PORT_STATUS
     - RO
     -
     - [0] core in reset. Served on ``clk_reg``.

Writes to read-only registers are ignored, and write-only registers read 0. Bits outside a register's fields read 0 and ignore writes. The core registers and counters return to their reset values on a core reset. PORT_STATUS bit 0 is set within four ``clk_reg`` cycles after ``rst_core_n`` falls, also for a pulse between two ``clk_core`` edges, and cleared within four ``clk_reg`` cycles after the core has left reset and counted 64 ``clk_core`` cycles. PORT_STATUS is the only register that answers while the core is in reset.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Bit
     - STATUS field
     - Meaning
   * - 0
     - initializing
     - A lane is writing identity coefficients, after a reset or a memory test.
   * - 1
     - bist_busy
     - A memory test is draining the engine, running or restoring the coefficients.
   * - 2
     - bist_done
     - A memory test has ended. Cleared by the next start and by a core reset.
   * - 3
     - bist_fail
     - Any bit of BIST_RESULT is set.
   * - 4
     - report_pending
     - A complete report waits or is being processed.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - BIST_RESULT bits
     - Macro
   * - 4k+r
     - Lane k, coefficient bank r (row r).
   * - 16
     - Error buffer SRAM A, lines 0 and 1.
   * - 17
     - Error buffer SRAM B, lines 2 and 3.

Coefficient access
~~~~~~~~~~~~~~~~~~

Each lane has a staging register of 16 coefficient words. COEF_SELECT picks the tone t, and so the lane t mod 4 whose staging register COEF_DATA reaches, and the matrix (0 for the precoder, 1 for the post-compensation inverse). Writing 1 to COEF_COMMAND bit 0 loads the four rows of the selected tone and matrix into staging. Writing 1 to bit 1 commits staging to those four rows in one bank write. A command with both bits set performs the load, and one with neither completes at once with no effect. COEF_DATA accesses and commands are acknowledged when the lane has finished them. A matrix is read by a load followed by 16 COEF_DATA reads, and written by 16 COEF_DATA writes, or a load and some writes, followed by a commit. The staging register is not reset, a memory test leaves it unchanged, and it keeps its contents when COEF_SELECT changes to another tone of the same lane.

Coefficient accesses share the update bus with the tracking controller. The register file takes the bus only between two requests. Coefficient accesses wait without acknowledge while a lane initializes, and during a memory test as listed under requests that meet.

Memory test
~~~~~~~~~~~

Writing 1 to BIST_CONTROL bit 0 starts a March C- test of all 18 macros at the core clock. The test first drains the engine. The inputs stop accepting vectors and error samples, and vectors and updates already in the lanes complete. Results in the output buffer are kept through the test and leave when their outputs are ready. The test does not wait for them. Once the engine is quiet the test runs, then every lane writes identity coefficients, and the error buffer and request queues are emptied. STATUS bit 1 is high from the start until the end, and bit 2 rises at the end. BIST_RESULT is cleared at the start and holds the fail bits from the end of the test.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests
     - Outcome
   * - A vector of a tone and an update of that tone's matrix
     - Order free. The vector is multiplied either by the matrix before the update or by the one after it, never by a mixture, because the four rows are read in one cycle and written in one cycle.
   * - Two updates of one tone and matrix
     - In order. The second starts after the first is written and corrects its result.
   * - Updates of one tone for different matrices
     - Independent.
   * - A load and an update of the same tone and matrix
     - Order free. A load waits for an update that has started to be written, and no update of that tone and matrix starts while a load is pending. Staging receives the matrix either before or after the update, never a mixture.
   * - A commit and an update of the same tone and matrix
     - Order free. A commit waits for an update that has started, and then replaces its result. An update that starts after the commit corrects the committed rows.
   * - COEF_DATA writes and updates
     - Independent, since staging is not a coefficient bank. Matrices are written only as whole tones by a commit.
   * - Downstream and upstream vectors
     - One direction at a time, changed as described under direction changes.
   * - A ``_first`` vector that ends a short symbol
     - Accepted in order. It is released to its lane four cycles after that lane's previous vector at the earliest, and the ready falls while it waits.
   * - Error fills and buffer reads
     - Reads first. ``err_ready`` falls while a fill has no free cycle, and no sample is lost.
   * - A REPORT_SETUP write and the ``err_first`` sample of a report
     - The report takes the setup held at the edge that transfers its ``err_first`` sample. A write acknowledged before that transfer applies to the report.
   * - A STEP write while a report is processed
     - The tone from which the new step applies is free. Since the two line pairs of a tone are read in consecutive cycles, that tone can use the old step on one pair and the new step on the other. STEP is written while STATUS bit 4 is low to avoid this.
   * - CONTROL bit 0 cleared while a report is processed
     - Processing stops after the tone being read and resumes with the next tone when the bit is set again.
   * - Coefficient access and update requests on the update bus
     - The request on the bus finishes both beats first, and the coefficient access follows.
   * - A memory test start during traffic
     - The engine drains first, as described under memory test. Updates already formed are written and counted, and the rest of the report being processed is discarded. After the test all matrices are identity, the error buffer is empty and the fill waits for ``err_first``. The tone counts of the ingress are kept.
   * - Coefficient access during a memory test
     - An access that arrives from the start until the identity write ends waits without acknowledge and is performed afterwards. One that had started before the start finishes before the test.
   * - A second memory test start
     - Ignored while a test is running.
   * - Register access during a core reset
     - Core addresses wait without acknowledge until the core has left reset, except an access that the core completed before the reset, which can be acknowledged during it. PORT_STATUS is served. The reset interrupts every access to a core address whose ``reg_req`` rose before ``rst_core_n`` fell or less than one ``clk_reg`` cycle after, unless PORT_STATUS bit 0 was already 1 at the first ``clk_reg`` edge with ``reg_req`` high. An access whose ``reg_req`` rose five or more ``clk_reg`` cycles after ``rst_core_n`` fell is a new access. An access that the reset interrupts is then acknowledged. A coefficient access (COEF_DATA, or COEF_COMMAND with bit 0 or 1 set) took effect before the reset or has none, and its read returns 0 or the word read before the reset. Any other write leaves its register at the reset value or at the written value, and any other read returns the register's value from before the reset or from after it.
   * - Register access around a register reset
     - See resets.

Resets
------

The two resets act independently. A reset is asserted asynchronously and released synchronously inside the engine.

A core reset takes effect at the first ``clk_core`` edge after ``rst_core_n`` falls, and from then on the input readies and ``err_ready`` are low. A core reset alone drops all vectors, samples and updates in flight, including any transferred at that edge, and empties the error buffer and the request queues. It returns the core registers and counters to their reset values and rewrites identity into every coefficient bank. ``ds_in_ready`` and ``us_in_ready`` stay low until the identity write has ended, and rise within 300 ``clk_core`` cycles of the release of ``rst_core_n``. A vector offered in the first cycle that ready is high is transferred, and it is kept only if it has ``_first`` set. Each input's vectors are accepted and dropped in that way until that input transfers a vector with ``_first``. ``err_ready`` rises within 16 ``clk_core`` cycles of the release, and samples are dropped until one with ``err_first`` arrives. Register accesses to core addresses complete once the core has left reset, and new coefficient accesses once the identity write has ended.

A register reset alone leaves the core running. ``reg_ack`` is low from the first ``clk_reg`` edge after ``rst_reg_n`` falls until the release. An access that was in progress ends without acknowledge, and a write that had already reached the core may or may not have taken effect. The core side finishes that access and drops its acknowledge. After the release, the port issues nothing until it has seen the core side idle for two ``clk_reg`` cycles, so a new access never takes the acknowledge of the old one. A request that is high in the first cycle after the release is served as a new access.

Test ports
----------

``scan_en`` is the shift enable of all scan flops and the test enable of all clock gates. ``test_mode`` holds both internal resets released, so that reset synchronizers stay out of the chains. Each chain holds at most 500 flops of one clock domain.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Scan bits
     - Chains
   * - 0 to 14
     - Top, ``clk_core`` domain.
   * - 15
     - Top, ``clk_reg`` domain.
   * - 16+20k to 35+20k
     - Lane k, chains 0 to 19.

In the RTL the top's own ``scan_out`` bits are tied low and the lane bits pass through to the lanes. The chains are stitched after synthesis.

Lane ports
----------

``vpe_lane`` is hardened once and placed four times. All its ports are on its south edge. Lane inputs come from registers in the top through at most a two-way select, and lane outputs go to registers in the top through at most a bus OR. Outputs that feed a shared bus (``vec_out_*``, ``cfg_rdata``) are zero whenever they carry nothing.

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 64

   * - Port
     - Dir
     - Bits
     - Function
   * - ``clk_core``
     - in
     - 1
     - Lane clock from its gate in the top.
   * - ``rst_core_n``
     - in
     - 1
     - Lane reset from the pipelined reset tree, synchronous, active low. Registered once at the pin; the lane's logic takes it at the next edge.
   * - ``vec_in_valid``
     - in
     - 1
     - A vector for this lane is on the broadcast bus. At least four cycles apart.
   * - ``vec_in_dir``
     - in
     - 1
     - 0 downstream (matrix 0), 1 upstream (matrix 1).
   * - ``vec_in_first``
     - in
     - 1
     - First flag, carried to ``vec_out_first``.
   * - ``vec_in_tone``
     - in
     - 7
     - Lane tone index t/4.
   * - ``vec_in_data``
     - in
     - 96
     - Input vector.
   * - ``vec_out_valid``
     - out
     - 1
     - Result, exactly 10 cycles after ``vec_in_valid``.
   * - ``vec_out_dir``, ``vec_out_first``
     - out
     - 1, 1
     - Carried from the input.
   * - ``vec_out_data``
     - out
     - 96
     - Result vector.
   * - ``upd_valid``
     - in
     - 1
     - A request beat for this lane.
   * - ``upd_beat``
     - in
     - 1
     - 0 for the first beat, 1 for the second.
   * - ``upd_data``
     - in
     - 72
     - Request beat, or coefficient write data in bits 31 to 0 while ``cfg_valid`` is high.
   * - ``upd_ready``
     - out
     - 1
     - Registered. The lane can take a whole request. It rises four cycles before the lane's start spacing (``UPDATE_SPACING`` cycles from one start to the next) allows the next start; the top registers it once before the tracking controller reads it.
   * - ``upd_done``
     - out
     - 1
     - One-cycle pulse for each update written.
   * - ``upd_drop``
     - out
     - 1
     - One-cycle pulse for each update dropped as singular.
   * - ``cfg_valid``
     - in
     - 1
     - One-cycle pulse of a coefficient operation. One is outstanding at a time.
   * - ``cfg_op``
     - in
     - 2
     - Operation, below.
   * - ``cfg_addr``
     - in
     - 8
     - Word index in bits 3 to 0, or {matrix, tone[6:0]}.
   * - ``cfg_ack``
     - out
     - 1
     - One-cycle pulse when the operation is done.
   * - ``cfg_rdata``
     - out
     - 32
     - Word read, in the cycle of ``cfg_ack``.
   * - ``cfg_ready``
     - out
     - 1
     - Identity initialization has ended.
   * - ``bist_mode``
     - in
     - 1
     - The collar owns the banks. Fail bits clear when it rises, and identity is rewritten after it falls.
   * - ``bist_valid``, ``bist_write``
     - in
     - 1, 1
     - One test operation on all four banks, a write or a read.
   * - ``bist_addr``
     - in
     - 8
     - Bank address.
   * - ``bist_value``
     - in
     - 1
     - Background value, copied to all bits of the word.
   * - ``bist_check``
     - in
     - 1
     - Compare the read word with the background.
   * - ``bist_fail``
     - out
     - 4
     - Sticky fail bit of bank r in bit r.
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 20, 20
     - Scan. ``scan_out`` is tied low in the RTL.
   * - ``busy``
     - out
     - 1
     - High while anything is in the lane. Resets to 1.

A request takes two beats on consecutive cycles, with ``upd_valid`` high in both. The top sends one only while ``upd_ready`` is high, and the lane holds it until it can start. ``upd_data`` leaves the top from the tracking controller's send register, which also takes the coefficient write data while the register block holds the bus. Outside the two beats of a request and the cycle of ``cfg_valid``, ``upd_data`` has no meaning, and a lane reads it at no other time.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Beat
     - ``upd_data[71:0]``
   * - 0
     - {u1[31:0], u0[31:0], v[7:0]}
   * - 1
     - {u3[31:0], u2[31:0], matrix, tone[6:0]}

Each u_k is {Q[15:0], I[15:0]}, and v[2k+1:2k] is the probe code of line k.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - ``cfg_op``
     - Name
     - Action
   * - 0
     - Write word
     - Staging word ``cfg_addr[3:0]`` takes ``upd_data[31:0]``.
   * - 1
     - Read word
     - ``cfg_rdata`` returns staging word ``cfg_addr[3:0]``.
   * - 2
     - Load
     - Staging takes the four rows at ``cfg_addr`` = {matrix, tone}.
   * - 3
     - Commit
     - The four rows at ``cfg_addr`` take staging in one bank write.

``busy`` is high while a vector, result, request, update context, coefficient operation or identity write is in the lane, or a pulse output has not yet returned to 0. The top keeps the lane's clock running while ``busy`` is high, so every output is back at its idle value before the gate closes.
