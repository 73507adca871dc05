Whole sign-off after the second ECO round
=========================================

This SIGNOFF PASS is not what the committed flow rebuilds: the database that
it judged was routed before commit ``fb9fb8b`` changed the functional SDC
(the ECO run record, section Third round). The signed-off result is in the
run record Sign-off on a clean checkout of a7f4c86.

``signoff run signoff/lakebed_det.toml --record -j 14`` ran on the ECO views
built from commit ``f001e30`` (RTL of ``ff9ee1d``, ``TAPS`` = 4), with the
power sources of commit ``ed184d9`` and the cases of commit ``2aae7a6``. It
took about 9 minutes and ended SIGNOFF PASS, with 28 checks passed and
frozen, antenna, rebuilt, levels, faults and record not applicable. The
figures went into ``runs/signoff.csv`` at commit ``a71ebc6``.

.. code-block:: none

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD at the 96 points of power.sources; VSS at the 80 points of power.sources
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 46 of the die's 228 windows; --seed draws others
           note: 16459 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   SIGNOFF PASS lakebed_det: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Three things changed since the whole run of commit ``aad2282``, which ended
SIGNOFF OPEN on eight slew pins:

- The ECO stage upsizes the drivers of pins over 300 ps at SS (the ECO
  record, section Second round). The worst slew at SS is now 298 ps at
  ``place14404/A``, against 353 ps before.
- The IR drop is fed at the crossings of the SoC's M8 straps with the M7
  straps (the specification, section Floorplan), not over every M7 pin. The
  drop rose from 0.82% to 1.33%, and its worst point moved to the east edge
  at the decision banks.
- ``sector_ends`` drives LMS taps past the negative limit, so the mutants in
  the negative saturation of ``det_coef`` are caught.

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - ``aad2282``
     - ``a71ebc6``
   * - Setup slack at SS, func
     - +4.9 ps
     - +4.9 ps
   * - Hold slack at FF, func and shift
     - +1.9 ps
     - +1.9 ps
   * - Slew at SS, worst pin
     - 353 ps, 8 pins over 320 ps
     - 298 ps
   * - Static IR drop, VDD and VSS
     - 0.82% (fed at every M7 pin)
     - 1.16% and 1.33% (fed at 96 and 80 M8 crossings)
   * - Mutants caught, all and control
     - 29 of 30, 18 of 20
     - 30 of 30, 20 of 20
   * - Coverage, lines and branches
     - 99.6% and 99.2%
     - 99.6% and 99.2%
   * - Power at TT, workload (estimate)
     - 54.7 mW
     - 54.7 mW
   * - Port registers against the mean arrival, SS
     - 25 ps
     - 24.8 ps
   * - Cell area
     - 8,409.7 um2
     - 8,409.8 um2

The power and IR figures, and the timing of paths through the SRAMs, rest on
the typical-only SRAM views and are estimates. The DRC deck ran on a sample
of 46 windows chosen by the tool. This run was made on the build folder of
the session. The run of ``make signoff`` on a clean checkout is recorded in
``runs/index.rst``.
