Coypu-HCU interface
===================

Coypu-HCU corrects the TDC hits of two 16-channel front-end ASICs. Each of its two lanes takes one hit per core clock cycle, counts it in a histogram of the fine TDC code, corrects its time with a bin center taken from that histogram and a quadratic walk term, and passes it to the lane's output if it falls inside a programmed window. A shared rebuild engine turns the histograms into bin centers while traffic runs. An AHB-Lite slave on the fabric clock gives you access to the settings, the status and every table.

This document gives what you see at the ports and registers, fully enough to verify the block from it. Where two requests can meet on one address or resource it gives the outcome, or says that the order is free.

Ports
-----

Every port except the clocks and resets is synchronous to the clock named in the table.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Description
   * - ``clk``
     - in
     -
     - core clock, 115 MHz
   * - ``rst_n``
     - in
     - none
     - core reset, active low, asserted and released asynchronously
   * - ``hit0_valid``, ``hit1_valid``
     - in
     - ``clk``
     - a hit is presented on the lane in this cycle
   * - ``hit0_data[39:0]``, ``hit1_data[39:0]``
     - in
     - ``clk``
     - hit word
   * - ``out0_valid``, ``out1_valid``
     - out
     - ``clk``
     - a corrected hit is presented in this cycle
   * - ``out0_data[47:0]``, ``out1_data[47:0]``
     - out
     - ``clk``
     - corrected hit word, all zeros while the valid bit is low
   * - ``hclk``
     - in
     -
     - fabric clock, 50 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - ``hclk``
     - fabric reset, active low, asserted asynchronously and released synchronously to ``hclk``
   * - ``hsel``, ``haddr[15:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hready``, ``hwdata[31:0]``
     - in
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     - ``hclk``
     - AHB-Lite slave outputs, registered
   * - ``irq``
     - out
     - ``hclk``
     - interrupt, a level
   * - ``test_mode``
     - in
     - static
     - test mode: bypasses the core reset synchronizer and disables the memories
   * - ``scan_en``
     - in
     - ``clk``, ``hclk``
     - scan shift enable
   * - ``scan_in[7:0]``
     - in
     - ``clk`` (7 chains), ``hclk`` (chain 7)
     - scan chain inputs
   * - ``scan_out[7:0]``
     - out
     - ``clk`` (7 chains), ``hclk`` (chain 7)
     - scan chain outputs, low in the RTL until the chains are stitched

In functional operation ``test_mode`` and ``scan_en`` are low.

Hit and output streams
----------------------

Both streams carry one word in each cycle in which the valid bit is high. They have no back pressure: the block never stalls its input and its receiver must take every output word.

.. list-table:: Hit and output words
   :header-rows: 1

   * - Field
     - Hit bits
     - Output bits
   * - channel
     - 39:36
     - 47:44
   * - bunch-crossing ID (BCID)
     - 35:24
     - 43:32
   * - coarse TDC code
     - 23:21
     -
   * - fine TDC code
     - 20:15
     -
   * - corrected time, two's complement
     -
     - 31:15
   * - time over threshold (TOT)
     - 14:0
     - 14:0

The channel, BCID and TOT fields are copied unchanged. The corrected time counts in units of 1/8192 of the coarse period from the start of the hit's bunch crossing.

Each lane delivers a hit exactly 10 cycles after it is sampled: a hit sampled at the rising edge *n* of ``clk`` is driven on the output after edge *n* + 10, if the window keeps it. Hits leave in the order in which they arrived. Both lanes are independent, and each accepts and delivers one hit in every cycle.

Hits are ignored (not counted, not delivered) while the core domain is in reset or initializing (see Resets).

Correction arithmetic
---------------------

Every quantity below is an integer. ``>>>`` is an arithmetic right shift (rounding toward minus infinity). ``sat(x, n)`` clamps *x* to the range of an *n*-bit two's complement number. ``COEF_WIDTH`` (written *W*) is the coefficient width, a parameter of the design from 12 to 18, 16 by default.

1. Segment and TOT offset. With the lane's thresholds ``thr1``, ``thr2`` and ``thr3`` (15 bits each, unsigned), the segment is 3 if ``tot >= thr3``, else 2 if ``tot >= thr2``, else 1 if ``tot >= thr1``, else 0. The offset is ``t = tot - thr[seg]``, with ``thr[0] = 0``. Note that *t* is never negative, whatever the order of the thresholds. The segment and *t* of one hit are always formed from one set of thresholds.
2. Coefficients. The lane's coefficient table holds an entry for each channel and segment, at index ``{channel, seg}`` (0 to 63). ``c0``, ``c1`` and ``c2`` are bits [W-1:0] of the entry's fields (see Coefficient table), read as *W*-bit two's complement numbers.
3. Walk: ``a1 = sat(c1 + ((c2 * t) >>> 16), W)``, then ``walk = sat(c0 + ((a1 * t) >>> 16), 17)``.
4. Bin center. ``center`` is the 16-bit entry of the lane's active center table for bin ``{channel, fine}`` (see Center tables), an unsigned fraction of the coarse period in units of 1/65536.
5. Corrected time: ``time = coarse * 8192 + (center >> 3) - walk``. Its range is -65535 to 131071, so 19 bits hold it.
6. Window: the hit is delivered if ``win_low <= time <= win_high`` and ``-65536 <= time <= 65535``. The bounds are the lane's two 17-bit two's complement window registers. The output carries ``time[16:0]``.

A hit sampled at edge *n* that the window drops increments the lane's drop counter at edge *n* + 10, the edge after which it would have been driven. The counter stops at 65535.

Histogram
---------

Each lane counts its hits in a 512 x 32 histogram memory. Bin ``{channel, fine}`` is held in word ``{channel, fine[5:1]}``, bits [15:0] for an even ``fine`` and [31:16] for an odd one. A count is 16 bits, unsigned.

A hit increments its bin unless its channel is *blocked*. A channel is blocked while its full flag is set and while the rebuild engine's first pass works on it (see Rebuild). When an increment makes a bin reach 65535, the channel's full flag is set. So a count never wraps, and once one bin of a channel is full, the whole channel stops counting and keeps the histogram's shape. The full flags are cleared by the rebuild of the channel. Every hit is counted exactly once, including hits to one bin or one word in back-to-back cycles.

Whether a hit sees its channel blocked is decided in pipeline order: a hit is counted if its channel is not blocked when the hit is three cycles past its sampling edge, the cycle in which the histogram word is updated. An increment that sets the full flag blocks every later hit of the channel.

Center tables
-------------

Each lane has two center tables (bank 0 and bank 1), 512 x 32 each, laid out like the histogram: the center of bin ``{channel, fine}`` is bits [15:0] of word ``{channel, fine[5:1]}`` for an even ``fine`` and bits [31:16] for an odd one. A center is an unsigned fraction of the coarse period in units of 1/65536.

One bank is *active* and is read by every hit. The other is the *shadow* bank, which the rebuild engine fills. The lane's bank select (``STATUS.BANK0`` and ``BANK1``) names the active bank. It is 0 after reset and toggles at the end of each rebuild of the lane. A hit uses the bank that was active when the hit was one cycle past its sampling edge, so a swap never mixes banks within one hit. Hits before the swap use the old bank, and hits after it the new one.

The uniform center of bin *i* (``fine`` = *i*) is ``(2 * i + 1) * 512``, which is the middle of the bin when all 64 bins are equally likely.

Rebuild
-------

A write of a nonzero lane mask to ``REBUILD`` starts a rebuild. The engine rebuilds lane 0 first if its bit is set, then lane 1. A start while a rebuild or the initialization is running is ignored, and sets ``STATUS.START_IGNORED``. A rebuild runs up to the edge at which ``BUSY`` falls, one edge before the edge at which ``DONE`` is set, so a start performed (see AHB-Lite slave) at the edge at which ``DONE`` is set starts a new rebuild and leaves ``START_IGNORED`` clear. A mask of zero does nothing.

For each lane the engine processes channels 0 to 15 in order, each in three steps.

1. *Pass 1.* The engine reads the channel's 32 histogram words in order. It writes each one back with both counts halved (``count >> 1``), copies it unhalved to the same word of the shadow bank, and sums the 64 unhalved counts into *N*. The channel is blocked from the first of these reads to the last, so the copied words are one snapshot: every hit that was counted before the block is in it, and no hit after the block began. Hits during the block are delivered as usual but not counted. At the end of pass 1 the channel's full flag is cleared.
2. *Reciprocal.* If ``N == 0`` or ``N < MIN_COUNT`` the channel gets uniform centers. Otherwise ``R = floor(2**37 / N)``.
3. *Pass 2.* The engine reads the snapshot back from the shadow bank in order of bins 0 to 63. With *P* the sum of the counts of the bins below bin *i* and *n* the count of bin *i*, the center is ``min(65535, ((2 * P + n) * R) >> 22)``, or the uniform center. Each word's two centers are written back over it.

When channel 15 is done, the lane's bank select toggles. When the last selected lane is done, ``STATUS.DONE`` is set.

A rebuild needs idle cycles of the lane for pass 1 (see Shared memories). With both lanes at 75 % random load it takes under 16,000 cycles, and about 7,500 are expected. At 100 % load on a lane it waits until the load drops.

``MIN_COUNT`` keeps a channel that has seen only a few hits from being given a step function as its centers: with one hit in bin 40, all bins below it would get center 0 and all above it 65535.

Coefficient table
-----------------

Each lane has a 64 x 64 coefficient table. An entry holds three 18-bit fields. The corrector uses bits [W-1:0] of each field, and the table stores and returns the whole 64-bit entry as written.

.. list-table::
   :header-rows: 1

   * - Entry bits
     - Field
   * - 17:0
     - ``c0``
   * - 35:18
     - ``c1``
   * - 53:36
     - ``c2``
   * - 63:54
     - stored, unused

A hit uses the entry as it stood when the hit was one cycle past its sampling edge. An entry is written whole in one cycle (see Settings wider than 32 bits), so a hit sees either the old entry or the new one, never a mix.

Registers
---------

The address map covers ``haddr[15:0]``. Every register is 32 bits wide, and every transfer must be a 32-bit aligned word (``hsize`` = 2, ``haddr[1:0]`` = 0).

.. list-table:: Address map
   :header-rows: 1

   * - Region
     - ``haddr``
     - Access
   * - control and status registers
     - 0x0000 to 0x03FF
     - see below
   * - coefficients, lane 0 and lane 1 (two words an entry)
     - 0x0400 to 0x05FF, 0x0600 to 0x07FF
     - read and write
   * - histogram, lane 0 and lane 1
     - 0x1000 to 0x17FF, 0x1800 to 0x1FFF
     - read only
   * - centers, lane 0 bank 0 and bank 1
     - 0x2000 to 0x27FF, 0x2800 to 0x2FFF
     - read only
   * - centers, lane 1 bank 0 and bank 1
     - 0x3000 to 0x37FF, 0x3800 to 0x3FFF
     - read only

In the control region, the registers below are mapped. Any other address in 0x0000 to 0x3FFF outside the listed registers, and every address from 0x4000 up, is unmapped.

.. list-table:: Control and status registers
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x4843_01xx
     - bits [31:8] are 0x484301, bits [4:0] give ``COEF_WIDTH``, bits [7:5] are 0
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``IRQ_EN``: drives ``irq`` from ``STATUS.DONE``; other bits read 0
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - see bits
     - bit 0 ``DONE`` (W1C, 0), bit 1 ``BUSY`` (RO, a rebuild runs; 0 during the initialization), bit 2 ``START_IGNORED`` (W1C, 0), bit 3 ``TIMEOUT`` (W1C, 0), bit 4 ``BANK0`` (RO, 0), bit 5 ``BANK1`` (RO, 0); other bits read 0
   * - 0x00C
     - ``REBUILD``
     - WO
     - 0
     - bits [1:0] lane mask; a write starts a rebuild; reads 0
   * - 0x010
     - ``MIN_COUNT``
     - RW
     - 256
     - bits [21:0], the smallest *N* that is turned into centers; other bits read 0
   * - 0x014
     - ``FULL``
     - RO
     - 0
     - bits [15:0] full flags of lane 0, bits [31:16] of lane 1, bit *c* for channel *c*
   * - 0x018
     - ``DROP0``
     - RO, write clears
     - 0
     - bits [15:0] hits dropped by lane 0's window, stops at 65535; any write clears it
   * - 0x01C
     - ``DROP1``
     - RO, write clears
     - 0
     - as ``DROP0``, for lane 1
   * - 0x020
     - ``WIN0_LOW``
     - RW, staged
     - 0x1_0000
     - bits [16:0] lane 0 lower bound, two's complement; a write only stages its data
   * - 0x024
     - ``WIN0_HIGH``
     - RW, commits
     - 0x0_FFFF
     - bits [16:0] lane 0 upper bound; a write commits this word and the staged word as the lower bound
   * - 0x028
     - ``WIN1_LOW``
     - RW, staged
     - 0x1_0000
     - as ``WIN0_LOW``, for lane 1
   * - 0x02C
     - ``WIN1_HIGH``
     - RW, commits
     - 0x0_FFFF
     - as ``WIN0_HIGH``, for lane 1
   * - 0x030
     - ``THR0_LOW``
     - RW, staged
     - 0x7FFF_7FFF
     - bits [14:0] ``thr1``, bits [30:16] ``thr2`` of lane 0; a write only stages its data
   * - 0x034
     - ``THR0_HIGH``
     - RW, commits
     - 0x7FFF
     - bits [14:0] ``thr3`` of lane 0; a write commits all three thresholds
   * - 0x038
     - ``THR1_LOW``
     - RW, staged
     - 0x7FFF_7FFF
     - as ``THR0_LOW``, for lane 1
   * - 0x03C
     - ``THR1_HIGH``
     - RW, commits
     - 0x7FFF
     - as ``THR0_HIGH``, for lane 1

A read of a staged or committing register returns the committed setting, not the staged word. Unused bits of every register read 0 and ignore writes, except that a staged write keeps its whole word (see Settings wider than 32 bits). A write to a read-only register (``ID``, ``FULL``) is ignored and answered OKAY.

With the reset values, the window is fully open, and each lane's thresholds put every TOT below 0x7FFF in segment 0 with ``t = tot``.

Settings wider than 32 bits
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A window, a lane's thresholds and a coefficient entry are written whole. The low word is written first and is only staged. The write of the high word commits the new setting, made of the staged word and the high word, in one cycle. All staged writes share one staging register (reset value 0), so the two words of one setting must be written back to back. It holds the whole 32-bit word of the last staged write, whichever register that was written to, and a commit takes the bits that it needs from that word, even a word staged for another setting: a ``WIN0_LOW`` word committed by ``THR0_HIGH`` gives ``thr2`` from its bits [30:16]. A staged word that is never followed by its commit changes nothing. In each case a hit uses either the old setting or the new one, never a mix, and a window is never empty or half-moved between two writes.

Coefficient entry *e* (index ``{channel, seg}``) of lane *l* has its low word at ``0x0400 + 0x200 * l + 8 * e`` (entry bits [31:0]) and its high word 4 bytes above it (bits [63:32]). A read of either word returns that half of the stored entry.

Tables
~~~~~~

The histogram word *w* of lane *l* is at ``0x1000 + 0x800 * l + 4 * w``. A read returns the whole word (two bins) and leaves the histogram unchanged. Center word *w* of lane *l*, bank *b*, is at ``0x2000 + 0x1000 * l + 0x800 * b + 4 * w``, and either bank can be read at any time. A write to the histogram or to a center table is answered with ERROR and changes nothing.

Shared memories
---------------

The memories of a lane are shared. Their users take turns in the order below, and a user that loses waits for the next free cycle.

.. list-table::
   :header-rows: 1

   * - Memory
     - Users, highest priority first
   * - histogram
     - the hit sampled in the previous cycle; an AHB read; the rebuild engine's pass 1
   * - active center bank
     - the hit sampled in the previous cycle; an AHB read of that bank
   * - shadow center bank
     - the pass 1 copy of a word already read from the histogram; an AHB read of that bank; the rebuild engine's pass 2
   * - coefficient table
     - the hit sampled in the previous cycle; an AHB read or commit

So a table access needs a cycle in which the lane has no hit one cycle past its sampling edge, except a read of the shadow bank, which only waits for the engine's pass 1 copies. The engine's pass 1 needs only the histogram to be free. A table access that is not served in its 256 core cycles (see AHB-Lite slave) is answered with ERROR and sets ``STATUS.TIMEOUT``, so a lane at full load can never hang the bus. The engine holds its step while the bus uses the shadow bank, so neither is lost.

An AHB read of a histogram word goes through the lane's read-modify-write pipeline. It sees every increment of the hits that were sampled before it took its slot and none of the later ones. A read of a word that the engine is changing returns the word either before or after the engine's write, and which one is free.

Clocks, resets and initialization
---------------------------------

``clk`` and ``hclk`` are asynchronous to each other. Only the bus bridge's request and acknowledge, the core's ready flag and the interrupt level cross between them, each through a two-flop synchronizer. The held address, data and read data are sampled only after the synchronized handshake shows them stable.

Core reset
~~~~~~~~~~

``rst_n`` resets the core domain (lanes, rebuild engine, registers). It acts at once when asserted and is released two ``clk`` edges after it rises. It must be low for at least 2 ``clk`` cycles. The hits in flight are dropped, both outputs are low while the core is in reset, and every register returns to its reset value.

After the release the core initializes its memories for 512 cycles. Both histograms are cleared, both banks of every center table get uniform centers, and both coefficient tables are cleared. Hits are ignored during this time. Count the rising ``clk`` edges from the first one at which ``rst_n`` is high with its setup time met, as edge 1. A hit sampled at edge 514 or earlier is ignored, and a hit sampled at edge 515 or later is accepted. In silicon the count can be one edge later, because ``rst_n`` is asynchronous.

While the core is in reset or initializing, the AHB slave answers every transfer with ERROR, and a transfer waiting for the core ends with ERROR. Count the rising ``hclk`` edges after ``rst_n`` falls from 1. The slave sees the core not ready after edge 2 and gives the two-cycle ERROR response to every transfer whose acknowledge it has not seen by then: ``hresp`` rises after edge 3 for a transfer sampled at edge 2 or earlier except a write sampled at edge 2, after edge 4 for that write, and after the sampling edge for a transfer sampled at edge 3 or later. So the response of a transfer already under way ends at edge 5, or at edge 6 for that write. In silicon the synchronizer's first stage can miss the fall by one edge, and each of these edges is then one later. Once initialization is done the fabric side sees the core ready after at most three ``hclk`` cycles.

Fabric reset
~~~~~~~~~~~~

``hresetn`` resets the fabric domain (the AHB slave and the fabric side of the bridge). It must be released synchronously to ``hclk`` and be low for at least 3 ``hclk`` cycles, which gives the core time to see the bridge's request fall and drop its acknowledge before a new transfer can start. During the reset ``hreadyout`` is high and ``hresp`` is OKAY.

A fabric reset aborts the transfer in flight. A register write that the core has already performed stays, and a table access still waiting for its turn is dropped. The core settings, tables and rebuild are not affected. The core's ready flag is taken as "not ready" for the first two ``hclk`` edges after the release, so a transfer in those cycles is answered with ERROR. From the third edge on, transfers are served normally. ``irq`` is low during the fabric reset and shows ``STATUS.DONE`` again within three ``hclk`` cycles of its release.

AHB-Lite slave
--------------

The slave samples an address phase when ``hsel``, ``hready`` and ``htrans[1]`` are high. It answers an IDLE or BUSY transfer, or one without ``hsel``, with a zero-wait OKAY. ``hwrite`` low is a read.

Every accepted transfer that reaches the core is answered after a few wait states while ``hreadyout`` is low: five for a register read, six for a register write, seven for a table read and eight for a coefficient commit, and at least as many for a table access that has to wait (see Shared memories). A transfer is answered with a two-cycle ERROR response (``hresp`` high in both cycles, ``hreadyout`` low in the first) in each of these cases: ``hsize`` is not 2, ``haddr[1:0]`` is not 0, the address is unmapped, it is a write to the histogram or a center table, the core is in reset or initializing, or a table access timed out. Only the timeout is found by the core, and the rest are found by the slave without involving the core.

``hrdata`` is zero except in the last cycle of an OKAY read. The slave never answers one transfer with the result of another.

The slave raises the bridge's request at rising ``hclk`` edge *H*, the first edge after the edge that samples the address phase for a read and the second for a write. Let *F* be the first rising ``clk`` edge after *H*. The core's two-flop synchronizer takes the request at edges *F* and *F* + 1, and the bridge starts the access at *F* + 2. A register write is performed at *F* + 3, and a register read returns the register as it stands after edge *F* + 2. A table access that needs its lane's slot (every one but a read of the shadow bank) is served if its lane samples no hit at one of the 256 edges *F* + 3 to *F* + 258, and otherwise is answered with ERROR and sets ``STATUS.TIMEOUT``. When *F* follows *H* too closely for the request to meet the synchronizer's setup time, the request is taken one edge later, and each of these edges is one later. In a simulation without delays the request always meets it.

This holds when the address phase is sampled two or more ``hclk`` edges after the edge that completes the previous transfer served by the core. The slave raises a new request only once it has seen the previous acknowledge fall, so a transfer that follows more closely can reach the core later.

Interrupt
---------

``irq`` is ``STATUS.DONE`` and ``CTRL.IRQ_EN``, synchronized into the ``hclk`` domain. It stays high until software clears ``DONE`` (write 1 to bit 0 of ``STATUS``) or clears ``IRQ_EN``, so no rebuild is missed.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - hits to one histogram word (either half) in consecutive cycles, with engine and AHB operations between them
     - each counted exactly once
   * - a hit and the rebuild of its channel
     - counted if it updates the word before the channel's block begins or after it ends, otherwise only delivered
   * - a hit and the bank swap
     - uses one whole bank, the old one before the swap, the new one after
   * - a commit of coefficients, thresholds or a window and a hit in flight
     - the hit uses either the old or the new setting whole; which one, near the commit, is free
   * - an AHB read of the shadow bank and the engine's pass 2
     - the read is served first and the engine waits one cycle
   * - an AHB read of a histogram word and hits to it
     - see Shared memories
   * - a write to ``STATUS`` clearing ``DONE`` and the end of a rebuild in the same cycle
     - ``DONE`` is set
   * - a write to ``DROP0`` or ``DROP1`` performed at the edge at which a dropped hit is counted (see Correction arithmetic)
     - the counter is cleared and the hit is not counted
   * - a start of a rebuild while one runs (see Rebuild for its last edge)
     - ignored, ``START_IGNORED`` is set
   * - a write to ``MIN_COUNT`` while a rebuild runs
     - each channel compares its *N* with ``MIN_COUNT`` as it stands one edge after the end of its pass 1, the edge at which its full flag is cleared: the new value applies to the channels whose pass 1 ends at or after the edge before the one at which the write is performed, and the old value to the others
   * - an AHB transfer and a core reset
     - ERROR if the core's acknowledge has not been seen when the slave sees the core not ready, OKAY with the result if it has
   * - an AHB transfer and a fabric reset
     - aborted; a register write that the core has already taken (about three ``hclk`` cycles into the transfer) stays, an earlier one is lost
