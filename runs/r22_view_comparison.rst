R22 hand-off views in both modes, views against flat timing, worst paths with cell locations
============================================================================================

Run R22 read R20's final layout (``build/flow/6_final.odb``, the layout signed off in R21 and recorded in commit 0baa290) and wrote its hand-off views again, now with the constraints of both modes. It compared the views with the block's own flat timing and block terminals, and listed the worst setup and hold paths on R21's parasitics with the location of every cell along them. No flow stage ran, and nothing in ``build/flow`` or ``build/signoff`` was written. The views went to the trial folder ``build/exp/views``, so ``build/views`` still holds the views handed off after R21.

The commands, with at most 4 threads:

::

   make views VIEWS=build/exp/views LOGS=build/exp/views/logs STAMPS=build/exp/views/stamps \
     -o build/flow/6_final.gds THREADS=4                          1 min 11 s
   make compare-views VIEWS=build/exp/views                       1 min 54 s
   make report-paths PATHS_DIR=build/exp/views/paths              21 s

``-o build/flow/6_final.gds`` and the moved stamps and logs keep make from looking at any flow stage, so the views are written from the layout as it stands.

Views in both modes
-------------------

The views target writes ``coypu_hcu.func.sdc`` and ``coypu_hcu.shift.sdc``, each in a session of its own that reads the final layout, its extracted parasitics at the slow corner and one mode's SDC, with the clocks propagated. The LEF and the netlist come from a session of their own, and each corner's Liberty from another. The target removes the func-only ``coypu_hcu.sdc`` of earlier views. ``build/views`` still holds that file, since the target was not run there. The sign-off configuration names no file of the views folder.

::

   views: wrote build/exp/views/coypu_hcu.lef and build/exp/views/coypu_hcu.v
   parasitics: read build/signoff/full/parasitics/slow_1p08V_125C.spef at the slow corner
   sdc: read constraints/func.sdc with no warnings
   views: wrote build/exp/views/coypu_hcu.func.sdc from constraints/func.sdc
   sdc: read constraints/shift.sdc with no warnings
   views: wrote build/exp/views/coypu_hcu.shift.sdc from constraints/shift.sdc
   views: wrote build/exp/views/coypu_hcu_slow.lib and build/exp/views/coypu_hcu_slow.spef
   views: wrote build/exp/views/coypu_hcu_typical.lib and build/exp/views/coypu_hcu_typical.spef
   views: wrote build/exp/views/coypu_hcu_fast.lib and build/exp/views/coypu_hcu_fast.spef

The LEF, the netlist and the three Liberty files are byte-identical to those in ``build/views`` (cmp), and ``coypu_hcu.func.sdc`` is byte-identical to the former ``coypu_hcu.sdc``. ``coypu_hcu.shift.sdc`` has 1,260 lines, with both clocks at 40 ns and ``test_mode`` held at 1. Both files give the port budgets against the mean clock arrival as a ``-reference_pin`` on one register clock pin per clock (``u_datapath.u_lane1.u_corrector.result_tot[3]/CLK`` for ``clk``, ``hrdata_reg[25]/CLK`` for ``hclk``), so they apply to the flat netlist and not to the Liberty model.

Views against the block's own timing
------------------------------------

For each corner, one session times the block flat on the SPEF that the views session copied beside the Liberty, with the func constraints and propagated clocks. That copy is sign-off's extraction of R21, which the views session read because it is newer than the database. Its content equals the flow's ``6_final.CORNER.spef`` apart from the date line (and ``1 PF`` against ``1.0 PF`` at the typical corner). A second session reads ``coypu_hcu_CORNER.lib`` with the cell library into a one-instance wrapper and applies the drivers and loads of ``coypu_hcu.func.sdc`` (``sg13g2_buf_2`` on the inputs, ``sg13g2_buf_8`` on the clocks, 20 fF on the outputs). Both sides give each figure from the port's pin and the clock port's edge, so input and output delays, periods and uncertainty drop out. A setup figure is the data delay less the capture clock's latency plus the setup time, which is how write_timing_model builds its arcs, and hold is the reverse. The flat side is timed twice, without derates (as the model is built) and with the SDC's 5 % derates (as signed off). A difference is the model's figure less the flat one. A positive difference in setup, hold or late clock to output is pessimistic in the model, and a positive one in early clock to output is optimistic for hold at the level above.

The progress lines of the pins and the slow corner, and three lines of the report:

::

   compare: pins: 295 LEF pins, 295 block terminals, 0 differ, same size
   compare: slow flat with the SDC's derates: 1148 figures
   compare: slow flat without derates: 1148 figures
   compare: slow model: 293 driver and load lines from build/exp/views/coypu_hcu.func.sdc
   compare: slow model: 1147 figures
   compare: slow: 2 arcs on one side only
   compare: wrote build/exp/views/compare_views.rpt (6 unmatched arcs, 0 pins differ)
     unmatched (nominal): rst_n unclocked bound none fall, flat only
   ports without an arc on either side, at any corner: htrans[0], scan_en, test_mode

The tables give the largest difference by size in each row, in ps, with its pin and data edge. The typical and fast corners have the same two unmatched arcs as the slow one.

.. list-table:: Slow corner (R22)
   :header-rows: 1

   * - Group
     - Pins
     - Check
     - Arcs
     - Without derates
     - With the SDC's derates
   * - hit inputs
     - 82
     - setup
     - 164
     - -32.1 ``hit0_data[2]`` rise
     - -206.9 ``hit0_data[21]`` rise
   * - hit inputs
     - 82
     - hold
     - 164
     - +26.5 ``hit0_data[10]`` rise
     - -180.5 ``hit1_data[0]`` fall
   * - hit outputs
     - 98
     - clock to output, late
     - 196
     - +67.6 ``out0_data[22]`` rise
     - -95.9 ``out1_data[38]`` fall
   * - hit outputs
     - 98
     - clock to output, early
     - 196
     - +114.9 ``out1_data[38]`` rise
     - +267.9 ``out1_data[38]`` rise
   * - AHB inputs
     - 56
     - setup
     - 110
     - -46.2 ``hwdata[27]`` rise
     - -338.4 ``haddr[15]`` fall
   * - AHB inputs
     - 56
     - hold
     - 110
     - +38.2 ``hwdata[24]`` rise
     - -266.3 ``haddr[15]`` fall
   * - AHB outputs
     - 35
     - clock to output, late
     - 70
     - +85.8 ``hrdata[18]`` fall
     - -101.3 ``hrdata[21]`` fall
   * - AHB outputs
     - 35
     - clock to output, early
     - 70
     - +119.7 ``hresp`` rise
     - +293.4 ``hresp`` rise
   * - scan ports
     - 18
     - setup
     - 16
     - -8.4 ``scan_in[6]`` rise
     - -172.8 ``scan_in[5]`` rise
   * - scan ports
     - 18
     - hold
     - 16
     - -9.1 ``scan_in[5]`` fall
     - -187.9 ``scan_in[5]`` rise
   * - scan ports
     - 18
     - clock to output, late
     - 16
     - +11.2 ``scan_out[7]`` rise
     - -186.8 ``scan_out[4]`` rise
   * - scan ports
     - 18
     - clock to output, early
     - 16
     - +58.5 ``scan_out[2]`` rise
     - +237.5 ``scan_out[4]`` rise
   * - resets
     - 2
     - setup (recovery)
     - 2
     - -44.3 ``rst_n`` rise
     - -177.6 ``hresetn`` rise
   * - resets
     - 2
     - hold (removal)
     - 1
     - -1.8 ``hresetn`` rise
     - -139.8 ``hresetn`` rise

.. list-table:: Typical corner (R22)
   :header-rows: 1

   * - Group
     - Pins
     - Check
     - Arcs
     - Without derates
     - With the SDC's derates
   * - hit inputs
     - 82
     - setup
     - 164
     - -17.8 ``hit0_data[2]`` rise
     - -128.6 ``hit0_data[10]`` rise
   * - hit inputs
     - 82
     - hold
     - 164
     - +14.2 ``hit0_data[10]`` rise
     - -112.1 ``hit1_data[0]`` fall
   * - hit outputs
     - 98
     - clock to output, late
     - 196
     - +46.8 ``out0_data[22]`` rise
     - -57.3 ``out1_data[38]`` fall
   * - hit outputs
     - 98
     - clock to output, early
     - 196
     - +85.2 ``out1_valid`` rise
     - +180.1 ``out1_data[38]`` rise
   * - AHB inputs
     - 56
     - setup
     - 110
     - -25.5 ``hwdata[27]`` rise
     - -212.4 ``haddr[15]`` fall
   * - AHB inputs
     - 56
     - hold
     - 110
     - +20.4 ``hwdata[24]`` rise
     - -163.5 ``haddr[15]`` fall
   * - AHB outputs
     - 35
     - clock to output, late
     - 70
     - +57.1 ``hrdata[18]`` rise
     - -60.7 ``hrdata[31]`` fall
   * - AHB outputs
     - 35
     - clock to output, early
     - 70
     - +81.6 ``hresp`` rise
     - +186.5 ``hresp`` rise
   * - scan ports
     - 18
     - setup
     - 16
     - -6.4 ``scan_in[3]`` rise
     - -119.2 ``scan_in[5]`` rise
   * - scan ports
     - 18
     - hold
     - 16
     - +4.0 ``scan_in[6]`` rise
     - -125.0 ``scan_in[5]`` rise
   * - scan ports
     - 18
     - clock to output, late
     - 16
     - +8.8 ``scan_out[7]`` rise
     - -115.0 ``scan_out[4]`` rise
   * - scan ports
     - 18
     - clock to output, early
     - 16
     - +47.8 ``scan_out[0]`` rise
     - +164.9 ``scan_out[4]`` rise
   * - resets
     - 2
     - setup (recovery)
     - 2
     - -24.9 ``rst_n`` rise
     - -111.8 ``hresetn`` rise
   * - resets
     - 2
     - hold (removal)
     - 1
     - -0.4 ``hresetn`` rise
     - -86.7 ``hresetn`` rise

.. list-table:: Fast corner (R22)
   :header-rows: 1

   * - Group
     - Pins
     - Check
     - Arcs
     - Without derates
     - With the SDC's derates
   * - hit inputs
     - 82
     - setup
     - 164
     - -9.0 ``hit0_data[2]`` fall
     - -85.2 ``hit0_data[11]`` rise
   * - hit inputs
     - 82
     - hold
     - 164
     - +7.0 ``hit0_data[10]`` fall
     - -76.0 ``hit1_data[0]`` rise
   * - hit outputs
     - 98
     - clock to output, late
     - 196
     - +33.0 ``out0_data[17]`` rise
     - -35.9 ``out1_data[38]`` fall
   * - hit outputs
     - 98
     - clock to output, early
     - 196
     - +66.8 ``out1_data[0]`` rise
     - +128.9 ``out1_data[38]`` rise
   * - AHB inputs
     - 56
     - setup
     - 110
     - -11.7 ``hwdata[27]`` rise
     - -141.8 ``haddr[15]`` fall
   * - AHB inputs
     - 56
     - hold
     - 110
     - +9.1 ``hwdata[24]`` rise
     - -107.8 ``haddr[15]`` fall
   * - AHB outputs
     - 35
     - clock to output, late
     - 70
     - +42.1 ``hrdata[18]`` fall
     - -37.3 ``hrdata[31]`` fall
   * - AHB outputs
     - 35
     - clock to output, early
     - 70
     - +55.9 ``hresp`` rise
     - +122.8 ``hresp`` rise
   * - scan ports
     - 18
     - setup
     - 16
     - -5.0 ``scan_in[6]`` rise
     - -88.2 ``scan_in[5]`` rise
   * - scan ports
     - 18
     - hold
     - 16
     - +3.5 ``scan_in[6]`` rise
     - -89.6 ``scan_in[5]`` rise
   * - scan ports
     - 18
     - clock to output, late
     - 16
     - +7.8 ``scan_out[7]`` rise
     - -75.9 ``scan_out[4]`` rise
   * - scan ports
     - 18
     - clock to output, early
     - 16
     - +44.3 ``scan_out[4]`` rise
     - +124.1 ``scan_out[4]`` rise
   * - resets
     - 2
     - setup (recovery)
     - 2
     - -9.9 ``rst_n`` rise
     - -75.5 ``hresetn`` rise
   * - resets
     - 2
     - hold (removal)
     - 1
     - +0.3 ``hresetn`` rise
     - -57.9 ``hresetn`` rise

The LEF holds the same 295 pins as the layout's block terminals, each on the same layer and edge with the same shapes: the hit inputs on Metal3 at the west edge, the hit outputs on Metal3 at the east edge, the AHB ports on Metal2 at the north edge, the scan ports, ``rst_n`` and ``test_mode`` on Metal2 at the south edge, and the supplies on TopMetal1.

Without derates, the input checks of the model stay within 46 ps of flat timing at the slow corner. write_timing_model times the inputs with no driving cell, so the scalar checks hold the data delay of an input with no slew. At the SDC's slew the flat data path is slower, so the model's setup reads up to 46 ps optimistic (``hwdata[27]``) and its hold up to 38 ps pessimistic (``hwdata[24]``).

The model's late clock-to-output delays are up to 86 ps later than flat timing at the slow corner (``hrdata[18]``), 68 ps on the hit outputs. The base value of each output table carries the SDC's 20 fF load, and the table then adds the load again. The views session reads the SPEF before the SDC, and the timer keeps the parasitics that it reduced with the 20 fF load even after write_timing_model sets the port loads aside. In a flat session, a later ``set_load 0`` on ``out0_data[0]`` likewise left the load of its driver at 27.4 fF. Sign-off's help on timing describes this hazard for a load set after the SPEF is read. As a trial, the three Liberty files were written again into ``build/exp/views/fixed`` with the SPEF read once more just before write_timing_model, and compared in the same way. Only the output tables changed, and the late differences fell to about -28 ps at the slow corner. The rest is the clock port, which the model also times without its driving cell. On ``out0_data_reg[0]/CLK`` the flat clock latency is 1.863 ns with the SDC's ``sg13g2_buf_8`` driver and 1.809 ns without it, and the wrapper's own driver adds back 0.027 ns of the difference. ``views.tcl`` was left as it was, so the Liberty files equal the ones handed off after R21.

.. list-table:: Largest late clock-to-output difference without derates, in ps (R22)
   :header-rows: 1

   * - Corner
     - Outputs
     - Views as written
     - SPEF read again before write_timing_model
   * - slow
     - hit outputs
     - +67.6
     - -28.2
   * - slow
     - AHB outputs
     - +85.8
     - -26.4
   * - slow
     - scan outputs
     - +11.2
     - -28.0
   * - typical
     - hit outputs
     - +46.8
     - -14.4
   * - typical
     - AHB outputs
     - +57.1
     - -14.0
   * - fast
     - hit outputs
     - +33.0
     - -7.1
   * - fast
     - AHB outputs
     - +42.1
     - -7.3

The model holds one delay per output arc, the late one, so at the level above an output's hold is timed on that delay. It is up to 120 ps later than the flat early arrival at the slow corner without derates (``hresp``), and 293 ps later against the derated flat timing. Even with the SPEF read again, 22 ps remain on the hit outputs at the slow corner.

write_timing_model sets the derates aside, so every figure of the model is nominal. Against the flat timing as signed off, with the SDC's 5 % derates, the checks differ by up to 338 ps (``haddr[15]`` setup at the slow corner). A level above with the derate commands of ``constraints/common.sdc`` (``-cell_delay`` and ``-net_delay``) applies them to the model's delay arcs, but not to its check arcs.

The block bounds ``rst_n`` with ``set_max_delay 8.0`` and no clock latency. The model turns this into a recovery arc against ``clk`` (-1.334 ns at the slow corner, against -1.290 ns flat, both without derates). It has no arc for the falling edge, which in the block ends under the same bound at the test-mode bypass mux ``_39816_/A1``. That bound is the arc listed as flat only. ``htrans[0]`` is never read, and ``scan_en`` and ``test_mode`` are held constant by the func constraints, so neither side times them.

The comparison was seen to fail on bad inputs, each with exit 1 from its session (folder ``build/exp/views/bad``). A truncated Liberty stops with ``Error: 164 build/exp/views/bad/coypu_hcu_slow.lib line 3574, syntax error``, a missing one with ``compare: FAIL build/exp/views/bad/coypu_hcu_slow.lib does not exist``, a figure of ``n/a`` with ``compare: FAIL cannot parse line 10 of build/exp/views/bad/compare/model_typical.tsv``, an empty figures file with ``holds no figures``, and a truncated LEF with ``ODB-0292 LEF data ... is discarded due to errors``. A LEF with the pin ``hit0_data[7]`` removed is reported, not failed: ``compare: pins: hit0_data[7]: not in the LEF``.

Not compared: the shift mode, which has no Liberty view; the clock pins' ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs; pin capacitances and the Liberty's slew and capacitance limits; the two SDC views against ``constraints/*.sdc``; the LEF's obstructions and antenna data; the netlist and the GDS. The trial Liberty files in ``build/exp/views/fixed`` were compared only, not handed off.

Worst paths with cell locations
-------------------------------

``make report-paths`` times R20's final layout in one session with both corners loaded, on sign-off's parasitics of R21 (``slow_1p08V_125C.spef`` and ``fast_1p32V_m40C.spef``) and the func constraints. It finds the same worst setup and hold endpoints and slacks as the R21 record (+0.105 ns and +0.023 ns). The report (``build/exp/views/paths/paths.rpt``) gives each path's cells in order with their centers in um (pin centers on ports and macros), its box, its length from cell to cell, the delay in nets, buffers and delay cells, and the share of wire in the capacitance that the path's drivers see.

.. list-table:: Worst setup endpoints at the slow corner (R22 on R21's parasitics)
   :header-rows: 1

   * - Slack (ns)
     - Start point
     - End point
     - Cell to cell (um)
     - Buffers (ns)
     - Wire share
   * - +0.105
     - ``u_datapath.u_lane0.in_data[7]/Q``
     - ``u_datapath.u_lane0.read_offset[13]/D``
     - 2,373
     - 2.454
     - 65 %
   * - +0.106
     - ``u_datapath.u_lane0.in_data[7]/Q``
     - ``u_datapath.u_lane0.read_offset[14]/D``
     - 2,385
     - 2.454
     - 65 %
   * - +0.119
     - ``u_bridge.access_address[2]/Q``
     - ``u_bridge.response_data[6]/D``
     - 5,252
     - 3.562
     - 88 %
   * - +0.148
     - ``u_datapath.u_lane1.bank_select/Q``
     - ``u_datapath.u_rebuild.snapshot_word[10]/D``
     - 4,085
     - 4.994
     - 82 %
   * - +0.162
     - ``u_datapath.u_lane1.u_hist.fetch_address[7]/Q``
     - ``u_datapath.u_lane1.u_hist.newer_word[5]/D``
     - 1,550
     - 1.787
     - 81 %
   * - +0.182
     - ``u_bridge.access_address[2]/Q``
     - ``u_bridge.response_data[12]/D``
     - 5,262
     - 3.915
     - 88 %
   * - +0.221
     - ``u_datapath.u_lane0.in_data[7]/Q``
     - ``u_datapath.u_lane0.read_offset[11]/D``
     - 2,288
     - 2.454
     - 65 %
   * - +0.222
     - ``u_datapath.u_lane0.in_valid/Q``
     - ``u_datapath.u_rebuild.issue_index[5]/D``
     - 2,541
     - 2.426
     - 88 %
   * - +0.222
     - ``u_datapath.u_lane0.in_valid/Q``
     - ``u_datapath.u_rebuild.issue_index[4]/D``
     - 2,528
     - 2.426
     - 88 %
   * - +0.247
     - ``u_datapath.u_lane0.in_data[7]/Q``
     - ``u_datapath.u_lane0.read_offset[12]/D``
     - 2,356
     - 2.454
     - 65 %

.. list-table:: Worst hold endpoints at the fast corner (R22 on R21's parasitics)
   :header-rows: 1

   * - Slack (ns)
     - Start point
     - End point
     - Cell to cell (um)
     - Delay cells (ns)
     - Clock latency, launch and capture (ns)
   * - +0.023
     - ``u_bridge.access_write_data[24]/Q``
     - ``u_datapath.u_lane1.u_coef_ram.u_macro/A_DIN[56]``
     - 688
     - 0
     - 0.818, 0.909
   * - +0.056
     - ``u_datapath.u_lane0.u_hist.copy_word[27]/Q``
     - ``u_datapath.u_lane0.u_ctab_ram1.u_macro/A_DIN[27]``
     - 153
     - 0
     - 0.794, 0.861
   * - +0.057
     - ``u_bridge.access_write_data[22]/Q``
     - ``u_datapath.u_lane1.u_coef_ram.u_macro/A_DIN[54]``
     - 696
     - 0
     - 0.820, 0.909
   * - +0.073
     - ``u_datapath.u_lane1.u_hist.newer_word[7]/Q``
     - ``u_datapath.u_lane1.u_hist_ram.u_macro/B_DIN[6]``
     - 633
     - 0
     - 0.823, 0.905
   * - +0.085
     - ``u_regs.staged_word[5]/Q``
     - ``u_datapath.u_lane1.u_coef_ram.u_macro/A_DIN[5]``
     - 265
     - 0.254
     - 0.747, 0.909
   * - +0.088
     - ``u_datapath.u_lane0.u_hist.copy_address[5]/Q``
     - ``u_datapath.u_lane0.u_ctab_ram1.u_macro/A_ADDR[5]``
     - 210
     - 0
     - 0.794, 0.861
   * - +0.089
     - ``scan_in[3]``
     - ``u_regs.thresholds0[7]/SCD``
     - 583
     - 0
     - port, 0.850
   * - +0.090
     - ``u_datapath.u_lane0.u_hist.copy_word[28]/Q``
     - ``u_datapath.u_lane0.u_ctab_ram1.u_macro/A_DIN[28]``
     - 159
     - 0
     - 0.794, 0.861
   * - +0.093
     - ``u_datapath.u_lane1.read_coarse[0]/Q``
     - ``u_datapath.u_rebuild.u_center.partial0[8]/SCD``
     - 287
     - 0
     - 0.819, 0.986
   * - +0.093
     - ``u_bridge.access_write_data[23]/Q``
     - ``u_datapath.u_lane1.u_coef_ram.u_macro/A_DIN[55]``
     - 707
     - 0
     - 0.818, 0.909

::

    1  slack +0.105 ns  u_datapath.u_lane0.in_data[7]/Q -> u_datapath.u_lane0.read_offset[13]/D  (clk to clk), required 9.864 ns, arrival 9.759 ns
       clock latency 2.020 ns at launch, 1.721 ns at capture; arrival 2.627 ns at the start point
       box 34.6 451.7 to 1368.2 618.0 um, 2373 um from cell to cell, 36 cells
       data 7.132 ns: nets 0.123 ns, buffers 2.454 ns, delay cells 0.000 ns; wire 0.598 pF of 0.918 pF driven (65 %)
         u_datapath.u_lane0.in_data[7]                            sg13g2_sdfrbpq_2            34.56   618.03    2.627 ns
         wire6604                                                 sg13g2_buf_8               402.48   584.01    2.651 ns
         fanout8638                                               sg13g2_buf_2               880.56   561.33    2.956 ns
         fanout8637                                               sg13g2_buf_2              1209.84   531.09    3.324 ns
         fanout8635                                               sg13g2_buf_1              1213.44   493.29    3.686 ns
         _27569_                                                  sg13g2_inv_1              1254.48   504.63    4.002 ns
   Start register of the worst setup path: u_datapath.u_lane0.in_data[7] (sg13g2_sdfrbpq_2) at 34.56 618.03 um
     u_datapath.u_lane0.in_data[7]/Q drives 1 loads, 402 to 402 um away (Manhattan, between cell centers)
     first cell on the path that is not a buffer: _27569_ (sg13g2_inv_1) at 1254.48 504.63 um, 1333 um away, reached 1.375 ns after the start
     into u_datapath.u_lane0.in_data[7]/D, setup at slow: slack +2.765 ns from hit0_data[7], required 9.861 ns, arrival 7.096 ns
       data 1.575 ns: nets 0.056 ns, buffers 0.149 ns, delay cells 1.370 ns; wire 0.046 pF of 0.054 pF driven (85 %)
     into u_datapath.u_lane0.in_data[7]/D, hold at fast: slack +0.495 ns from hit0_data[7], required 0.887 ns, arrival 1.382 ns
       data 0.567 ns: nets 0.020 ns, buffers 0.048 ns, delay cells 0.499 ns; wire 0.036 pF of 0.044 pF driven (82 %)

The worst setup path starts at the hit input register ``u_datapath.u_lane0.in_data[7]``, which the placement stage pulls to its west pin. It stands at x = 34.6 um, 34 um east of the pin ``hit0_data[7]``. Its only load is the buffer ``wire6604``, 402 um to the east, and three more buffers carry the bit to the path's first logic cell, ``_27569_`` at x = 1,254 um, 1,333 um from the register. That cell is reached 1.375 ns after the register's output switches. From there every cell of the path stands between x = 1,116 um and x = 1,362 um, up to ``read_offset[13]`` at x = 1,368 um. Of its 7.132 ns of data delay, 2.454 ns are in buffers and 0.123 ns in the nets' own RC, and wire is 65 % of the capacitance its drivers see. The register's clock arrives 2.020 ns after the edge, 0.299 ns later than at the capture register (1.721 ns). Three more of the ten worst setup endpoints start at the same register.

The input side of that register has slack to spare. The input delay of 3.5 ns, counted from the mean clock arrival, puts ``hit0_data[7]`` at 5.521 ns, and the register's data input is required at 9.861 ns, so 4.340 ns are left inside the block. The path uses 1.575 ns of them and meets setup with +2.765 ns at the slow corner. Of the 1.575 ns, 1.370 ns are the two delay cells ``hold7195`` and ``hold7196`` (``sg13g2_dlygate4sd3_1``) that hold repair added. At the fast corner the same cells give 0.499 ns and the input's hold slack is +0.495 ns. The delay from the register to its first logic cell (1.375 ns at the slow corner) is smaller than the input side's setup slack (2.765 ns). These are figures from R20's layout only. Moving the register was not tried, and ``flow/coypu_hcu/place.tcl`` is unchanged.

The worst hold path runs from ``u_bridge.access_write_data[24]``, at (1315.4, 1151.0) um in the north band, through ``_34430_`` (``sg13g2_nand2_1``, 484 um to the south) and ``_34431_`` (``sg13g2_inv_1``) to the data input ``A_DIN[56]`` of lane 1's coefficient table, whose pin is at (1569.1, 716.3) um on the center line. The data take 0.206 ns at the fast corner with no buffer and no delay cell, and the macro's clock pin sees the clock 0.091 ns later than the launching register (0.909 ns against 0.818 ns), so the path meets its required time of 1.216 ns by 0.023 ns. Eight of the ten worst hold endpoints are SRAM data or address inputs. Four of them, the worst included, are inputs of lane 1's coefficient table, and three of those four start at ``u_bridge.access_write_data``. Only one of the ten carries delay cells.

What was not run: the sign-off command and the project's own checks, and ``make views`` on ``build/views``. The run table was not updated.
