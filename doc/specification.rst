Clinker-VPE specification
=========================

Clinker-VPE is the vectoring engine for one quarter of a G.fast band. It multiplies each tone-vector of its 512 tones by a 4x4 complex matrix. Downstream vectors are multiplied by the precoder and upstream vectors by the post-compensation inverse. The two directions alternate with the TDD frame and share one datapath. Both matrices of every tone are kept up to date by Sherman-Morrison rank-one corrections that the engine derives from error reports. A four-port distribution-point chip carries four engines, one for each quarter of the 2048-tone band.

The engine is built in ASAP7 for a core clock of 1.125 GHz (889 ps) at the slow corner (SS, 0.63 V, 100 C). The port-level behaviour and the register map are given in the Clinker-VPE interface description.

Organization
------------

The engine is hardened in two levels. The top level ``vpe_top`` holds the stream ports, the tracking controller with the error buffer, the register port and register file, the memory BIST controller and the clock and reset unit. Four instances of ``vpe_lane`` (``u_lane0`` to ``u_lane3``) hold the coefficient banks and the arithmetic. Tone t is processed by lane t mod 4 under the lane tone index t/4. Each lane keeps the matrices of 128 tones. Results leave in the order in which the vectors arrived.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Unit
     - Level
     - Function
   * - ``vpe_ingress``
     - top
     - Stream input registers, direction choice, tone counts, release of vectors to the broadcast bus.
   * - ``vpe_egress``
     - top
     - Result bus register, 18-entry output buffer, output registers of both directions.
   * - ``vpe_tracking``
     - top
     - Error buffer, correction vectors, one request queue for each lane, update bus.
   * - ``vpe_regport``
     - top
     - Register port on ``clk_reg`` and the crossing to the core clock.
   * - ``vpe_regs``
     - top
     - Register file, counters and coefficient access.
   * - ``vpe_mbist``
     - top
     - March C- test of all 18 memories.
   * - ``vpe_clkrst``
     - top
     - Reset synchronizers, lane reset pipeline, lane clock gates.
   * - ``vpe_lane``
     - lane
     - Coefficient banks, MAC array, update engine, reciprocal, lane control, BIST collar.

Memories, clock gates and synchronizers are used only through the wrappers ``vpe_sram_256x128``, ``vpe_sram_2048x39``, ``vpe_clock_gate`` and ``vpe_sync``. The size parameter is ``MAC_CELLS`` (C) in package ``vpe_pkg``. It is 4 in this revision.

Arithmetic
----------

The arithmetic is bit-exact with the reference model ``model/vpe_arith.py``. All values are two's complement unless stated otherwise, and complex values are rounded and saturated part by part.

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - Quantity
     - Bits
     - Format
   * - Stream sample, I and Q
     - 12
     - Integer.
   * - Coefficient, I and Q
     - 16
     - Q2.14, with 1.0 as 16384.
   * - Correction vector element u_k, I and Q
     - 16
     - Q2.14.
   * - Probe element v_r
     - 2
     - Code 01 is +1, 11 is -1, and 00 and 10 are 0.
   * - w_r, z_k, d, q, s_r
     - 18
     - Q.14.
   * - Error sample, I and Q
     - 16
     - Integer, with a 6-bit unsigned exponent and a flag.
   * - STEP
     - 16
     - Unsigned.

Two operations recur. ``round_shift(x, n)`` adds 2^(n-1) and shifts right arithmetically by n, which rounds halves upward. ``sat_b(x)`` limits x to the range -2^(b-1) to 2^(b-1)-1.

Precoding
~~~~~~~~~

Output line r of a tone is ``y_r = sat_12(round_shift(H[r][0] x_0 + H[r][1] x_1 + H[r][2] x_2 + H[r][3] x_3, 14))``. The products and their sum are exact, and rounding happens once. H is the precoder for downstream vectors and the post-compensation inverse for upstream vectors.

Update
~~~~~~

A correction replaces a stored inverse P = A^-1 by the inverse of A + u v^T, which is P - (P u)(v^T P) / (1 + v^T P u). The engine computes it in six steps.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - Step
     - Value
     - Width
   * - 1
     - ``w_r = sat_18(round_shift(sum over k of P[r][k] u_k, 14))``
     - 18 bits, Q.14
   * - 2
     - ``z_k = sum over r of v_r P[r][k]``
     - 18 bits, exact
   * - 3
     - ``d = (sat_18(16384 + sum of v_r Re(w_r)), sat_18(sum of v_r Im(w_r)))``
     - 18 bits, Q.14
   * - 4
     - ``q = 1/d`` from the reciprocal below, or a singular flag
     - 18 bits, Q.14
   * - 5
     - ``s_r = sat_18(round_shift(w_r q, 14))``
     - 18 bits, Q.14
   * - 6
     - ``P'[r][k] = sat_16(P[r][k] - round_shift(s_r z_k, 14))``
     - 16 bits, Q2.14

A singular update changes nothing. It is counted in DROP_COUNT and the lane pulses ``upd_drop``.

Reciprocal
~~~~~~~~~~

The reciprocal is ``q = conj(d) / |d|^2`` with a table seed and one Newton step.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Step
     - Operation
   * - 1
     - ``norm = Re(d)^2 + Im(d)^2``. The update is singular when norm is below 2^24, that is when the magnitude of d is below 0.25.
   * - 2
     - e is the position of the leading one of norm, and ``m = norm >> (e - 15)`` is a 16-bit mantissa with bit 15 set.
   * - 3
     - The table index is ``i = m[14:7]``. The seed is ``r0 = floor((2^26 + D) / (2 D))`` with ``D = 513 + 2 i``, which is 2^16 / (1 + (i + 0.5)/256) rounded to the nearest integer. Seeds run from 65408 at i = 0 to 32800 at i = 255.
   * - 4
     - ``t = (m r0) >> 14``, ``e1 = 2^18 - t`` and ``r1 = (r0 e1) >> 17``. r1 is then close to 2^16 / (m / 2^15).
   * - 5
     - ``q = (sat_18(round_shift(Re(d) r1, e - 12)), sat_18(round_shift(-Im(d) r1, e - 12)))``. Since e is at least 24, the shift is at least 12.

Correction vector
~~~~~~~~~~~~~~~~~

The tracking controller forms u for one tone from its four error samples. For a sample with its flag set, ``u_k = sat_16(round_shift(e_k STEP, min(16 + exponent_k, 33)))`` part by part. A sample with its flag clear gives u_k = 0, and a tone whose four flags are all clear gets no update. The probe vector v and the matrix to correct come from the report setup that was latched when the report began.

Throughput and latency
----------------------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - C = 4
     - C = 2
   * - Tone-vectors
     - 1 per cycle
     - 1 per 2 cycles
   * - Updates in each lane
     - 1 per 12 cycles
     - 1 per 24 cycles
   * - Tone-vector latency, bound
     - 16 cycles
     - 20 cycles
   * - Update latency, bound
     - 40 cycles
     - 54 cycles

A 512-tone burst takes 512 cycles at C = 4. Latencies are bounds without contention. The tone-vector latency counts cycles from the edge that transfers a vector at an input port to the edge that transfers its result at the output port, with the output ready high. The update latency counts cycles from the first request beat on the update bus to the cycle of the bank write. A second update of the same tone and matrix waits for the first one to be written.

Tone-vector pipeline
~~~~~~~~~~~~~~~~~~~~

Cycle 0 begins at the edge that transfers the vector at the input port, and the table gives the register that holds the vector in each cycle.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Stage
   * - 0
     - Ingress pin register. Data pins are captured every cycle with no logic in front, and the valid flop takes valid AND the registered ready.
   * - 1
     - Broadcast bus register with a one-hot lane valid, direction, first flag, lane tone index and data.
   * - 2
     - Lane input register. The bank read is issued at address {direction, tone}.
   * - 3
     - Bank output, captured into the row register at the end of the cycle.
   * - 4 to 7
     - Rows 0 to 3 issued to the MAC array.
   * - 5 to 8
     - Operand register at the MAC array input.
   * - 8 to 11
     - Row sums, each four cycles after its issue.
   * - 12
     - Lane output register after rounding and saturation.
   * - 13
     - Result bus register in the egress.
   * - 14
     - Egress buffer.
   * - 15
     - Output register. The result is presented at the output port.

With the output ready high, the result leaves at the edge that ends cycle 15, which is 16 cycles after the input transfer and meets the bound of 16. Each lane receives one vector in four cycles at most, and a lane does not stall a vector, because precoding has priority on the banks and on the MAC array. Consecutive tones go to different lanes. When a ``_first`` flag ends a short symbol, or the direction changes after an incomplete symbol, the next vector can be due at a lane that received one fewer than four cycles before. The ingress then holds it in a small buffer until four cycles have passed, and the input ready falls while that buffer drains. Such a vector meets contention for its lane and waits up to six cycles more, so its latency can reach 22 cycles.

Update pipeline
~~~~~~~~~~~~~~~

A request reaches a lane in two beats on consecutive cycles. The update is accepted in cycle s, in which the second beat is registered in the lane. The first beat was on the bus in cycle s-2. A lane starts an update when it holds a request, one of its three update contexts is free, no update, load or commit of the same tone and matrix is in flight or pending, and at least 12 cycles have passed since its previous start. Without contention the start is in cycle s.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Cycle
     - Step
   * - s-2, s-1
     - Request beats 0 and 1 on the update bus.
   * - s
     - Second beat registered and the update started.
   * - s+1
     - Hazard check on tone and matrix, bank read of the four rows.
   * - s+2
     - Rows captured into the update context.
   * - s+3 to s+6
     - Pass 1 issues rows 0 to 3 and forms w = P u from the row sums.
   * - s+7 to s+10
     - Pass 2 issues rows 0 to 3 and forms z = v^T P from the products.
   * - s+11
     - d formed from the pass 1 results.
   * - s+11 to s+21
     - Reciprocal, 10 cycles.
   * - s+21 to s+26
     - s_r = w_r q from one complex multiplier, one row after another, ready at s+23+r.
   * - s+23 to s+26
     - Pass 3 issues row r at s+23+r with the products s_r z_k.
   * - s+32
     - Subtraction and saturation done, all four rows written in one bank write cycle.

The write falls 34 cycles after the first request beat, within the bound of 40. ``upd_done`` or ``upd_drop`` pulses for one cycle in the cycle of the write or later.

Update slot schedule
~~~~~~~~~~~~~~~~~~~~

An update takes 12 issue slots of the MAC array, which is 48/C. Updates that start 12 cycles apart would collide unless the 12 slots of one update fall on the 12 residues modulo 12 exactly once. The schedule above meets this. In steady state the array serves three updates at once. The table gives the owner of slot s+n by its residue n modulo 12, where s is the start of the newest update.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Residue
     - Slot owner
   * - 0 to 2
     - Pass 3, rows 1 to 3 of the update started at s-24.
   * - 3 to 6
     - Pass 1, rows 0 to 3 of the update started at s.
   * - 7 to 10
     - Pass 2, rows 0 to 3 of the update started at s.
   * - 11
     - Pass 3, row 0 of the update started at s-12.

At most three updates are in flight, one in each context. The schedule works because d is formed from pass 1 alone and the reciprocal runs while pass 2 issues. Starts exactly 12 cycles apart, or 24 and more, never want one slot twice. Starts 13 to 23 cycles apart do, and then the older update keeps the slot and a row of the younger one waits. Precoding takes priority over both, and an update row that loses its slot waits for the next free one.

The cycle model ``model/vpe_schedule.py`` checks the schedule against the latencies in ``vpe_pkg``. It checks the residues, a run of 1000 back-to-back updates, the number in flight, the data dependencies of each pass, the latency from the first request beat and the start gaps that collide. It also shows that the earlier schedule with pass 3 at s+25 to s+28 uses residues 3 and 4 twice and 11 and 0 never, which limits a lane to one update in 13 cycles.

Smaller array
~~~~~~~~~~~~~

Two MAC cells (C = 2) are the accepted smaller size. This revision is not built with it. Each row then takes two issue slots, the ingress accepts one vector every two cycles, and an update takes 24 slots with starts 24 cycles apart. The four rows of a vector take eight cycles, and the tone-vector path takes 20 of 20 cycles.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Step
     - Schedule
     - Earlier schedule
   * - Pass 1
     - s+3 to s+10
     - s+3 to s+10
   * - Pass 2
     - s+19 to s+26
     - s+11 to s+18
   * - Pass 3
     - s+35 to s+42
     - s+43 to s+50
   * - Bank write
     - s+48
     - s+53
   * - From the first request beat
     - 50 cycles
     - 55 cycles

Both tile the 24 residues modulo 24. The earlier schedule misses the bound of 54 cycles once the two request beats are counted, and it writes before the subtraction of its last row is done. With C = 2, two updates are in flight at most.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 20 22 8 22 28

   * - Use
     - Macro
     - Count
     - Size (um)
     - Place
   * - Coefficient bank
     - ``fakeram_256x128``
     - 16
     - 16.72 x 84.0
     - Four in each lane, north row.
   * - Error buffer
     - ``fakeram7_2048x39``
     - 2
     - 20.33 x 166.6
     - Top, west region.

Both macros have a single port. Read data is valid only in the cycle after an enabled read and is captured in a flop with no logic in front. A macro is enabled only for an access, and a write does not return data.

Coefficient banks
~~~~~~~~~~~~~~~~~

Bank r of a lane holds row r of both matrices of the lane's 128 tones. The address is {matrix, tone[6:0]}, where matrix 0 is the precoder and matrix 1 the post-compensation inverse. Coefficient k of a row occupies word bits [32k+31:32k] as {Q[15:0], I[15:0]}. All four banks are read in the same cycle and written in the same cycle for every tone operation, so no reader sees a half-written matrix. Port priority is vector reads first, then update and commit writes, then update and load reads, then identity writes. After a reset and after a memory test the lane writes identity into all 256 addresses in 256 cycles, and bank r then holds 16384 in the I part of coefficient r.

Error buffer
~~~~~~~~~~~~

The error buffer holds one report that is being filled and one that is being processed. SRAM A holds lines 0 and 1 and SRAM B holds lines 2 and 3, at address {half, tone[8:0], line bit}. A word holds one sample as {flag[38], exponent[37:32], Q[31:16], I[15:0]}. Samples arrive tone by tone and lines 0 to 3 within a tone, and a complete report has 2048 samples. The half bit swaps when a report is complete.

Processing reads both SRAMs at line bit 0 and then at line bit 1. A tone then takes two cycles, and the controller can issue one request every 2 cycles. That is faster than the four lanes together, which take one every 3 cycles. Reads have priority over fills, so fills use the cycles that reads leave free. A report of 2048 samples takes at least 2048 cycles to arrive and gives at most 512 updates, so over many reports the error stream limits the update rate to one update in four cycles at best. The full-load workload therefore drains a report that is complete before each burst.

Memory test
~~~~~~~~~~~

The memory BIST runs March C- at speed on all 18 macros: up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0), up(r0). That is 10 operations a word, 2,560 for a coefficient bank and 20,480 for an error-buffer SRAM. The controller steps through the 2048 error-buffer addresses and runs the coefficient banks in parallel on the first 256 addresses of each element. Each macro sees a complete March C- in its address order. The march takes 20,480 cycles, and from an idle engine STATUS bit 1 falls within 20,900 cycles of the start. Every bit of a written word equals the background value, and a checked read that differs sets the sticky fail bit of that macro.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 24 20 40

   * - Clock
     - Period
     - Uncertainty
     - Domain
   * - ``clk_core``
     - 889 ps, 10 ns in scan shift
     - 27 ps setup, 8 ps hold
     - Everything except the register port.
   * - ``clk_reg``
     - 10 ns
     - 300 ps setup, 10 ps hold
     - ``vpe_regport`` and its synchronizers.

The two clocks are asynchronous. Only three things cross between them: the register request and acknowledge handshake, the two resets, and the core-in-reset status bit. Every crossing goes through a two-flop ``vpe_sync``, and the address and data of a register access are held stable while its request is high. The core-in-reset bit stays set for 64 ``clk_core`` cycles after the core reset root rises, so that the register port sees every core reset, also a pulse between two ``clk_core`` edges. The bit reaches the register port within four of its cycles, and the port raises a new request only once it has seen the bit clear. A request that the port raised before it saw the bit set, at most four ``clk_reg`` cycles (40 ns) after the reset, therefore reaches the core side while the bit, set for at least 68 ``clk_core`` cycles (60 ns) there, is still set, and the core side gives such a coefficient access no effect. The register port also marks an access when the bit rises after the access was first seen with the core out of reset, and the mark has a synchronizer of its own, since it can rise while the request is high. The core side gives a marked coefficient access no effect as well. The mark arrives long before a core reset's identity write ends, so an access that the reset met on its way is marked before the core side can start it. A register reset clears the mark, but not the core side's own bit, so the first rule still holds after it.

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 50

   * - Mode
     - ``clk_core``
     - ``clk_reg``
     - Held
   * - ``func``
     - 889 ps
     - 10 ns
     - ``scan_en`` = 0, ``test_mode`` = 0.
   * - ``shift``
     - 10 ns
     - 10 ns
     - ``scan_en`` = 1, ``test_mode`` = 1.
   * - ``bist``
     - 889 ps
     - 10 ns
     - ``scan_en`` = 0, ``test_mode`` = 0, memory test running.

Resets
~~~~~~

``rst_core_n`` and ``rst_reg_n`` are active low, asserted asynchronously and released synchronously by a synchronizer in ``vpe_clkrst``. The core reset root is a register that stays low for at least four ``clk_core`` edges, two more than the synchronizer gives for a pulse between two edges, so that the lanes, which see it two edges later, are in reset before the top's registers that load their outputs leave it. Each lane receives its own two-stage pipelined copy of the core reset root. The register port resets from the output of its synchronizer. Every other flop that needs a reset uses a synchronous reset. While ``test_mode`` is high both resets are held released. No port accepts a transfer while the logic behind it is in reset or initializing.

A core reset alone drops all vectors and updates in flight, empties the error buffer and the request queues, clears the core registers and counters, and reloads identity coefficients. The stream inputs stay not ready during the 256-cycle identity write. The ingress then accepts and drops vectors until one with ``_first`` arrives, and the error fill accepts and drops samples until one with ``err_first`` arrives. Register accesses to core addresses wait with no acknowledge until the core has left reset, while the register domain's own status is served. The interface description gives the sequence at the ports after each reset.

A register reset alone leaves the core running. The core side completes any access it had started and drops its acknowledge. The register side issues nothing until it has seen the core side idle for two of its cycles. A new access therefore cannot take the acknowledge of the old one.

Lane reset and clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's reset pipeline gives each lane one register, placed under the lane's ``rst_core_n`` pin, and the lane registers the reset once more at the pin before it fans out to the lane's registers. A lane's logic therefore sees a core reset two edges after the top's reset root, and its reset pin is an ordinary registered input. A lane's ``busy`` resets to 1 and stays high through the identity write and while anything is in the lane. A lane needs its clock while it is busy, has work arriving, a memory test is active, either the core reset or the lane reset is active, or ``test_mode`` is high. The lane's own reset register releases one edge after the top's lane reset; ``busy``, which that register holds at 1, covers that edge. The gate therefore stays open from the release of reset to the end of initialization.

The gate stands at the clock root, and the registers that decide its enable are balanced with the lanes' registers, about one period later. An enable taken straight from those registers would have about 100 ps of the period to reach the gate. Each gate therefore has a falling-edge register on its enable, next to it at the root (``DFFLQNx1_ASAP7_75t_R`` in ``vpe_clock_gate``), which gives half a period on each side. In the layout that register takes a request launched at rising edge n at the falling edge after edge n+1, so the gate acts at edge n+2, one edge later than an enable taken from the present state. The request is therefore the lane's need on the present state together with the same need on the next state: a vector in the ingress pin register (for every lane, since its tone is decoded too late), a request at the end of the tracking pipeline for that lane, a coefficient operation waiting for the bus, a BIST start, the core reset synchronizer and the top's reset root, which the lane reset register takes next. A lane's ``busy`` rises only at an edge that captures work, which the work terms already request. An assertion in ``vpe_clkrst``, checked in every bench run, holds that every cycle in which a lane needs its clock was requested in the cycle before. The constraints give the path into the enable register two cycles for setup and keep its hold check at the first falling edge. The enable registers are not in the scan chains; in shift the gates are held open by ``scan_en`` and in capture by ``test_mode``.

Scan
~~~~

Scan chains stay within one clock domain and hold at most 500 flops. The top has 16 chains of its own on ``scan_in[15:0]`` and ``scan_out[15:0]``, with chain 15 in the ``clk_reg`` domain. Lane k has 20 chains on bits 16+20k to 35+20k, since a lane holds about 9,200 flops. Reset synchronizers are left out of the chains, and no chain ends on the first stage of a synchronizer. ``scan_en`` drives the test enable of every clock gate.

Floorplan
---------

Lane
~~~~

A lane has 27,000 cells at an estimated 0.13 um2 each, which is 3,510 um2, and four banks of 16.72 x 84.0 um, which is 5,618 um2. Cells, taps and macros together at 54% utilization need 16,904 um2 of core. At 1.2:1 height to width this gives a core of 118.7 x 142.4 um inside an outline of about 121 x 145 um. All lane ports are on the south edge.

The four banks form the north row as two mirrored pairs, with their pins facing a logic column between the two banks of each pair. The datapath with the row buffer, MAC cells, update engine and reciprocal fills the south part next to the ports. Lanes route signals on M1 to M6 and carry their power pins on M6 straps.

Top
~~~

The top is about 600 x 172 um (3.5:1) with a core about 168 um tall. The core height is set by the 166.6 um error-buffer SRAMs. A west region about 85 um wide holds the register port, register file, memory BIST controller and tracking controller, with the two error-buffer SRAMs side by side and their pins facing the tracking logic. The four lanes stand in a row east of it, lane 0 at the west, above a 12 um south channel. The channel holds the ingress, the egress, the broadcast, result and update buses and the lane clock gates. The four lane outlines and the west region take 569 um of the 596 um core width, which leaves about 27 um for the channels beside the lanes.

Channels between lanes, and between a lane and the core edge, must be at most 12 um wide. Above the 12 um south channel this holds only for a lane outline 144 to 156 um tall. A shorter lane leaves a north gap over 12 um, and a taller lane no longer fits.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Lane outline height
     - Core
     - Standard-cell area
     - Cells at 0.13 um2
   * - 144 um
     - 117.8 x 141.4 um
     - 3,380 um2
     - 26,000
   * - 145 um, planned
     - 118.7 x 142.4 um
     - 3,510 um2
     - 27,000
   * - 156 um
     - 127.8 x 153.4 um
     - 4,970 um2
     - 38,200

The first synthesis of the lane is held to this window of about 3,400 to 5,000 um2 of standard cells. A lane below it means a new floorplan, and a lane above it makes the top taller.

As built with C = 4, the lane has 93,364 cells and 10,857 um2 of standard cells at synthesis (run L2 in the run table), far above the window. The five complex 18x18 multipliers (four MAC cells and the scale multiplier) and the reciprocal take about 55,000 of these cells. The floorplan scripts therefore size the lane from the synthesized area at 54%. The lane core is 163.4 x 196.0 um inside a die of 165.7 x 198.7 um (1.20:1), and the top grows to 781.8 x 217.1 um (3.6:1) with a core 212.8 um tall. The west region and the 12 um channel rules are kept. The plan's outline is not met, and the lane size is listed as open.

South channel
~~~~~~~~~~~~~

The busiest cut of the south channel lies between lane 0 and lane 1. Each lane needs all four lines of a vector, and the ingress and egress slices of line k sit beside the pins of line k. The full broadcast and result buses therefore cross each cut between lanes. The update, coefficient and test buses come from the west region and cross this cut for lanes 1 to 3. The count assumes that the lane outputs are combined by OR next to the lanes, so one copy of each shared bus crosses. The RTL builds that OR as a chain of two-input merges (``vpe_bus_merge``, which keeps its boundary): each line of the result bus is merged in lane order from both ends of the row towards the lane above that line's egress slice, and the coefficient read data from lane 3 towards lane 0. Each egress line slice (``vpe_egress_slice``, which also keeps its boundary) holds that line's part of the result bus register, of the 18 entries and of both output data registers, with clock gates of its own, so that its gated clocks stay beside the line's pins. Coefficient write data travels on the low 32 bits of the update bus and adds no wires. The update bus leaves the tracking controller's send register with no logic after it, since it runs the length of the lane row, and ``upd_ready`` enters only the grant terms and the data selection ahead of that register, never a load enable. All lane returns (``cfg_ack``, the OR of ``cfg_rdata``, ``cfg_ready``, ``upd_ready``, ``upd_done`` and ``upd_drop``) are registered once in the channel before the register block and the ingress use them, which adds one core cycle to a coefficient access and to the update counters. A lane raises ``upd_ready`` four cycles before its start spacing allows the next start, one cycle earlier than the two request beats alone would need, so that the register costs no cycle of the update interval.

.. list-table::
   :header-rows: 1
   :widths: 22 60 18

   * - Group
     - Signals
     - Wires
   * - Broadcast bus
     - Data 96, lane tone index 7, direction, first, lane 0 valid
     - 106
   * - Result bus
     - Data 96, valid, direction, first
     - 99
   * - Update bus
     - Data 72, beat, valid 3, and ``upd_ready``, ``upd_done``, ``upd_drop`` of lanes 1 to 3
     - 85
   * - Coefficient access
     - ``cfg_valid`` 3, ``cfg_op`` 2, ``cfg_addr`` 8, ``cfg_rdata`` 32, ``cfg_ack`` 3, ``cfg_ready`` 3
     - 51
   * - Memory test
     - Mode, valid, write, address 8, value, check, and 12 fail bits
     - 25
   * - Lane 0 control
     - Lane reset, ``busy``, gated clock
     - 3
   * - Total
     -
     - 369

The channel routes along M2, M4 and M6. In 12 um there are 250 M4 tracks at 48 nm and 187 M6 tracks at 64 nm. The cut fills 84% of them, and M2 between the channel cells takes the rest. Scan wires reach each lane through the channel beside it and do not run along the south channel. The global route of the top is the check of this count.

As built, the channel carries more than this count: repeater segments, the branches of the clock trees of the channel's own registers, the scan chains of the channel's flops and the hold buffers. Measured after scan, the nets along the channel peak at 534 at x = 337 um, under lane 1's pins, where that lane's own buses meet the buses that pass on to lanes 2 and 3 (run T14). The layout keeps the channel within its tracks by these rules, which together gave the top's first global route without overflow (run T14):

- The group of line 1 stands under the east part of lane 1, past that lane's own pins and next to the control pins, so that line 1's slices keep clear of the busiest part of the channel. The groups of lines 0, 2 and 3 span their lanes.
- Each lane's scan pins at the top stand over the gap west of that lane, so that its scan wires run down the gap to the lane's own scan pins. The top's own chains run along the channel: a strip of scan flops wider than tall is run along its length, out through one half and back through the other.
- The gaps east of the lanes are kept free of logic by soft placement blockages, since a cell there reaches another column only through the channel. Repair buffers left there with nets to another column are moved into the channel before the global route.
- The top's clock nets keep the default width and spacing, and the global route keeps back 10% of the horizontal layers for the detailed router.

Layers and supplies
~~~~~~~~~~~~~~~~~~~

The top routes signals on M1 to M7, and M8 and M9 carry power only. VDD and VSS bumps each lie on a 50 um grid over the whole block, offset from each other by 25 um in x and in y, and are the top's power sources.

Clock distribution
------------------

``clk_core`` enters at the centre of the south edge between the pins of lines 1 and 2. One clock gate for each lane (``ICGx2_ASAP7_75t_R`` in ``vpe_clock_gate``) sits next to the clock root in the south channel. The enable is described under lane reset and clock gates. The gates leave gated branches into the lanes and free-running branches in the top, and both must meet the skew limit of 100 ps across the hierarchy. The lane's insertion delay is fixed when the lane is hardened, and the top's tree is balanced to it.

Inside the units, datapath registers load only with an enable, so that synthesis places at least 92% of all flops behind clock gates. Only valid bits, counters and state run free.

Port budgets
------------

Input data of the streams and of the error stream is captured in a flop next to the pin with no logic in front, and all ready and valid outputs come straight from a flop. The output-stream ready inputs are the only exception. ``ds_out_ready`` and ``us_out_ready`` drive the hold enable of their output registers and the read pointer of the egress buffer directly, so that a stalled output is seen in the same cycle.

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 34

   * - Interface
     - Clock
     - External delay
     - Left inside the block
   * - Tone-vector streams
     - ``clk_core``
     - 311 ps
     - 551 ps
   * - Error stream
     - ``clk_core``
     - 445 ps
     - 417 ps
   * - Register port
     - ``clk_reg``
     - 4.0 ns
     - 5.7 ns
   * - Scan, all ports
     - 10 ns shift clock
     - 40% of the period
     - 6.0 ns less uncertainty

The figure left inside the block is the period less the external delay and the setup uncertainty. For the two ready inputs it covers the whole path, including the buffering to about 100 flops. Every port has a ``BUFx2_ASAP7_75t_R`` driver and a 4 fF load. The macro clock-to-output of 218 ps carries a 10% derate, because the macros have a typical view only. Figures that rest on that view are estimates.

Lane ports face registers in the top. A lane input or output crosses the boundary with at most a bus OR or a two-way select on the top side, and the lane's constraints give each side about half the period.

Multipliers are up to 18x18 bits and take two stages. SLVT cells are kept for timing repair and make up at most 35% of all cells.

Power and IR drop
-----------------

Standard-cell power at the typical corner must stay within 15% of full load when idle and within 35% of full load in steady showtime. Both depend on the lane gates closing whenever a lane has no work and on no macro being enabled without an access. No macro is enabled while idle.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Workload
     - Activity
   * - Full load
     - A line joins, with updates back to back in all lanes around each 512-tone burst.
   * - Steady showtime
     - One burst and 128 updates in each symbol of 23,400 cycles.
   * - Idle
     - Lines in the low-power state, with no symbols or updates.

The static drop may be 3% of the supply on each rail at 1.25 times full-load power. Drop scales with current, so the limit is 2.4% at the full-load run's own power. The drops of the two levels add, and the limit is shared out as 0.6% inside a lane and 1.8% in the top grid. At the typical supply of 0.7 V these are 4.2 mV and 12.6 mV. The drop is judged on the instance power map of the full-load run, because an even block-average current hides the busy regions. The macros count at 3.0 mW accessed and 0.2 mW deselected for a ``fakeram_256x128``, and at 4.0 mW and 0.3 mW for a ``fakeram7_2048x39``. With every macro accessed they add up to 56 mW, and with every macro deselected to 3.8 mW.

Sizes
-----

.. list-table::
   :header-rows: 1
   :widths: 25 25 15 35

   * - Level
     - Cells, estimate
     - Macros
     - Cell limit
   * - ``vpe_lane``
     - 27,000
     - 4
     - 54,000
   * - ``vpe_top``, own logic
     - 18,000
     - 2
     - 36,000
   * - Whole engine
     - 126,000
     - 18
     -

The unique logic is 45,000 cells, one lane and the top's own.

Measured at synthesis with C = 4, the lane has 93,399 cells (run L6) and the top's own logic 30,740 cells (run T10), so the unique logic is about 124,100 cells and the whole engine about 404,300. The lane exceeds its cell limit of 1.5 times 54,000, and the count is reported as it stands.

RTL freeze
----------

The RTL is frozen at commit 981a9be, which raises the lane's ``upd_ready`` a cycle earlier for the top's register and keeps one age-order register per context pair. At that commit the bench passes with a tone interval of 1 cycle, an update interval of 12 cycles and a vector latency of 16 cycles. A later RTL change must have a reason from a run report, a review finding or a failing test, and is listed in this section with that reason.

Changes after the freeze:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Check
   * - A register at the lane's reset pin, and one stage less in the top's reset pipeline (``vpe_lane_reset``), so the reset latency from the top's reset root to the lane's registers stays two edges.
     - Run T11's report after the tree: the lane's reset pin fanned out to about 9,000 registers without a register at the pin, so the lane's timing view asked 226.7 ps of setup there, behind a clock pin that the lane's gate reaches more than 500 ps before the top's balanced registers. With the top's last reset register next to lane 2's pin the path still missed by 144.8 ps.
     - Bench, coverage and mutants at both levels (``signoff run --only lock,design,bench,coverage,mutants``): tone interval 1, update interval 12, vector latency 16, as before; lines and branches 99.86% and 99.83% at the top, 100% in the lane; mutants 28 of 30 and 19 of 20 at the top, 29 of 30 and 19 of 20 in the lane; four-state run (``make xcheck``) passes. The lane is not yet built with this change: runs up to L6 and T14 use the frozen RTL.