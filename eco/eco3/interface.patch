diff --git a/doc/interface.rst b/doc/interface.rst
index 62dca70..6876d02 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -135,9 +135,36 @@ Histogram
 
 Each lane counts its hits in a 512 x 32 histogram memory. Bin ``{channel, fine}`` is held in word ``{channel, fine[5:1]}``, bits [15:0] for an even ``fine`` and [31:16] for an odd one. A count is 16 bits, unsigned.
 
-A hit increments its bin unless its channel is *blocked*. A channel is blocked while its full flag is set and while the rebuild engine's first pass works on it (see Rebuild). When an increment makes a bin reach 65535, the channel's full flag is set. So a count never wraps, and once one bin of a channel is full, the whole channel stops counting and keeps the histogram's shape. The full flags are cleared by the rebuild of the channel. Every hit is counted exactly once, including hits to one bin or one word in back-to-back cycles.
+A hit increments its bin unless its channel is *blocked* or the histograms are frozen (see Freezing the histograms). A channel is blocked while its full flag is set and while the rebuild engine's first pass works on it (see Rebuild). When an increment makes a bin reach 65535, the channel's full flag is set. So a count never wraps, and once one bin of a channel is full, the whole channel stops counting and keeps the histogram's shape. The full flags are cleared by the rebuild of the channel. Every hit that is counted is counted exactly once, including hits to one bin or one word in back-to-back cycles.
 
-Whether a hit sees its channel blocked is decided in pipeline order: a hit is counted if its channel is not blocked when the hit is three cycles past its sampling edge, the cycle in which the histogram word is updated. An increment that sets the full flag blocks every later hit of the channel.
+Whether a hit sees its channel blocked is decided in pipeline order: a hit is counted if its channel is not blocked and ``CTRL.HIST_FREEZE`` is clear when the hit is three cycles past its sampling edge, the cycle in which the histogram word is updated. An increment that sets the full flag blocks every later hit of the channel.
+
+Freezing the histograms
+~~~~~~~~~~~~~~~~~~~~~~~
+
+While ``CTRL.HIST_FREEZE`` is set, no hit is counted in either lane's histogram. Everything else goes on as before. Hits are corrected, windowed and delivered with the same latency, the drop counters count, and table reads are served as usual. A hit that is not counted makes no increment, so it never sets a full flag, and a flag that is already set stays set. A rebuild runs as usual when you start it: pass 1 halves the counts, copies its snapshot and clears the channel's full flag, and no hit is counted during or after the rebuild until you clear the bit.
+
+To read a histogram that stands still, set ``HIST_FREEZE``, wait for the write's response, read the words you need, and clear the bit. Every read that starts after the response returns the same counts unless a rebuild changes them. A hit that is not counted still takes its lane's histogram slot, so the reads need idle cycles of the lane as before (see Shared memories). At 100 % load on a lane they time out with ERROR.
+
+The bit is written together with the interrupt enables, so write bit 2 back unchanged when you change ``IRQ_EN`` or ``FULL_IRQ_EN``. A core reset clears it, and a fabric reset leaves it as it is.
+
+The bit acts in the ``clk`` domain, from the edge *F* + 3 at which the core performs the ``CTRL`` write (see AHB-Lite slave for *H* and *F*), and each hit follows the value that the bit has in the cycle in which the hit's word is updated. Because the write crosses from ``hclk`` through the bus bridge, you know that edge only to within one ``clk`` cycle. A hit is then counted as follows.
+
+.. list-table:: Hits around a write that sets or clears ``HIST_FREEZE``
+   :header-rows: 1
+
+   * - Hit sampled at ``clk`` edge
+     - Counted or not as
+   * - *F* or earlier
+     - the old value of the bit says
+   * - *F* + 1
+     - either value says (free)
+   * - *F* + 2 or later
+     - the new value says
+
+A hit sampled at edge *n* has its word updated at edge *n* + 3 with the bit as edge *n* + 2 left it, so the new value applies from the hit sampled at *F* + 1, or from *F* + 2 when the request misses the synchronizer's setup time. In a simulation without delays it applies exactly from the hit sampled at *F* + 1.
+
+For a write that follows the previous transfer more closely than the AHB-Lite slave section allows, hits sampled up to edge *F* still follow the old value and hits sampled after the write's response follow the new one, and the hits in between are free.
 
 Center tables
 -------------
@@ -227,12 +254,12 @@ In the control region, the registers below are mapped. Any other address in 0x00
      - ``ID``
      - RO
      - 0x4843_01xx
-     - bits [31:8] are 0x484301, bits [7:5] give the revision (1), bits [4:0] give ``COEF_WIDTH``
+     - bits [31:8] are 0x484301, bits [7:5] give the revision (2), bits [4:0] give ``COEF_WIDTH``
    * - 0x004
      - ``CTRL``
      - RW
      - 0
-     - bit 0 ``IRQ_EN``: drives ``irq`` from ``STATUS.DONE``; bit 1 ``FULL_IRQ_EN``: drives ``irq`` from ``FULL``; other bits read 0
+     - bit 0 ``IRQ_EN``: drives ``irq`` from ``STATUS.DONE``; bit 1 ``FULL_IRQ_EN``: drives ``irq`` from ``FULL``; bit 2 ``HIST_FREEZE``: no hit is counted in either histogram (see Freezing the histograms); other bits read 0
    * - 0x008
      - ``STATUS``
      - RO, W1C
@@ -418,6 +445,8 @@ Requests that meet
      - Outcome
    * - hits to one histogram word (either half) in consecutive cycles, with engine and AHB operations between them
      - each counted exactly once
+   * - a write that sets or clears ``HIST_FREEZE`` and hits to one bin or one word in consecutive cycles
+     - each hit counted or not as one value of the bit says (see Freezing the histograms), never twice
    * - a hit and the rebuild of its channel
      - counted if it updates the word before the channel's block begins or after it ends, otherwise only delivered
    * - a hit and the bank swap
