R28 signoff run --release on R27's layout: SIGNOFF PASS
======================================================

Run R28 ran the whole sign-off in release mode on R27's final layout, from the project checkout at commit ec687f3, whose flow files equal beb9862's, with the locked limits beside it. It read R27's build folder and wrote its own output folder. The tool's own lines:

::

   Command: signoff run --release -j 8 signoff/coypu_hcu.toml --out build/signoff/release, 07:07 to 07:15
   PASS  lock         2 of 2 items passed
   PASS  every other check from design to drc, goals and record (30 passed), drc in 468 s
           drc note: the kit's extra rules were not run: this is a release of over 10,000 cells
           drc note: density was not checked
           lvs note: black boxes, not checked inside: the kit's three SRAM macros
           mutants note: survivors 18 (u_ahb.transfer_error stuck at 0), 109 and 110 (result_valid and
           read_valid never reset)
   PASS  goals        5 of 5 items passed   (die_area_um2 2173302.8 within 2171100 to 2175500)
   PASS  record       18 of 18 items passed (against runs/signoff.csv of R27)
   N/A   frozen, rebuilt, levels, faults
   SIGNOFF PASS coypu_hcu: 30 passed; not applicable: frozen, rebuilt, levels, faults

   make own-checks-bad-inputs on R27's build: 13 bad inputs, every one caught, among them
     bad input margin with an endpoint that met the global-route margin and fails routed: caught, exit 1:
     margin: FAIL global route: 1 endpoints met the flow's margin of 0.300 ns and fail after extraction

R28 is the lock check that R27's checkout could not run, on the same layout and figures. Density and the kit's extra DRC rules were not checked by either run. The three surviving mutants were there in R21 as well and stay listed; the mutant score passes its limit.
