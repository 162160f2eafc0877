Syenite-FP interface
====================

Syenite-FP takes ray descriptors and tile writes on two valid/ready ports, projects each ray through the
voxel tile held by its lane, and returns one 128-bit result per ray on a valid-only link. This note gives
everything that is seen at the ports and registers of ``syenite_fp`` and ``fp_lane``. The arithmetic behind
each result field is in the specification (sections *Number formats* and *Datapath*).

All transfers on ``clk`` ports happen on a rising edge of ``clk`` at which both ``valid`` and ``ready`` are 1.
A ``valid`` that is raised stays high, with its data unchanged, until the transfer happens. The ports of
``syenite_fp`` never depend combinationally on each other.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 893 ps
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``scan_clk``
     - in
     - 1
     -
     - Scan clock, 10 ns, used for both domains when ``test_mode`` is 1
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``ray_valid``, ``ray_ready``
     - in, out
     - 1, 1
     - ``clk``
     - Ray descriptor handshake. ``ray_ready`` comes from a register
   * - ``ray_data``
     - in
     - 128
     - ``clk``
     - Ray descriptor (table *Ray descriptor*)
   * - ``tile_valid``, ``tile_ready``
     - in, out
     - 1, 1
     - ``clk``
     - Tile write handshake. ``tile_ready`` comes from a register
   * - ``tile_addr``
     - in
     - 16
     - ``clk``
     - Lane, target and word (table *Tile address*)
   * - ``tile_data``
     - in
     - 64
     - ``clk``
     - Bank word or table half word
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - One result per cycle at most. Downstream always accepts
   * - ``res_data``
     - out
     - 128
     - ``clk``
     - Result (table *Result*)
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - Byte address. Bits 1:0 are ignored
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32, 32
     - ``pclk``
     - APB data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1, 1
     - ``pclk``
     - APB completion and error
   * - ``test_mode``, ``mbist_mode``
     - in
     - 1 each
     - static
     - Mode selects (table *Modes*)
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - Scan enable (table *Modes*)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 38, 38
     - ``scan_clk``
     - Chain i below 32 is lane i/4, lane chain i mod 4. Chains 32 to 36 are the top's ``clk`` flops and
       chain 37 its ``pclk`` flops

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``mbist_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - 0
     - ``clk``, ``pclk``
   * - ``scan_shift``
     - 1
     - 1
     - 0
     - ``scan_clk`` on both clock roots
   * - scan capture
     - 1
     - 0
     - 0
     - ``scan_clk`` on both clock roots
   * - ``mbist``
     - 0
     - 0
     - 1
     - ``clk``, ``pclk``

``test_mode`` and ``mbist_mode`` change only while both resets are asserted. In ``mbist`` mode the ray and
tile ports never accept (``ray_ready`` and ``tile_ready`` stay 0), and the APB registers work as in ``func``.

``scan_en`` changes between shift and capture in every scan pattern. With ``test_mode`` at 1 it is a
synchronous input on ``scan_clk`` and has the port budget of the other test-mode inputs (integration notes,
*Timing budgets*). Each change must settle at every SE pin before the capture edge and before the first shift
edge after it. In ``func`` and ``mbist`` it must be held at 0.

Ray descriptor
--------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
     - Meaning
   * - 127:125
     - ``lane``
     - unsigned
     - Target lane, 0 to 7
   * - 124:123
     - ``axis``
     - code
     - Stepping axis: 0 is x, 1 is y, 2 is z, 3 is rejected
   * - 122:119
     - ``first``
     - unsigned
     - First plane, 0 to 15
   * - 118:114
     - ``planes``
     - unsigned
     - Plane count, 1 to 16. 0 is rejected
   * - 113:110
     - ``spectrum``
     - unsigned
     - Tube voltage and bowtie zone, 0 to 15
   * - 109:94
     - ``u0``
     - UQ4.12
     - First in-plane coordinate at plane ``first``
   * - 93:78
     - ``v0``
     - UQ4.12
     - Second in-plane coordinate at plane ``first``
   * - 77:64
     - ``du``
     - SQ1.12
     - Change of u per plane, two's complement
   * - 63:50
     - ``dv``
     - SQ1.12
     - Change of v per plane, two's complement
   * - 49:40
     - ``step``
     - UQ1.9
     - Path length per plane, in voxels
   * - 39:20
     - ``line1``
     - UQ8.12
     - Incoming line integral of material 1
   * - 19:0
     - ``line2``
     - UQ8.12
     - Incoming line integral of material 2

The in-plane coordinates are (u, v) = (y, z) for axis x, (x, z) for axis y and (x, y) for axis z. Planes are
always stepped in increasing order, from ``first`` to ``first + planes - 1``.

A ray is rejected when ``planes`` is 0, when ``first + planes`` exceeds 16, or when ``axis`` is 3. A rejected
ray takes no sample, its line integrals are the incoming ones, and its result has status 2. A ray that is not
rejected and whose u or v leaves [0, 15 - 2^-12] on any of its planes is clamped on those planes and has status 1.
Otherwise the status is 0.

Tile address
------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:13
     - ``lane``
     - Target lane
   * - 12
     - reserved
     - Ignored
   * - 11:8
     - ``target``
     - 0 to 7: voxel bank. 8: table low half (bits 63:0). 9: table high half (bits 127:64). 10 to 15: invalid
   * - 7:0
     - ``word``
     - Word address in the bank or table

Bank b holds material ``b[2]`` (0 is material 1) and the voxels (x, y, z) with ``(x + z) mod 2 = b[1]`` and
``(y + z) mod 2 = b[0]``. Such a voxel is stored in word ``{x[3:1], y[3:1], z[3:2]}`` at bits
``16 * z[1:0] + 15`` down to ``16 * z[1:0]``. A bank write replaces the whole 64-bit word.

A table word at address ``{spectrum, k[4:1]}`` holds energy samples k (k even, bits 63:0) and k + 1
(bits 127:64). Each 64-bit sample holds ``mu1`` (bits 15:0), ``mu2`` (bits 31:16) and the spectrum weight
``w`` (bits 47:32), all UQ0.16. Bits 63:48 of each sample are stored and read back by BIST but unused.

Result
------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
     - Meaning
   * - 127:125
     - ``lane``
     - unsigned
     - Lane that projected the ray
   * - 124:113
     - ``sequence``
     - unsigned
     - Per-lane count of rays accepted for that lane, modulo 4096. The first ray accepted for a lane after
       reset gets 0
   * - 112:111
     - ``status``
     - code
     - 0 normal, 1 clamped, 2 rejected
   * - 110:107
     - ``spectrum``
     - unsigned
     - Copied from the descriptor
   * - 106:105
     - ``axis``
     - code
     - Copied from the descriptor
   * - 104:100
     - ``planes``
     - unsigned
     - Copied from the descriptor
   * - 99:96
     - ``first``
     - unsigned
     - Copied from the descriptor
   * - 95:64
     - ``jacobian2``
     - UQ8.24
     - Sum over samples of w exp(-t) mu2. The derivative of the count by ``line2`` is its negative
   * - 63:32
     - ``jacobian1``
     - UQ8.24
     - Sum over samples of w exp(-t) mu1
   * - 31:0
     - ``count``
     - UQ8.24
     - Expected count, sum over samples of w exp(-t)

Ordering and shared resources
-----------------------------

Each case below is checked by the testbench against the reference model.

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Ray and tile write for the same lane, accepted in different cycles
     - They take effect in the order accepted. A ray reads every bank and table word as written by all writes
       accepted before it, and by none accepted after it
   * - Ray and tile write accepted in the same cycle
     - The write comes first
   * - Low half of table word A
     - Held in the lane. The table is not changed, so rays read the old word A until the high half arrives
   * - High half of word A while the low half of A is held
     - Word A becomes {high, low}. For ordering the write takes effect here
   * - Low half while a low half (of any word) is held
     - The held half is discarded and counted as a tile error. The new half is held
   * - High half with no low half held, or with the low half of another word held
     - The high half is dropped and the held half, if any, is discarded. Counted as one tile error
   * - Tile write with target 10 to 15
     - Dropped and counted as one tile error. A held low half is kept
   * - Bank write while a low half is held
     - Written as usual. The held half is kept
   * - Core reset while a low half is held
     - The held half is discarded without an error count
   * - Results of one lane
     - Leave in the order their rays were accepted
   * - Results of different lanes ready together
     - Merged round robin column by column. The order between lanes is free, and no result is lost or repeated
   * - Rays or writes for a full lane
     - Wait in the top. Each lane has an in-order queue of 4 entries. When it is full, the entry for that lane
       stalls in its column's spine stage. Later traffic for any lane waits behind a stalled entry once it
       reaches one, and only traffic that leaves the spine before that goes on. The input ports stall once the
       spine is full
   * - APB access to a core register while another is in flight
     - Not possible: APB has one access at a time

A complete, correctly ordered table pair is always written, whatever came before it.

Throughput and latency
----------------------

With ``EXP_LANES`` = 1 a lane returns one result per 32 cycles at saturation. A ray sent into an idle block
reaches ``res_valid`` at most 80 cycles (64 with ``EXP_LANES`` = 2) after it was accepted at ``ray_valid`` and
``ray_ready``, for every lane. The bench reports these as ``result_interval_cycles`` and
``ray_latency_cycles``.

A table high half waits for the last table read of the rays ahead of it in its lane, and the rays behind it
wait for the write, so the next ray starts stepping only after the ray ahead has made its last table read.
In a lane with nothing else in flight, the result of a 16-plane ray sent right behind a table pair comes at
most 59 cycles after the result of the ray ahead of the pair, against 32 for two rays back to back.

APB registers
-------------

All registers are 32 bits. Bits not listed read 0 and ignore writes. An address not listed completes with
``apb_pslverr`` = 1 and no effect. A write to a read-only register completes without ``apb_pslverr`` and has
no effect. Every access takes at least one wait state. Core registers are reached through a request and
acknowledge handshake and take 6 or 7 ``pclk`` cycles, setup phase included, at the rated clocks.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Domain
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - ``pclk``
     - 0x5346_0100
     - Identification
   * - 0x004
     - ``LANE_ENABLE``
     - RW
     - ``clk``
     - 0xFF
     - Bit i lets the top present lane i's queue to the lane. A disabled lane's queue fills and then stalls the
       inputs behind it
   * - 0x008
     - ``COUNTER_CLEAR``
     - WO
     - ``clk``
     -
     - Writing any value clears the five counters. An event in the cycle in which the clear takes effect may
       or may not be counted. Reads 0
   * - 0x00C
     - ``MBIST_CONTROL``
     - WO
     - ``clk``
     -
     - Writing bit 0 as 1 starts MBIST in every lane when ``mbist_mode`` is 1, else it has no effect. A start
       during a run ends that run, and the fail bits then show only what the new run finds. Reads 0
   * - 0x010
     - ``MBIST_DONE``
     - RO
     - ``clk``
     - 0
     - Bit i: lane i has finished its last MBIST run
   * - 0x014, 0x018, 0x01C
     - ``MBIST_FAIL0`` to ``MBIST_FAIL2``
     - RO
     - ``clk``
     - 0
     - Fail bits of lanes 0 to 2, 3 to 5 and 6 to 7. Lane 3n + j uses bits 9j + 8 to 9j. Within a lane,
       bits 0 to 7 are banks 0 to 7 and bit 8 is the table
   * - 0x020
     - ``RAY_COUNT``
     - RO
     - ``clk``
     - 0
     - Rays accepted at ``ray_valid`` and ``ray_ready``, modulo 2^32
   * - 0x024
     - ``TILE_COUNT``
     - RO
     - ``clk``
     - 0
     - Tile writes accepted, modulo 2^32
   * - 0x028
     - ``RESULT_COUNT``
     - RO
     - ``clk``
     - 0
     - Results sent on ``res_valid``, modulo 2^32
   * - 0x02C
     - ``RAY_ERROR_COUNT``
     - RO
     - ``clk``
     - 0
     - Results with status 1 or 2, modulo 2^32
   * - 0x030
     - ``TILE_ERROR_COUNT``
     - RO
     - ``clk``
     - 0
     - Tile writes dropped by the rules above, modulo 2^32

A counter that is read returns a value captured in the core domain during the access. A ray error and a tile
error are counted when the lane reports them, which is before the result leaves and after the write is
accepted, so a read that follows the last transfer by 200 ``clk`` cycles sees every count.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
   * - ``rst_n``
     - 96 ``clk`` cycles, with ``clk`` running. This covers 8 ``pclk`` cycles, which the ``pclk`` side needs to
       see the reset and drop a pending request
     - All core logic: input registers, lane queues, spine, lanes, held table halves, results in flight,
       sequence numbers, counters, ``LANE_ENABLE``, MBIST state and the core side of the APB handshake. Bank
       and table contents are kept
   * - ``presetn``
     - 4 ``pclk`` cycles, with ``pclk`` running
     - The APB side: the access state, the request flag and the ``pclk`` side of the handshake. The core side
       of the handshake is cleared through a synchronized copy. Core registers keep their values
   * - both
     - The longer of the two
     - Everything above

From the fourth rising edge of ``clk`` after ``rst_n`` falls until up to 8 ``clk`` cycles after it rises,
``ray_ready`` and ``tile_ready`` are 0, and from the sixth edge after the fall over the same time ``res_valid``
is 0 and no result is sent. Because the reset is synchronized, ready can still be 1 at the first three edges
after the fall and ``res_valid`` at the first five, and the results sent at those edges are correct. The first
transfer offered after the rise is accepted as soon as ready is 1. No port accepts a transfer while the logic
behind it is in reset.

A ray accepted after ``rst_n`` falls returns no result. A tile write accepted after it falls, or in flight
when it falls, may or may not take effect.

With ``test_mode`` at 1 both resets bypass their synchronizers and act at the next rising edge of
``scan_clk``, and the minimum lengths above count ``scan_clk`` cycles. In scan capture ``ray_ready`` and
``tile_ready`` are 1 from the third rising edge of ``scan_clk`` after ``rst_n`` rises, and the APB registers
work as in ``func``. The macros are held idle in test mode, so a result there is undefined.

From the third rising edge of ``pclk`` after ``presetn`` falls, and for as long as it stays low,
``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are 0. An access that starts after ``presetn`` rises
completes normally. A core-register write cut by ``presetn`` may or may not take effect.

The ``pclk`` side holds a synchronized copy of the core reset, the core-in-reset flag. An access to a core
register that starts while the flag is set, or is waiting for the core when it sets, completes with
``apb_pslverr`` = 1 and no effect. The flag sets within 3 ``pclk`` cycles after ``rst_n`` falls and clears within
3 ``pclk`` cycles after it rises, so an access that starts 4 or more ``pclk`` cycles after ``rst_n`` rises
succeeds. The core side executes a request only after it has seen the request low since its own reset, so a
request that was raised before a core reset never executes after it.

``clk`` must run at least as fast as ``pclk``, and ``pclk`` may stop only between APB transfers.

``fp_lane`` ports
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock, or ``scan_clk`` through the top's mux
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset from the top's reset tree, active low
   * - ``ray_valid``, ``ray_ready``, ``ray_data``
     - in, out, in
     - 1, 1, 128
     - Ray descriptor. ``ray_data[127:125]`` is not used inside the lane
   * - ``tile_valid``, ``tile_ready``
     - in, out
     - 1, 1
     - Tile write handshake
   * - ``tile_addr``, ``tile_data``
     - in
     - 12, 64
     - Target and word (bits 11:0 of the top's tile address), and data
   * - ``res_valid``, ``res_ready``, ``res_data``
     - out, in, out
     - 1, 1, 113
     - Result bits 112:0. The top adds lane and sequence number
   * - ``ray_error``
     - out
     - 1
     - One-cycle pulse for each ray that finishes stepping with status 1 or 2
   * - ``tile_error``
     - out
     - 1
     - One-cycle pulse for each tile write that the pair rules drop
   * - ``mbist_start``
     - in
     - 1
     - One-cycle pulse, acted on only when ``mbist_mode`` is 1
   * - ``mbist_done``
     - out
     - 1
     - Set when a March C- run ends, cleared by ``mbist_start`` and reset
   * - ``mbist_fail``
     - out
     - 9
     - Sticky fail bit of each macro, banks 0 to 7 and table as bit 8. Cleared by ``mbist_start`` and reset
   * - ``test_mode``, ``scan_en``, ``mbist_mode``
     - in
     - 1 each
     - Mode selects
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - Scan chains

Every lane input goes to a register near its pin and every output leaves from one. The top presents only the
head of the lane's queue, so ``ray_valid`` and ``tile_valid`` are never 1 together at a lane. The lane accepts
a bank write only when every ray that it accepted before has finished its bank reads, and a table high half only
when every such ray has finished its table reads. It starts no ray accepted after a write until that write is
done. A held low half never blocks rays.

A lane with ``mbist_mode`` = 1 never accepts rays or tile writes. MBIST runs March C- on all nine macros at
once and destroys their contents (every word reads 0 afterwards).
