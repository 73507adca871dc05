Release 1.0.1
=============

Release 1.0.1 is the build of commit ``a02b377``. Against release 1.0
(``4a591c9``) it changes the hand-off views and the project's scripts and
leaves the layout as it is: the Liberty models carry the block's derates
and are calibrated for the specification's driver, with an early model for
hold beside each late one, the abstract leaves every signal pin reachable,
and the resolved functional SDC is written with the drivers in place. The
new ``top_route`` routes a top around the abstract, ``top_timing`` checks
every model at SS, TT and FF with the resets, ``clock_slew`` reports the
clock tree without a limit, and ``layout_compare`` holds the layout to that
of release 1.0.

Build and sign-off from an empty build folder
---------------------------------------------

``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 12"`` ran on a clean
checkout of ``a02b377`` with an empty build folder. It started at 18:56 UTC
on 25 December, wrote ``7_eco.odb`` at 20:40 and the GDS at 20:42, finished
the views at 20:47 and ended sign-off SIGNOFF PASS at 20:58. The stages gave
the figures of release 1.0 to the last digit:

.. code-block:: none

   final: setup WNS -37.6 ps, TNS -773.8 ps at SS, hold WNS 5.5 ps at FF
   eco: round 1, after the edits, before legalization, setup WNS 10.2 ps, TNS 0.0 ps at SS, hold WNS 5.8 ps at FF, 0 slew misses
   eco: round 2, after the repairs, before legalization, setup WNS 7.0 ps, TNS 0.0 ps at SS, hold WNS 12.0 ps at FF, 0 slew misses
   eco: 0 DRC violations left by the router

.. code-block:: none

   PASS  slack        36 of 36 items passed, 203 s
   PASS  lvs          7 of 7 items passed, 245 s
   PASS  gatesim      20 of 20 items passed, 391 s
   PASS  drc          3 of 3 items passed, 461 s
   PASS  power        4 of 4 items passed, 462 s
   PASS  mutants      2 of 2 items passed, 482 s
   PASS  routing      5 of 5 items passed, 490 s
   PASS  clocks       16 of 16 items passed, 510 s
   PASS  ir           2 of 2 items passed, 598 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS lakebed_det: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Items read from ``report.json``:

.. code-block:: none

   slack setup/func/SS    0.007329 ns (at least 0), u_input.y0[4]$_DFF_P_/QN to u_bmu.branch_metric[366]$_DFF_P_/D
   slack hold/func/FF     0.011344 ns (at least 0), u_traceback.reorder_odd[28][1]$_DFFE_PP_/QN to u_traceback.reorder_even[28][0]$_DFFE_PP_/SI
   slack hold/func/TT     0.017324 ns (at least 0), u_bmu.branch_metric[330]$_DFF_P_/QN to u_passthru.rdb_out[51]$_DFF_P_/SI
   clocks port_skew/func/SS/clk 0.028547 ns (at most 0.05333), u_input.y0[2]$_DFF_P_/CLK at 0.5046, mean 0.4761; 0 of 328 port registers over
   clocks slew/func/TT     45.629 ps (at most 60), u_acs.decision_copy[12]$_DFF_P_/CLK; 0 of 4879 pins over
   electrical slew/func/SS     0 pins over; worst _107196_/A 0.299 ns (at most 0.32)
   ir drop/VDD         1.1639 % (at most 3), 8.15 mV at u_traceback.u_bank0.u_ram (173.75, 95.808)
   ir drop/VSS         1.3307 % (at most 3), 9.31 mV at u_traceback.u_bank2.u_ram (173.75, 22.944)
   mutants all              100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 1 set aside)
   mutants control          100 % (at least 70), 20 of 20 caught (2 others proved equivalent)
   goals die_area_um2     21523 (at most 21523)

Coverage was 99.61% of lines and 99.25% of branches, with 67,748 placed
cells of 8,436.6 um2 and 54.71 mW at TT. Power, IR drop and the paths
through the SRAMs are estimates, since the SRAM views are typical only.
``--record`` wrote ``runs/signoff.csv`` again with the same 16 figures as
release 1.0, so the file did not change.

Layout
------

``make layout_compare layout_compare-negative`` ran on the build folder
from the release checkout at 20:50:

.. code-block:: none

   layout_compare: DEF 50dea0977fa442fa35608c99ad58f9981958515ba5569ef22e8557f6b9e1a494 build/flow/7_eco.def
   layout_compare: GDS f28ae72e61f6065711e1694835a88fc667a346bb68d90ebe644d7bdb0d3a681e  build/flow/7_eco.gds  (12169006 records, 212 dates zeroed)
   layout_compare: PASS, the DEF and the GDS without dates equal those of runs/layout_1_0.sha256
   layout_compare-negative: PASS, the comparison rejected a changed DEF and a changed GDS

The final DEF is that of release 1.0 byte for byte. The GDS carries the
time it was streamed in its library and cell records, so its SHA-256
differs, and with those dates zeroed it is that of release 1.0. The layout
picture ``7_eco.png`` equals ``doc/layout.png`` byte for byte. The Liberty
models, abstract and resolved functional SDC of this build are byte for
byte those of the trial run on the release 1.0 database (the run record
Views timed in a top).

Project scripts
---------------

The project's scripts then ran on the same build and views, and the make
ended with status 0 at 21:30:

.. code-block:: none

   power_sources: PASS, the committed sources lie on the straps of build/flow/7_eco.def
   vt_share: PASS, SLVT 18.6% of 67748 cells (limit 28.0%), utilization 56.6%
   power_ratio: PASS, idle 5.4% (limit 12.0%), half load 55.1% (limit 60.0%) of 29.566 mW at full load, TT, extracted parasitics
   clock_slew: NOT APPLICABLE, no mode's SDC limits clock-path slew, worst clock-tree slew 154.6 ps in func at SS at clkbuf_0_clk/A
   scan_shift: PASS, 8 chains, 4879 flops, every pattern bit arrived after its chain length
   bus_slew: PASS, 144 loads on the 144 crossing nets after extraction, worst 196.7 ps at SS at u_passthru.rdb_out[87]$_DFF_P_/D
   top_timing: PASS, the models time every group and reset at ss tt ff within 6 ps better and 40 ps worse than the flat block
   lef_check: PASS, 416 signal pins on their edges, layers and tracks, 416 pin cut-outs of 0.072 um, M1 to M7 obstructed over the rest of the die, supplies on M7 only
   top_route: PASS, 416 signal pins of u_block reached, 416 nets in one piece each, 0.072 um clear of the block obstructions on M4 and M5 and minimum spacing clear on the other layers, 0 DRC markers
   power_sources-negative: PASS, the comparison rejected a missing strap
   vt_share-negative: PASS, the script failed an SLVT limit of 5%
   power_ratio-negative: PASS, the script failed an idle limit of 0.1%
   clock_slew-negative: PASS, the script failed a 10 ps clock-path limit
   clock_slew-unreadable-negative: PASS, the script failed without a database and on an unreadable SDC
   scan_shift-negative: PASS, the shift failed with every chain one flop too long
   bus_slew-negative: PASS, the script failed a SPEF without the crossing nets
   top_timing-negative: PASS, the script failed the FF model at SS
   top_timing-negative: PASS, the script failed the raw SS model
   lef_check-negative: PASS, the check failed the pin off its track, the missing M6 obstruction and the buried pin
   top_route-negative: PASS, the top failed on the buried pin rdb_in[0]
   top_route-negative: PASS, the check failed the net of the moved driver
   top_route-negative: PASS, the top failed on the markers of two stacked cells

Every group of ``top_timing`` read as in the table of the run record Views
timed in a top, at most 4.4 ps better (setup of ``rdb_out`` at SS) and at
most 14.5 ps worse (hold of ``dec_*`` at SS), and the resets at most 5.0 ps
better. The scripts' other figures equal those of release 1.0.

``clock_slew`` measured both modes at every corner. No SDC limits
clock-path slew, so it ends in NOT APPLICABLE. The shift mode gave the
functional figures. The clock tree was not changed in this release.

.. list-table:: Worst clock-tree slew, functional mode
   :header-rows: 1

   * - Corner
     - Pin
     - Slew (ps)
     - Driven by
     - Worst register or SRAM clock pin (ps)
   * - SS
     - ``clkbuf_0_clk/A``
     - 154.6
     - the ``clk`` pin through the SDC's ``BUFx2_ASAP7_75t_R`` driving cell,
       fanout 2, 108.2 um of wire
     - 56.5
   * - TT
     - ``clkbuf_u_traceback_u_bank0_u_ram/A``
     - 125.7
     - ``clkbuf_1_1__f_clk_regs`` (``BUFx12_ASAP7_75t_R``), fanout 19,
       299.6 um of wire
     - 45.6
   * - FF
     - ``clkbuf_u_traceback_u_bank0_u_ram/A``
     - 118.8
     - ``clkbuf_1_1__f_clk_regs`` (``BUFx12_ASAP7_75t_R``), fanout 19,
       299.6 um of wire
     - 40.8

The root pin is slow at SS because the SDC's driver drives the 108 um wire
from the west-edge pin to the root buffer at the centre of the core. The
trunk buffer reaches the decision banks' clock buffers in the north-east
corner over 300 um of wire, which the same extraction gives at every
corner. The worst register clock pin at TT is the 45.6 ps that sign-off's
clock slew check reads (the run record Clock-tree slew at release 1.0).

Release run
-----------

``signoff run signoff/lakebed_det.toml --release -j 6`` ran on the same
build folder from a clean checkout of ``80b9b14``, whose ``runs/signoff.csv``
holds the figures above, with its own output folder. It started at 21:02,
while the scripts ran, and ended at 21:17:

.. code-block:: none

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS lakebed_det: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

CI (``.ci/run`` with an empty ``HOME``) passed on clean checkouts of
``0d92824`` (1,016 s) and ``ec87240`` (997 s), the second beside the build.
The commits between ``0d92824`` and ``a02b377`` change only the views
scripts, which CI does not run.

Not run for this release
------------------------

- The cell breakdown, whose figures are those of the ``f881822`` build.
  The release 1.0.1 netlist is that of release 1.0.
- ``make formal``, which passed on the merged branch before the release
  commit (410 s, all proofs and negative runs), and does not depend on the
  views.

Targets at release 1.0.1
------------------------

The README gave this table while release 1.0.1 was the signed-off
release. Its figures come from the runs above and from the run records
that the README named.

.. list-table::
   :header-rows: 1
   :widths: 30 22 28 20

   * - Target
     - Specification
     - Measured
     - State
   * - Throughput (workload run)
     - 1 symbol per cycle
     - 1.0
     - closed
   * - Bench, every run bit-exact against the model
     - all pass
     - all pass
     - closed
   * - Coverage of lines and branches
     - 90%
     - 99.6% and 99.2%
     - closed
   * - Mutants caught, all and control
     - 26 of 30, 14 of 20
     - 30 of 30, 20 of 20
     - closed
   * - Setup at SS, ``clk`` 937.5 MHz, 32 ps uncertainty, 5% derates
     - slack >= 0
     - +7.3 ps
     - closed
   * - Hold at FF and TT, both modes
     - slack >= 0
     - +11.3 ps at FF, +17.3 ps at TT
     - closed
   * - Placed timing at SS before the clock tree
     - within 5% of the period (-53 ps)
     - +4.8 ps after placement and -50.0 ps with the scan chains stitched, ideal clocks
     - closed
   * - Slew on the bus crossing (review R10)
     - 320 ps
     - 196.7 ps at SS (``bus_slew``), 299 ps on the worst
       pin of the block
     - closed
   * - Port registers against the mean clock arrival
     - 5% of the period or 30 ps
     - 28.5 ps at SS
     - closed
   * - Clock-pin slew at TT
     - 60 ps
     - 45.6 ps (clock skew 85 ps)
     - closed
   * - Routing, DRC and LVS
     - no marker
     - 0 opens and shorts, 0 DRC markers judged in the drawn windows,
       LVS by tracing clean
     - closed
   * - Static IR drop
     - 3% per rail
     - 1.16% on VDD, 1.33% on VSS
     - closed, estimate
   * - SLVT share of cells
     - at most 28%
     - 18.6% of 67,748 cells
     - closed
   * - Idle and half-load power against full load, TT
     - at most 12% and 60%
     - idle 5.4%, half load 55.1% of 29.57 mW (standard cells);
       54.7 mW with the SRAMs in sign-off's power check
     - closed, estimate
   * - Outline
     - 1.5:1, 53% at first synthesis, frozen die at most 21,523.0 um2
     - core 174.69 x 114.48 um (1.526:1), die 181.17 x 118.80 um
       (21,523.0 um2), 53.0% at first synthesis, 56.6% final
     - closed
   * - Placed cells
     - about 50,000 (estimate)
     - 67,748 standard cells, 61,083 without buffers and ties, at
       ``TAPS`` = 4
     - above the estimate, within the 100,000 ceiling
   * - Scan
     - full scan, about 8 chains
     - 4,879 flops in 8 chains, every chain shifts
     - closed
   * - Crossings, exceptions
     - every crossing listed, every exception reasoned
     - pass
     - closed
   * - Liberty models timed in a top against the flat block, setup and
       hold at SS, TT and FF, resets included
     - never better than flat beyond 6 ps, never worse beyond 40 ps
     - at most 4.4 ps better on the port groups and 5.0 ps on the resets,
       at most 14.5 ps worse
     - closed
   * - Abstract pins and obstructions
     - pins on their edges, layers and tracks, reachable, M1 to M7
       obstructed elsewhere
     - 416 signal pins placed as the floorplan places them, each open by
       0.072 um on its layer, M1 to M7 obstructed over the rest of the die
     - closed
   * - Abstract routed in a top
     - every signal pin connected, no DRC marker, no open
     - 416 of 416 pins connected, 0 markers, 0 open nets
     - closed
   * - Layout against release 1.0
     - unchanged
     - DEF equal, GDS equal without its dates
     - closed
