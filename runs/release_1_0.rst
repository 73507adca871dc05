Release 1.0
===========

Release 1.0 is the build of commit ``4a591c9``. Against the signed-off build
of ``f881822`` it drops the ECO's chain-0 buffer (the ECO run record, section
Chain-0 buffer removed), writes the views with the die's area and the input
drivers in the resolved SDC, and adds the ``top_timing`` and ``lef_check``
scripts, the bench's reset cases for review finding R6 and the frozen
outline goal of the limits.

Build and sign-off from an empty build folder
---------------------------------------------

``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 12"`` ran on a clean
checkout of ``4a591c9`` with an empty build folder. It started at 09:59 UTC,
wrote ``7_eco.odb`` at 12:18 and ended sign-off SIGNOFF PASS at 12:34.

.. code-block:: none

   final: setup WNS -37.6 ps, TNS -773.8 ps at SS, hold WNS 5.5 ps at FF
   eco: round 1, after the edits, before legalization, setup WNS 10.2 ps, TNS 0.0 ps at SS, hold WNS 5.8 ps at FF, 0 slew misses
   final: setup WNS -1.4 ps, TNS -2.2 ps at SS, hold WNS -2.8 ps at FF
   eco: round 2, after the repairs, before legalization, setup WNS 7.0 ps, TNS 0.0 ps at SS, hold WNS 12.0 ps at FF, 0 slew misses
   eco: 0 DRC violations left by the router
   final: setup WNS 7.3 ps, TNS 0.0 ps at SS, hold WNS 11.3 ps at FF

The final DEF and the layout picture equal those of the ECO trial without
the chain-0 buffer byte for byte, so the build repeats at eight threads.
The picture is ``doc/layout.png``.

.. code-block:: none

   PASS  bench        14 of 14 items passed, 92 s
   PASS  coverage     3 of 3 items passed, 154 s
   PASS  slack        36 of 36 items passed, 204 s
   PASS  lvs          7 of 7 items passed, 260 s
   PASS  routing      5 of 5 items passed, 418 s
   PASS  power        4 of 4 items passed, 479 s
   PASS  gatesim      20 of 20 items passed, 540 s
   PASS  drc          3 of 3 items passed, 565 s
   PASS  mutants      2 of 2 items passed, 582 s
   PASS  ir           2 of 2 items passed, 653 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS lakebed_det: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Items read from ``report.json``:

.. code-block:: none

   slack setup/func/SS       0.007329 ns, u_input.y0[4]$_DFF_P_/QN to u_bmu.branch_metric[366]$_DFF_P_/D
   slack hold/func/FF        0.011344 ns, u_traceback.reorder_odd[28][1]$_DFFE_PP_/QN to u_traceback.reorder_even[28][0]$_DFFE_PP_/SI
   slack hold/func/TT        0.017324 ns, u_bmu.branch_metric[330]$_DFF_P_/QN to u_passthru.rdb_out[51]$_DFF_P_/SI
   clocks port_skew/func/SS/clk  0.028547 ns (at most 0.05333)
   clocks slew/func/TT       45.629 ps (at most 60)
   electrical slew/func/SS   0 pins over; worst _107196_/A 0.299 ns (at most 0.32)
   ir drop/VDD               1.1639 % (at most 3), 8.15 mV at u_traceback.u_bank0.u_ram
   ir drop/VSS               1.3307 % (at most 3), 9.31 mV at u_traceback.u_bank2.u_ram
   mutants all               100 % (at least 85), 30 of 30 caught
   mutants control           100 % (at least 70), 20 of 20 caught
   goals die_area_um2        21523 (at most 21523)

Coverage was 99.61% of lines and 99.25% of branches, with 67,748 placed
cells of 8,436.6 um2 and power of 54.71 mW at TT. Power, IR drop and the
paths through the SRAMs are estimates, since the SRAM views are typical
only. ``--record`` wrote the figures into ``runs/signoff.csv``, which commit
``f7bc803`` holds. Against the build of ``f881822`` the cell area fell by
0.14 um2, the power by 1.0 uW and the wire length by 7 um, and setup slack
rose by 0.004 ps.

The project's scripts then ran on the same views, and the make ended with
status 0 at 13:03:

.. code-block:: none

   power_sources: PASS, the committed sources lie on the straps of build/flow/7_eco.def
   vt_share: PASS, SLVT 18.6% of 67748 cells (limit 28.0%), utilization 56.6%
   power_ratio: workload 29.566 mW of standard cells, 0.607 mW more in the pass-through flops, 100.0% of pins annotated
   power_ratio: half     16.284 mW of standard cells, 0.608 mW more in the pass-through flops, 100.0% of pins annotated
   power_ratio: idle     1.583 mW of standard cells, 0.609 mW more in the pass-through flops, 100.0% of pins annotated
   power_ratio: PASS, idle 5.4% (limit 12.0%), half load 55.1% (limit 60.0%) of 29.566 mW at full load, TT, extracted parasitics
   clock_slew: PASS, no mode's SDC limits clock-path slew (set_max_transition -clock_path), so there is nothing to measure
   scan_shift: PASS, 8 chains, 4879 flops, every pattern bit arrived after its chain length
   bus_slew: PASS, 144 loads on the 144 crossing nets after extraction, worst 196.7 ps at SS at u_passthru.rdb_out[87]$_DFF_P_/D
   top_timing: ss setup smp_*   top    269.4 ps, flat    251.8 ps, difference  +17.6 ps
   top_timing: ss setup rdb_out top     48.6 ps, flat     29.1 ps, difference  +19.5 ps
   top_timing: ff hold  rdb_in  top     56.0 ps, flat     37.6 ps, difference  +18.4 ps
   top_timing: PASS, the views time every port group within the tolerance of the flat block at SS and FF
   lef_check: PASS, 416 signal pins on their edges, layers and tracks, M1 to M7 obstructed over the die, supplies on M7 only
   power_sources-negative: PASS, the comparison rejected a missing strap
   vt_share-negative: PASS, the script failed an SLVT limit of 5%
   power_ratio-negative: PASS, the script failed an idle limit of 0.1%
   clock_slew-negative: PASS, the script failed a 10 ps clock-path limit
   scan_shift-negative: PASS, the shift failed with every chain one flop too long
   bus_slew-negative: PASS, the script failed a SPEF without the crossing nets
   top_timing-negative: PASS, the script failed the FF model at SS
   lef_check-negative: PASS, the check failed the pin off its track and the missing M6 obstruction

The boundary figures of ``top_timing`` equal those of its trial on the ECO
trial's views (the run record Views timed in a top gives all twelve groups).
The largest difference is 19.5 ps at SS against a tolerance of 44 ps, and
18.4 ps at FF against 25 ps. Against the ``f881822`` build the cell count
is two lower, the chain-0 buffer among them, and each of the three power
figures is 1 uW lower. The other figures of the scripts are unchanged.

Release run
-----------

``signoff run signoff/lakebed_det.toml --release -j 6`` ran on the same
build folder from a clean checkout of ``f7bc803``, whose ``runs/signoff.csv``
holds the figures above, with its own output folder. It started at 12:34,
while the scripts ran, and ended at 12:52:

.. code-block:: none

   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS lakebed_det: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

CI (``.ci/run`` with an empty ``HOME``) passed on a clean checkout of
``4a591c9`` in about 25 minutes, beside the build. ``make formal`` passed on
the same commit in 10.5 minutes, its five proofs and five negative runs
included.

Not run for this release: further DRC draws on the new GDS (the 30 seeded
draws were made on the GDS of ``f881822``, whose layout differs from this
one in the ECO stage), and the cell breakdown, whose figures are those of
the ``f881822`` build.
