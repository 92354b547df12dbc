Verification
============

The testbench (``tb/coypu_hcu_tb.sv``) was written from the interface specification. Its scoreboard computes every output word with the specification's arithmetic and checks it at the fixed latency of 10 cycles. The same arithmetic is cross-checked against the bit-exact Python model (``model/hcu_model.py``) through the vectors that the model writes into ``tests/cases/`` (``python3 model/hcu_model.py --write tests/cases``). The bench's model of the two-port SRAM returns random data for a word that is read and written on the same edge, so the design can never pass by trusting the macro there.

Runs
----

Each run is selected by ``+test=`` and ``+seed=``. All eleven runs take about 4 s of simulation together.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``workload``
     - latency, 100 % load throughput with the window open, a rebuild of both lanes at 75 % load checked against its snapshot; prints ``FIGURE latency_cycles``, ``lane_hits_per_cycle`` and ``rebuild_cycles``
   * - ``vectors``
     - the model's corrector and rebuild vectors: window and field edges, odd threshold orders, saturation of ``a1``, ``MIN_COUNT`` on both sides
   * - ``collide``
     - same-word hits on both halves at distances 1 to 3, with histogram reads and rebuilds in flight
   * - ``rebuild``
     - centers at every bin against a snapshot, a full-load burst during pass 1, shadow-bank reads during both passes, ignored starts, ``irq``
   * - ``saturate``
     - a bin driven to 65535, full flags, the drop counter's limit, bit-exact centers of channels with large prefix sums
   * - ``settings``
     - threshold, window and coefficient commits during traffic: every output uses the old or the new setting whole
   * - ``ahb``
     - AHB-Lite responses, every error case, back-to-back transfers, table timeouts at full load
   * - ``fabric_reset``
     - ``hresetn`` at its minimum length in each cycle of a transfer and while a table access waits, then an access in the first cycle after release
   * - ``core_reset``
     - ``rst_n`` at its minimum length in each cycle of a transfer, both resets together, the first accepted hit at edge 515
   * - ``resets`` (two seeds)
     - resets of random kind and timing from a random start state under load

Mutants and coverage
--------------------

``signoff run signoff/coypu_hcu.toml --only mutants,coverage`` caught 29 of 30 mutants over all modules and 18 of 20 in control logic, and measured 98.9 % of lines and 98.3 % of branches. The three survivors change no port under any stimulus that the specification allows.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no port can show it
   * - ``hcu_ahb_slave.sv``: the held address is also taken for a transfer answered ERROR
     - The core reads the held address only within three ``clk`` edges after a request rises, and every request follows the capture of its own transfer's address. While a transfer is in flight the slave accepts nothing, and a fabric reset lasts at least 60 ns, longer than the 26 ns in which the core reads. So an address held by an ERROR transfer is always overwritten before it is read.
   * - ``hcu_corrector.sv``: lane 1's ``result_valid`` not reset
     - Its only reader is the next stage's valid flip-flop, which is reset. The internal core reset is held for two running ``clk`` edges after ``rst_n`` rises, and the mutated flip-flop loads the reset value of its own source at the first of them, so both designs leave reset in the same state.
   * - ``hcu_lane.sv``: lane 0's ``read_valid`` not reset
     - The same argument as for ``result_valid``.

Release 1.1
-----------

The release 1.1 testbench is release 1.0's with the patch ``eco/eco1/bench.patch``, and it runs on the patched copy under ``build/eco1/src``. The patch changes two expectations that the specification change alters (``ID`` now reads 0x4843_0130, and ``CTRL`` written with all ones reads 0x3) and adds a twelfth run, ``interrupt``, written from the Interrupt section of the patched interface document. Every run of release 1.0 passes unchanged on the patched RTL. The ``interrupt`` run takes about 108,000 cycles and checks, in this order:

.. list-table::
   :header-rows: 1

   * - Step
     - What it checks
   * - ``ID`` and ``CTRL``
     - the revision field (bits [7:5] = 1), ``CTRL`` read-back of bits 0 and 1 for several written values, and no ``irq`` change without a source
   * - full flag with ``FULL_IRQ_EN`` alone
     - a bin of lane 0 filled to 65535, then one of lane 1; ``irq`` rises exactly at the second ``hclk`` edge after the ``clk`` edge one past the flag's setting edge, and the second flag does not move it
   * - ``hresetn`` alone
     - ``irq`` low during the reset and high again by the third ``hclk`` edge after the release; ``FULL_IRQ_EN`` and the flags are kept
   * - rebuild of one lane
     - a rebuild that clears a flag that is not the last one leaves ``irq`` high
   * - both sources
     - each enable cleared while its source holds and while the other source holds, and ``DONE`` cleared while a flag holds ``irq``
   * - rebuild clearing the last flag
     - ``irq`` falls between the last blocked and the first counted hit of the cleared channel, and rises again at ``DONE``
   * - ``rst_n`` alone
     - after a refill, ``irq`` falls exactly at the second ``hclk`` edge after ``rst_n`` falls and stays low, ``CTRL``, ``FULL`` and ``STATUS`` read 0, and setting ``FULL_IRQ_EN`` again leaves ``irq`` low

The bench sees neither the ``clk`` edge at which a register write acts nor the end of a rebuild's pass 1 at the ports, so a write is checked against bounds in ``hclk`` edges and a flag's clearing against the hits around it. Two rows of Requests that meet are not tested, because no port sequence lines the two events up in one ``clk`` cycle: a ``CTRL`` write in the cycle in which a flag is set or cleared, and the end of a rebuild in the cycle in which a flag is set or cleared. The exact edge checks resolve to ``hclk`` edges, so a level one ``clk`` cycle late is caught only when an ``hclk`` edge falls between the two ``clk`` edges, which it does with seed 1.

``make check-eco1-hold`` proves on the patched RTL that the register file's other flip-flops hold their values in the extra cycles in which its clock gate now opens (``flow/checks/eco1_hold.sby``, with a cover run against a vacuous proof), and ``make bad-input-eco1-hold`` shows it failing on ``min_count`` loaded on its address without the write strobe.

Twelve mutants of the changed logic (``tests/cases/eco1/``) are listed as faults of the release 1.1 sign-off configuration. ``signoff run signoff/coypu_hcu_eco1.toml --only faults`` found every one caught by the bench: the ``FULL_IRQ_EN`` write bit and reset value, the OR of the full flags (an AND, and lane 0 alone), each term and operator of the interrupt level, the clock enable without its level-change term and with a term for any set flag, the ``CTRL`` read-back bit and the revision. A mutant that uses the stored enables in the level instead of the newly written ones only delays ``irq`` by one ``clk`` cycle after a write, which no port check can see, so it is not among them.

Release 1.2
-----------

Release 1.2 changes no function, so it has no bench patch and no mutants of its own. Its sign-off configuration reads release 1.1's patched copy and resynthesized netlist, so the twelve bench runs of release 1.1 run unchanged on the RTL and, as sign-off's gate-level runs, on release 1.2's final netlist with the scan flip-flop and the 720 spare cells. The scan change is checked by the own scan check, which runs with no off-chain list and shifts every chain of the final netlist at its new length, and by the sign-off's hold check in the shift mode. The spare flip-flops are named to the own clock and scan checks, which fail if one is on the clock tree or on a chain. ``make bad-input-eco2`` shows three failures: the new register's scan input cut (chain 6 loses its pattern), a spare flip-flop listed on a chain, and a clocked register named as a spare.

Release 1.3
-----------

The release 1.3 testbench is release 1.1's with the patch ``eco/eco3/bench.patch``, and it runs on the patched copy under ``build/eco3/src``. The patch changes the expectations that the specification change alters (``ID`` reads 0x4843_0150, and ``CTRL`` reads back bits 0 to 2) and adds the run ``freeze``, written from Freezing the histograms in the patched interface document. The sign-off command allows at most twelve runs, so ``ahb`` and ``fabric_reset`` run one after the other as one run, ``+test=ahb+fabric_reset``. The scoreboard tracks the bit as the hits see it. It takes the ``hclk`` edge *H* and the ``clk`` edge *F* of each write from the bus monitor and holds every hit to the interface's rule: old value up to *F*, new value from *F* + 1, since a simulation without delays always meets the synchronizer, and free from *F* + 1 to the write's response for a write that follows an earlier transfer closely. A free hit may be counted or not, and a histogram word then may read anything from its sure count to that plus its free hits. The ``freeze`` run takes about 225,000 cycles and checks, in this order:

.. list-table::
   :header-rows: 1

   * - Step
     - What it checks
   * - registers
     - ``ID`` revision 2, ``CTRL`` written with 0 to 7 and random upper bits read back, and bit 2 written to ``STATUS``, ``REBUILD``, ``DROP0``, ``DROP1`` and ``MIN_COUNT`` leaving the freeze clear
   * - set and clear at full load
     - 200 hits per lane to distinct bins of channels 12 to 15 at 100 % load on both lanes around the write, read back so that each hit's fate shows, with at least 16 hits on each side of the edge
   * - back-to-back across each edge
     - one lane on one bin and the other on both halves of one word in every cycle, for both edges and with the lanes swapped
   * - whole histograms while frozen
     - every word of both lanes read twice while frozen, each pass equal to the model, which stops counting at the freeze, with the lane being read at 90 % load and the other at 100 %. The bit is then cleared right behind a histogram read, which opens the wider free window
   * - full channel and rebuild
     - no count and no full flag moves while frozen with a full channel in lane 0 and a bin at 65534 in lane 1, the drop counter counts, a rebuild at 75 % load halves the counts exactly and counts nothing, and counting resumes when the bit is cleared
   * - resets
     - the bit and the counts survive a fabric reset, and a core reset alone clears the bit and counting resumes

``make check-eco3-hold`` runs the register-file hold proof on release 1.3's patched RTL with ``hist_freeze`` among the flip-flops that must hold, and ``make bad-input-eco3`` shows it failing on the bit loaded on its index without the write strobe. The same target shows the clock and scan checks failing when the freeze register is listed among the spare flip-flops.

Thirteen mutants of the changed logic (``tests/cases/eco3/``) are listed as faults of the release 1.3 sign-off configuration, and the sign-off of run R47 found every one caught by the bench: the freeze ignored in either lane, taken when the word is read, taken one stage early, taken from the write data a cycle early, also blocking the halving, still setting a full flag, stopping only the memory write, without reset, written from bit 1, read back in bit 3, written by any control register write, and revision 1. The one taken one stage early changes only the hit at *F* + 1, so it is caught only because the bench holds that hit to the new value. The bench leaves these untested: a free hit that resolves to the old value (every one resolved to the new value), a freeze write while ``hclk`` is shifted against its nominal phase (the bench takes *H* as the address phase plus two nominal periods), and free hits combined with the histogram reads that the bench tracks during traffic.

Release 1.4
-----------

The speed grade is judged by release 1.3's bench unchanged, on its own patched copy under ``build/grade125/src``. Every run of its design description adds ``+period_ns=8.0``, so the bench drives ``clk`` at 125 MHz, and the speed grade has no bench patch of its own. The twelve runs of release 1.3 pass on the RTL, and sign-off runs them on the final netlist too.

Mutants of every changed piece of RTL are faults of the speed grade's configuration (``tests/cases/grade125/``). Thirteen are caught by the bench: a lane's initialization counter ending one word early, running one cycle late, or raising its done flag a cycle early or never, the low group of the product dropping a partial product, the high group shifted by 21, the bin half taken a stage early, ``DECIDE`` not waiting for the divider, ``SETUP`` skipping ``DECIDE``, segment 2 tried before segment 3, the third threshold taken from the wrong bit of its difference, the interrupt level on the gated clock again without its enable term, and the registered decode taking a staged coefficient write for a table access. Two change nothing that the bench can see at the ports, so the speed grade's pipeline proofs catch them instead: the product's first valid left out of the reset, and the divider started for a uniform channel too. Read from the RTL, the first gives one stray valid after a reset in pass 2, which writes a result slot that is always written again before it is read, and the second runs a division whose quotient is never used. A third mutant, lane 1 taking its initialization address from lane 0's counter, is equivalent, since both counters hold the same state in every cycle, and is not kept as a fault.

``make check-grade125-proofs`` runs four SBY tasks on the patched RTL with ``abc pdr``:

.. list-table::
   :header-rows: 1

   * - Task
     - Module
     - Property
   * - ``offset``
     - ``hcu_lane``
     - the segment and offset equal release 1.3's compare-then-subtract form for every TOT and thresholds, in any order
   * - ``divider``
     - ``hcu_rebuild``
     - the divider starts only for a channel that is not uniform
   * - ``center``
     - ``hcu_center``
     - both valids of the product are low while the core reset is asserted
   * - ``decode``
     - ``hcu_bridge``
     - after the first transfer, the registered decode equals the decode of the copied address and direction

The memories are free inputs in the ``offset`` task. The register-file hold proof runs on the speed grade's copy too (``make check-grade125-hold``), and with the interrupt level on the free clock it shows that no other register of the file needs the clock in a cycle without a write, the end of a rebuild, a timeout or a reset. ``make bad-input-grade125`` shows the floorplan check failing on a pin moved by 4.8 um and the hold proof failing on the freeze bit loaded without a write.

Release 1.5
-----------

The low-power build is judged by release 1.3's bench unchanged, at its default period, on its own patched copy under ``build/lp/src``. The twelve runs pass on the RTL, and sign-off runs them on the final netlist too.

Mutants of every changed piece of RTL are faults of the build's configuration (``tests/cases/lp/``), 33 in all, each caught by the bench: every new gate opened a stage early or late or by the wrong flag, the output data gate without ``out_valid``, the fabric slave's read data gate without ``read_held`` and with that flag set by the wrong event, each macro word's read flag taken from the wrong macro, set by a write or by hits only, the histogram's access gate without clears, and the bridge's response gate without timeouts. Some mutants only add loads, and these are not kept, because they change power and not function: a read flag without its write or ``test_mode`` term (a macro's read data holds through a write and in test mode, since the wrapper drives the read enable only for a read outside test mode), and a new flag flip-flop without its reset (a flag wrongly high gives one load of the value that the register already holds). A gate stuck open changes only power, and the gating check below catches it.

The lockstep test (``make lp-lockstep``, ``flow/checks/lockstep.py``) builds renamed copies of release 1.3's RTL and the low-power RTL, drives both from one bench with the same inputs and compares every output on both edges of both clocks, from the first ``clk`` edge of the power-on reset. The bench (``flow/checks/lockstep_tb.sv``) runs ``clk`` at 8.695 ns and ``hclk`` at 20 ns with a sweeping phase. It sends random hits on both lanes in phases of idle, bursts, 75 %, 100 % and random load, and random data on the hit inputs in idle cycles. A bus master follows AHB-Lite with register and table reads and writes, bursts with BUSY cycles, erroneous transfers and rebuilds, and ``rst_n``, ``hresetn`` or both are asserted at random moments, during transfers and during rebuilds. A run fails on a mismatch, an unknown value, a bench error or coverage below its goals.

.. list-table:: Lockstep run of 200,000 core cycles, seed 1 (Verilator)
   :header-rows: 1

   * - Count
     - Value
     - Goal
   * - hits out, lane 0 and lane 1
     - 82,003 and 88,294
     - 40,000 each
   * - bus reads, writes and error responses
     - 3,294, 1,773 and 697
     - 1,500, 1,500 and 300
   * - rebuilds completed
     - 14
     - 4
   * - resets of the core, of the fabric and of both
     - 4, 4 and 3
     - 2 each
   * - resets during a transfer and during a rebuild
     - 9 and 4
     - 2 and 1

The run compared 573,896 edges with every output equal, in 29 s. Runs of 1,000,000 cycles with seeds 2 to 5 passed too, and Icarus, which shows unknown values, passed 200,000 cycles. Verilator has two states, so its runs start the registers at random values instead. The test holds ``scan_en`` and ``test_mode`` low, so the gates' test enables are not compared, and internal state that differs without reaching an output within the run is not seen. ``tests/cases/lockstep/run_bad_input.sh`` shows it failing on three one-line mutants of release 1.3 (the read stage loaded on the wrong valid, the output data not masked, the output data without reset), on a run too short for its goals and on a missing folder.

Own checks
----------

The project's own scripts in ``flow/checks/`` cover what the sign-off command does not measure. ``make own-checks`` runs them all, and ``make own-checks-bad-inputs`` shows that each one fails on a doctored input.

.. list-table::
   :header-rows: 1

   * - Check
     - Target
   * - ``check-outline``
     - starting utilization 52 % and outline ratio 1.3:1
   * - ``check-clock``
     - insertion delay at most 2.7 ns and skew at most 0.6 ns over every register and macro clock pin at the slow and fast corners, the registers behind every clock gate included, the SRAM clock lead of at most 0.2 ns, and each clock gate listed with its clock pin and its registers (one that reaches no register fails)
   * - ``check-current``
     - current density of the supply grid against the kit's DC limits, from the sign-off run's grid solution
   * - ``check-topmetal2``
     - no shape on TopMetal2 in the GDS, and the wide-line spacing rule TM2.bR
   * - ``check-antenna``
     - on each level's final GDS, a copy of the kit's antenna deck in which a diffusion, a driver's or a diode's, counts at a layer only once the metal up to that layer joins it, with the metal and gates inside the SRAMs, which sign-off's antenna check (``check_antennas`` on the LEF views) leaves out: no cumulative metal ratio over 220 and no item of the deck's other antenna rules; every gate over the technology LEF's 200 is listed
   * - ``check-correlation``
     - the per-layer R and C used before routing, applied to each net's routed length per layer and its vias, within 10 % (median net) of extraction; the global-route estimate by net size is recorded beside it
   * - ``check-margin``
     - a setup margin per stage such that no endpoint meeting its global-route margin fails after extraction
   * - ``check-scan``
     - a shift simulation through every scan chain of the final netlist; for release 1.1 the new register is listed as off the chains on purpose
   * - ``check-reset``
     - four-state simulation in Icarus: no control output unknown after each reset
   * - ``check-eco1-hold`` (release 1.1)
     - a proof on the patched register file that no flip-flop but ``irq_level`` changes in a cycle that release 1.0's clock enable leaves out
   * - ``check-eco3-hold`` (release 1.3)
     - the same proof on release 1.3's patched register file, with ``hist_freeze`` among the flip-flops that must hold
   * - ``check-lp-gating`` (release 1.5)
     - on the bench's workload run of the low-power RTL, each clock gate's open fraction within its limit in ``flow/checks/gating_limits.tsv`` (its measured fraction plus 0.05), every gate of the design in the table, and the clocked register-cycles at most 0.19 of those without gating (0.179 measured)
   * - ``lp-lockstep`` (release 1.5)
     - release 1.3's RTL and the low-power RTL side by side with the same stimulus, every output equal on every edge
   * - ``checksums-compare`` (every level)
     - every level's netlist, stage databases and GDS (dates set to zero) equal to the committed list ``runs/checksums.txt`` of run R70; ``make bad-input-checksums`` shows it failing on a list with one hash changed and on a GDS cut short
