diff --git a/doc/interface.rst b/doc/interface.rst
index 362c9f6..62dca70 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -227,12 +227,12 @@ In the control region, the registers below are mapped. Any other address in 0x00
      - ``ID``
      - RO
      - 0x4843_01xx
-     - bits [31:8] are 0x484301, bits [4:0] give ``COEF_WIDTH``, bits [7:5] are 0
+     - bits [31:8] are 0x484301, bits [7:5] give the revision (1), bits [4:0] give ``COEF_WIDTH``
    * - 0x004
      - ``CTRL``
      - RW
      - 0
-     - bit 0 ``IRQ_EN``: drives ``irq`` from ``STATUS.DONE``; other bits read 0
+     - bit 0 ``IRQ_EN``: drives ``irq`` from ``STATUS.DONE``; bit 1 ``FULL_IRQ_EN``: drives ``irq`` from ``FULL``; other bits read 0
    * - 0x008
      - ``STATUS``
      - RO, W1C
@@ -362,7 +362,7 @@ Fabric reset
 
 ``hresetn`` resets the fabric domain (the AHB slave and the fabric side of the bridge). It must be released synchronously to ``hclk`` and be low for at least 3 ``hclk`` cycles, which gives the core time to see the bridge's request fall and drop its acknowledge before a new transfer can start. During the reset ``hreadyout`` is high and ``hresp`` is OKAY.
 
-A fabric reset aborts the transfer in flight. A register write that the core has already performed stays, and a table access still waiting for its turn is dropped. The core settings, tables and rebuild are not affected. The core's ready flag is taken as "not ready" for the first two ``hclk`` edges after the release, so a transfer in those cycles is answered with ERROR. From the third edge on, transfers are served normally. ``irq`` is low during the fabric reset and shows ``STATUS.DONE`` again within three ``hclk`` cycles of its release.
+A fabric reset aborts the transfer in flight. A register write that the core has already performed stays, and a table access still waiting for its turn is dropped. The core settings, tables and rebuild are not affected. The core's ready flag is taken as "not ready" for the first two ``hclk`` edges after the release, so a transfer in those cycles is answered with ERROR. From the third edge on, transfers are served normally. ``irq`` is low during the fabric reset and shows the interrupt level again within three ``hclk`` cycles of its release.
 
 AHB-Lite slave
 --------------
@@ -380,7 +380,33 @@ This holds when the address phase is sampled two or more ``hclk`` edges after th
 Interrupt
 ---------
 
-``irq`` is ``STATUS.DONE`` and ``CTRL.IRQ_EN``, synchronized into the ``hclk`` domain. It stays high until software clears ``DONE`` (write 1 to bit 0 of ``STATUS``) or clears ``IRQ_EN``, so no rebuild is missed.
+``irq`` is high while ``STATUS.DONE`` and ``CTRL.IRQ_EN`` are set, or while any bit of ``FULL`` and ``CTRL.FULL_IRQ_EN`` are set. The first source stays high until software clears ``DONE`` (write 1 to bit 0 of ``STATUS``) or clears ``IRQ_EN``, so no rebuild is missed. The second stays high until a rebuild has cleared every full flag or software clears ``FULL_IRQ_EN``, so a channel that has stopped counting is seen without polling ``FULL``.
+
+The core holds the interrupt level in a register, and ``irq`` is that level synchronized into the ``hclk`` domain by a two-flop synchronizer. At each ``clk`` edge the level takes
+
+    (``DONE`` and ``IRQ_EN``) or (``FULL_IRQ_EN`` and any bit of ``FULL``)
+
+with ``DONE``, ``IRQ_EN`` and ``FULL_IRQ_EN`` as that same edge sets them, and ``FULL`` as it stood before the edge. ``irq`` takes the level at the second or third rising ``hclk`` edge after the ``clk`` edge that changes it, never earlier and never later. Which of the two depends on where the ``hclk`` edges fall against the level's delay from ``clk`` to the synchronizer, so in a simulation without delays it is always the second.
+
+.. list-table:: Interrupt timing
+   :header-rows: 1
+
+   * - Event at ``clk`` edge *E*
+     - Interrupt level
+     - ``irq``
+   * - a write to ``CTRL`` or ``STATUS``, or the end of a rebuild, that changes the level
+     - changes at edge *E*
+     - changes at the second or third ``hclk`` edge after edge *E*
+   * - a full flag is set or cleared, and that changes the level
+     - changes at edge *E* + 1
+     - changes at the second or third ``hclk`` edge after edge *E* + 1
+   * - ``rst_n`` falls
+     - cleared at once, with ``IRQ_EN`` and ``FULL_IRQ_EN``
+     - low at the second or third ``hclk`` edge after ``rst_n`` falls
+
+A full flag is set by the increment that makes a bin reach 65535 (see Histogram), and the rebuild of its channel clears it at the end of pass 1. If both enables are set and ``DONE`` is clear, the rebuild that clears the last full flag therefore drops ``irq`` until ``DONE`` is set at the end of the rebuild, and ``irq`` then rises again. If ``DONE`` is still set from an earlier rebuild, ``irq`` stays high.
+
+Because a full flag acts one edge later than the other sources, two events in one cycle can change the level twice, one ``clk`` cycle apart. For example, a write of ``CTRL`` = 0x2 at the edge at which a rebuild clears the last full flag sets the level for one ``clk`` cycle. Such a pulse of the level is shorter than an ``hclk`` cycle, so ``irq`` shows it for one ``hclk`` cycle or not at all. Software that enables an interrupt should therefore read ``STATUS`` and ``FULL`` in its handler and expect an interrupt whose cause is already gone.
 
 Requests that meet
 ------------------
@@ -404,6 +430,18 @@ Requests that meet
      - see Shared memories
    * - a write to ``STATUS`` clearing ``DONE`` and the end of a rebuild in the same cycle
      - ``DONE`` is set
+   * - a write to ``CTRL`` and a full flag being set in the same cycle
+     - the written ``FULL_IRQ_EN`` applies, and the flag acts on the interrupt level one ``clk`` cycle later
+   * - a write to ``CTRL`` that sets ``FULL_IRQ_EN`` and the clearing of the last full flag in the same cycle
+     - the level is set for one ``clk`` cycle, so ``irq`` pulses for one ``hclk`` cycle or does not move
+   * - a write to ``STATUS`` clearing ``DONE`` (or to ``CTRL`` clearing ``IRQ_EN``) that drops the level, and a full flag being set in the same cycle with ``FULL_IRQ_EN`` set
+     - the level is clear for one ``clk`` cycle, so ``irq`` falls for one ``hclk`` cycle or stays high
+   * - a write to ``STATUS`` clearing ``DONE`` while a full flag and ``FULL_IRQ_EN`` are set
+     - ``DONE`` is cleared and ``irq`` stays high
+   * - a write to ``CTRL`` clearing ``FULL_IRQ_EN`` while ``DONE`` and ``IRQ_EN`` are set, or clearing ``IRQ_EN`` while a full flag and ``FULL_IRQ_EN`` are set
+     - ``irq`` stays high
+   * - the end of a rebuild and a full flag being set or cleared in the same cycle
+     - each source acts as it would alone: ``DONE`` at that edge, the flag one edge later
    * - a write to ``DROP0`` or ``DROP1`` performed at the edge at which a dropped hit is counted (see Correction arithmetic)
      - the counter is cleared and the hit is not counted
    * - a start of a rebuild while one runs (see Rebuild for its last edge)
