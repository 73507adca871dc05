Release 1.1
===========

Release 1.1 rebuilds the clock entry and the clock tree and closes the block
again in its frozen outline, with the RTL of release 1.0. Each clock pin
drives one LVT ``BUFx12`` fixed beside it, both modes' SDC limit the clock
path to 90 ps, the tree is LVT and built to 75 ps at SS, and the bus pins are
centred on the core. The specification's section Clocking gives the design,
and the run record Clock tree at TAPS 4, section Release 1.1 tree, the
trials that decided it.

Development build
-----------------

A development build ran in the main checkout while the scripts were
written. Its floorplan, placement and scan chains came from the floorplan
script of ``c89ec03`` with one difference: its two entry buffers are
``BUFx12_ASAP7_75t_R``, because the settings named the LVT buffer only after
that stage had run. Its tree stage is that of ``f3687df``, which does not yet
give double spacing to the long clock nets. From the tree on, every stage ran
with eight threads through ``make eco views``. ``signoff run
signoff/lakebed_det.toml -j 4`` on it ended SIGNOFF PASS with 29 checks
passed, and ``top_timing``, ``top_timing_drivers``, ``clock_figures`` and
``clock_slew`` ran on it with four threads.

.. code-block:: none

   cts: clk at ss, insertion delay 356.9 ps (mean), 339.4 to 383.1 ps, skew 43.7 ps, port registers within 26.2 ps of the mean
   final: setup WNS -21.8 ps, TNS -290.3 ps at SS, hold WNS 4.6 ps at FF
   eco: round 1, after the edits, before legalization, setup WNS 10.2 ps, TNS 0.0 ps at SS, hold WNS 4.6 ps at FF, 0 slew misses
   eco: round 2, after the repairs, before legalization, setup WNS 7.0 ps, TNS 0.0 ps at SS, hold WNS 12.0 ps at FF, 0 slew misses
   final: setup WNS 7.1 ps, TNS 0.0 ps at SS, hold WNS 11.0 ps at FF
   SIGNOFF PASS lakebed_det: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. code-block:: none

   slack setup/func/SS    0.007092 ns (at least 0), u_coef.older_raise[174]$_SDFF_PP0_/QN to u_coef.part_sum[100]$_DFF_P_/D
   slack hold/func/FF     0.010286 ns (at least 0), smp_data1[0] to u_input.y1[0]$_DFF_P_/D
   slack hold/func/TT     0.017171 ns (at least 0), smp_data1[0] to u_input.y1[0]$_DFF_P_/D
   clocks port_skew/func/SS/clk 0.023298 ns (at most 0.05333), u_passthru.stage1_q[119]$_DFF_P_/CLK at 0.3703, mean 0.347; 0 of 329 port registers over
   clocks slew/func/TT     43.692 ps (at most 60), u_input.seed_index[5]$_DFFE_PP_/CLK; 0 of 4879 pins over
   ir drop/VDD            1.1649 % (at most 3), 8.15 mV at u_traceback.u_bank0.u_ram (173.75, 95.808)
   ir drop/VSS            1.3326 % (at most 3), 9.33 mV at u_traceback.u_bank2.u_ram (173.75, 22.944)

It placed 67,457 cells of 8,402.3 um2 and drew 54.93 mW at TT in sign-off's
power check, 4.54 mW of it in the clock group (estimates). ``top_timing``
passed. With ``INVx1`` on every input the top read the groups at most
7.8 ps better than the flat block at SS (setup of ``rdb_out``), against
28.4 ps on the layout of release 1.0.1.

``clock_figures`` and ``clock_slew`` with the scripts of ``993e0d2`` gave
these figures for the development build and for the release 1.0.1 build
(``7_eco.odb`` of ``a02b377``). Insertion delay is the mean arrival at the
register clock pins in functional mode, skew the spread of those arrivals,
and the port registers' spread the largest distance from that mean of a
register that a port budget reaches.

.. list-table:: Clock tree, release 1.0.1 and development build
   :header-rows: 1

   * - Corner and clock
     - Insertion delay, mean (ps)
     - Range (ps)
     - Skew (ps)
     - Port registers about the mean (ps)
   * - SS, ``clk``
     - 476.1 / 347.0
     - 419.8 to 504.6 / 322.8 to 370.9
     - 84.8 / 48.1
     - 28.5 / 23.3
   * - SS, ``reg_clk``
     - 181.9 / 161.2
     - 169.1 to 186.0 / 149.9 to 166.9
     - 17.0 / 17.0
     - 7.5 / 7.4
   * - TT, ``clk``
     - 332.0 / 259.3
     - 293.1 to 351.5 / 241.3 to 278.5
     - 58.4 / 37.2
     - 19.3 / 17.3
   * - TT, ``reg_clk``
     - 126.2 / 118.4
     - 117.7 to 129.3 / 109.8 to 123.2
     - 11.6 / 13.3
     - 5.5 / 5.7
   * - FF, ``clk``
     - 250.9 / 209.1
     - 222.4 to 265.1 / 194.6 to 225.7
     - 42.7 / 31.1
     - 22.4 / 14.6
   * - FF, ``reg_clk``
     - 94.4 / 94.2
     - 87.8 to 97.0 / 87.1 to 98.4
     - 9.1 / 11.4
     - 4.4 / 4.8

.. list-table:: Tree cells, slew and power, release 1.0.1 and development build
   :header-rows: 1

   * - Figure
     - Release 1.0.1
     - Development build
   * - Clock pin load in the SS model, ``clk`` and ``reg_clk`` (fF)
     - 17.32 and 4.21
     - 1.35 and 1.27
   * - Worst clock-tree slew at SS (ps)
     - 154.6 at ``clkbuf_0_clk/A``
     - 60.3 at ``clkbuf_split_0_1/A`` (53.7 at TT, 51.1 at FF, the same in
       shift mode, ``clock_slew`` PASS)
   * - Tree buffers, ``clk`` and ``reg_clk``
     - 557 (109.41 um2) and 24 (5.48 um2)
     - 554 (109.00 um2) and 23 (5.37 um2)
   * - Dummy-load inverters, ``clk`` and ``reg_clk``
     - 99 and 6
     - 110 and 7
   * - Clock gates, ``clk`` and ``reg_clk``
     - 16 (4.20 um2) and 3 (0.79 um2)
     - 16 (4.90 um2) and 3 (0.92 um2)
   * - Clock group power at TT, default activity (mW)
     - 3.469
     - 3.909
   * - Clock power in sign-off's check at TT (mW, estimate)
     - 4.22
     - 4.54

Both mean insertion delays at SS meet the specification's targets (350 ps
for ``clk`` and 180 ps for ``reg_clk``), and the skew at SS is within
release 1.0.1's. The clock power rose by 0.44 mW (13%) at TT, from the LVT
cells and the larger gates. With the buffer at each clock pin, the views'
calibration for the specification's driver shrank at every corner:

.. list-table:: Clock-pin slew and calibration at SS (ps)
   :header-rows: 1

   * - Build
     - ``clk`` pin slew, rise
     - ``clk`` driver delay
     - Clock-tree correction, late
     - Setup corrections
     - Hold corrections
   * - Release 1.0.1
     - 143.0
     - 74.8
     - -28.9
     - +1.5 to +12.8
     - -15.5 to -3.6
   * - Development build
     - 16.0
     - 22.2
     - -17.3
     - -0.2 to +3.1
     - -7.7 to -1.3

At TT the clock-tree correction went from -23.1 to -12.0 ps and at FF from
-17.6 to -9.1 ps. The largest derate margin that the views add (late
clock-to-output at SS) is 37.6 ps, under ``top_timing``'s bound of 40 ps.

Build of 329c7a1
----------------

``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 6"`` then ran on a clean
checkout of ``329c7a1`` with an empty build folder from 00:08 UTC on
26 December. The tree stage gave:

.. code-block:: none

   cts: 6 clock nets split
   cts: 2 delay buffers taken out, ungated registers +3.9 ps from the mean
   cts: 13 more clock nets with double spacing
   cts: clk at ss, insertion delay 347.3 ps (mean), 329.8 to 373.4 ps, skew 43.6 ps, port registers within 26.0 ps of the mean
   cts: clk at ff, insertion delay 210.6 ps (mean), 198.1 to 227.8 ps, skew 29.7 ps, port registers within 15.8 ps of the mean
   cts: reg_clk at ss, insertion delay 157.8 ps (mean), 145.7 to 163.8 ps, skew 18.1 ps, port registers within 8.1 ps of the mean
   cts: reg_clk at ff, insertion delay 93.5 ps (mean), 86.6 to 97.5 ps, skew 10.9 ps, port registers within 4.9 ps of the mean

Routing left ``final: setup WNS -49.1 ps, TNS -648.9 ps at SS, hold WNS
3.5 ps at FF``. The first ECO round brought setup to +10.1 ps before
legalization and stopped in the detailed route's second optimization
iteration, nine minutes in:

.. code-block:: none

   [ERROR DRT-1231] Pin u_passthru.rdb_out\[29\]$_DFF_P_/SE does not have access point
   Error: eco.tcl, 385 DRT-1231

The round had removed the wires of 514 nets on its 211 new and resized
cells, and the router then found no access to that pin. Whether the pin's own
net was among the 514 was not checked. Commit ``f4cface`` captures the router's log, and on DRT-1231
removes the wires of every net on the named pin's cell, routes them globally
again and runs the detailed route again. A trial of that round on the same
``6_final.odb`` in a scratch folder hit the same error, removed the wires of
four nets on the flop and was past the first optimization iteration of the
second route when it was stopped, to leave the memory to the release build.

Build of f4cface
----------------

``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 6"`` ran on a clean
checkout of ``f4cface`` with an empty build folder from 01:51 UTC on
26 December. Every stage up to ``6_final`` gave the figures of the build of
``329c7a1``, and the first ECO round hit DRT-1231 on the same pin at 03:27.
The retry removed the wires of the flop's four nets and routed again, and
its first optimization iteration then held 18,458 violations, against 2,129
at the same point of the first route. The cause of the difference was not
found. The retry passed the second optimization iteration, where the first
route had stopped, and was in its third with 2,337 violations at 04:06.
The build was ended there with every other run on the machine, and did not
reach sign-off.

ECO route in sessions of its own
--------------------------------

Commit ``fb7c88c`` ends each ECO round before its detailed route and routes
the round's database in new sessions (``flow/eco_route.sh``, run record ECO
on the routed block, section Detailed route in sessions of its own). Its
first round ran on a copy of the ``6_final.odb`` of the build of
``f4cface`` from 04:26 UTC on 26 December, with eight threads. The edits
gave the figures of both builds above. The first attempt started from the
same 2,807 violations, reached the same error in its second optimization
iteration and named the flop; the second attempt, in a new session, removed
the wires of its four other nets and routed:

.. code-block:: none

   eco_route: attempt 2, removed the wires of 4 nets on 1 cells without access point
   [INFO DRT-0199]   Number of violations = 2824.     (0th optimization iteration)
   [INFO DRT-0199]   Number of violations = 423.      (1st)
   [INFO DRT-0199]   Number of violations = 0.        (6th stubborn tiles iteration)
   eco: 0 DRC violations left by the router

The second attempt took 24 minutes. Of the flop's nets only ``D`` had been
among the 514 that the round rerouted, and no cell within 3 um of it had
changed (``7_1_unrouted.odb`` against ``6_final.odb``), so the cause inside
the router was not found.

The round was then extracted (``final: setup WNS 9.3 ps, TNS 0.0 ps at SS,
hold WNS 3.5 ps at FF``) and the second round's edits ran with four
threads (``eco: round 2, after the repairs, before legalization, setup WNS
9.3 ps, TNS 0.0 ps at SS, hold WNS 12.0 ps at FF, 0 slew misses``, 69 new or
resized cells). Its detailed route left 394 violations after the 0th
optimization iteration and was stopped in the 1st at 05:56 UTC, when the
release build's own detailed route needed the memory, so the second round
of this trial did not finish.

Release build
-------------

``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 6"`` ran on a clean
checkout of ``fb7c88c`` with an empty build folder from 05:02 UTC on
26 December. It ended at 08:35 UTC, after 3 hours 33 minutes: synthesis to
the global route 23 minutes, the detailed route 50 (05:25 to 06:15), the
first ECO round 49 (06:15 to 07:04), whose first route attempt stopped at
06:40 with DRT-1231 on the pin of the trial above and whose second routed in
24 minutes, the second round 24, the views 5, sign-off 15 (07:36 to 07:51)
and the project's scripts 44. Make ended with status 2, from two negative
runs (section Project scripts). The stages gave:

.. code-block:: none

   cts: 6 clock nets split
   cts: 2 delay buffers taken out, ungated registers +3.9 ps from the mean
   cts: 13 more clock nets with double spacing
   cts: clk at ss, insertion delay 347.3 ps (mean), 329.8 to 373.4 ps, skew 43.6 ps, port registers within 26.0 ps of the mean
   cts: clk at ff, insertion delay 210.6 ps (mean), 198.1 to 227.8 ps, skew 29.7 ps, port registers within 15.8 ps of the mean
   cts: reg_clk at ss, insertion delay 157.8 ps (mean), 145.7 to 163.8 ps, skew 18.1 ps, port registers within 8.1 ps of the mean
   cts: reg_clk at ff, insertion delay 93.5 ps (mean), 86.6 to 97.5 ps, skew 10.9 ps, port registers within 4.9 ps of the mean
   final: setup WNS -49.1 ps, TNS -648.9 ps at SS, hold WNS 3.5 ps at FF
   eco: round 1, after the edits, before legalization, setup WNS 10.1 ps, TNS 0.0 ps at SS, hold WNS 3.5 ps at FF, 0 slew misses
   eco: 211 new or resized cells
   eco_route: round 1, attempt 1
   eco_route: attempt 1, removed the wires of 0 nets on 0 cells without access point
   [ERROR DRT-1231] Pin u_passthru.rdb_out\[29\]$_DFF_P_/SE does not have access point
   eco_route: round 1, attempt 2
   eco_route: attempt 2, removed the wires of 4 nets on 1 cells without access point
   eco: 0 DRC violations left by the router
   final: setup WNS 9.3 ps, TNS 0.0 ps at SS, hold WNS 3.5 ps at FF
   eco: round 2, after the repairs, before legalization, setup WNS 9.3 ps, TNS 0.0 ps at SS, hold WNS 12.0 ps at FF, 0 slew misses
   eco: 69 new or resized cells
   eco_route: round 2, attempt 1
   eco_route: attempt 1, removed the wires of 0 nets on 0 cells without access point
   eco: 0 DRC violations left by the router
   final: setup WNS 9.3 ps, TNS 0.0 ps at SS, hold WNS 10.4 ps at FF

.. code-block:: none

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 28 s
   PASS  placement    4 of 4 items passed, 32 s
   PASS  structure    6 of 6 items passed, 36 s
   PASS  grid         7 of 7 items passed, 50 s
   PASS  design       14 of 14 items passed, 50 s
   PASS  equiv        6 of 6 items passed, 158 s
   PASS  crossings    7 of 7 items passed, 187 s
   PASS  lvs          7 of 7 items passed, 205 s
   PASS  bench        14 of 14 items passed, 337 s
   PASS  macros       11 of 11 items passed, 508 s
   PASS  coverage     3 of 3 items passed, 548 s
   PASS  power        4 of 4 items passed, 580 s
   PASS  routing      5 of 5 items passed, 598 s
   PASS  rtl          6 of 6 items passed, 683 s
   PASS  parasitics   3 of 3 items passed, 697 s
   PASS  electrical   13 of 13 items passed, 698 s
   PASS  slack        36 of 36 items passed, 698 s
   PASS  corners      11 of 11 items passed, 698 s
   PASS  gatesim      20 of 20 items passed, 733 s
   PASS  ir           2 of 2 items passed, 759 s
   PASS  drc          3 of 3 items passed, 795 s
   PASS  mutants      2 of 2 items passed, 835 s
   PASS  clocks       16 of 16 items passed, 921 s
   PASS  constrained  19 of 19 items passed, 921 s
   PASS  exceptions   3 of 3 items passed, 921 s
   PASS  sdc          23 of 23 items passed, 922 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS lakebed_det: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Items read from ``report.json``:

.. code-block:: none

   slack setup/func/SS      0.009258 ns (at least 0), u_coef.older_raise[25]$_SDFF_PP0_/QN to u_coef.part_sum[9]$_DFF_P_/D
   slack hold/func/FF       0.008255 ns (at least 0), smp_data0[1] to u_input.y0[1]$_DFF_P_/D
   slack hold/func/TT       0.014602 ns (at least 0), smp_data0[1] to u_input.y0[1]$_DFF_P_/D
   clocks port_skew/func/SS/clk 0.020489 ns (at most 0.05333), u_acs.g_group[0].metric_1[4]$_SDFF_PP0_/CLK at 0.3175, mean 0.338; 0 of 329 port registers over
   clocks slew/func/TT       50.991 ps (at most 60), u_input.seed_index[1]$_DFFE_PP_/CLK; 0 of 4879 pins over
   electrical slew/func/SS       0 pins over; worst place14676/A 0.2948 ns (at most 0.32)
   ir drop/VDD           1.1649 % (at most 3), 8.15 mV at u_traceback.u_bank0.u_ram (173.75, 95.808)
   ir drop/VSS           1.3326 % (at most 3), 9.33 mV at u_traceback.u_bank2.u_ram (173.75, 22.944)
   mutants all                100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 1 set aside)
   mutants control            100 % (at least 70), 20 of 20 caught (2 others proved equivalent)
   goals die_area_um2       21523 (at most 21523)

Coverage was 99.61% of lines and 99.25% of branches, with 67,450 placed cells of 8,401.7 um2 and 54.90 mW at TT, 24.75 mW of it in the SRAMs and 4.52 mW in the clock network. Power, IR drop and the paths through the SRAMs are estimates, since the SRAM views are typical only. ``--record`` wrote ``runs/signoff.csv`` with the figures of this
build.

``signoff run signoff/lakebed_det.toml --release -j 6 --out DIR`` then ran
on the same build folder from a clean checkout of ``06a70bd``, whose
``runs/signoff.csv`` holds the figures above, with its own output folder,
from 08:06 to 08:22 UTC while the scripts ran:

.. code-block:: none

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS lakebed_det: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A first ``--release`` run, started at 07:55 from another checkout, was
stopped at 08:06 because that checkout had been moved to a later commit
while it ran.

Project scripts
---------------

The project's scripts then ran on the same build and views, with the lines
of each negative run's own failing runs kept:

.. code-block:: none

   power_sources: PASS, the committed sources lie on the straps of build/flow/7_eco.def
   vt_share: PASS, SLVT 18.5% of 67450 cells (limit 28.0%), utilization 56.5%
   power_ratio: PASS, idle 5.3% (limit 12.0%), half load 55.0% (limit 60.0%) of 29.698 mW at full load, TT, extracted parasitics
   clock_slew: PASS, every clock-tree pin within the limit in modes func shift at corners SS TT FF, worst clock-tree slew 55.6 ps in func at SS at u_input.seed_index[1]$_DFFE_PP_/CLK
   scan_shift: PASS, 8 chains, 4879 flops, every pattern bit arrived after its chain length
   bus_slew: PASS, 144 loads on the 144 crossing nets after extraction, worst 163.6 ps at SS at u_passthru.rdb_out[141]$_DFF_P_/D
   top_timing: PASS, the models time every group and reset at ss tt ff within 6 ps better and 40 ps worse than the flat block
   top_timing_drivers: MEASURED, INVx1_ASAP7_75t_R BUFx12_ASAP7_75t_R tabulated in build/scripts/top_timing_drivers.log
   lef_check: PASS, 416 signal pins on their edges, layers and tracks, 416 pin cut-outs of 0.072 um, M1 to M7 obstructed over the rest of the die, supplies on M7 only
   top_route: PASS, 416 signal pins of u_block reached, 416 nets in one piece each, 0.072 um clear of the block obstructions on M4 and M5 and minimum spacing clear on the other layers, 0 DRC markers
   power_sources-negative: PASS, the comparison rejected a missing strap
   vt_share: FAIL, SLVT 18.5% of 67450 cells (limit 5.0%), utilization 56.5%
   vt_share-negative: PASS, the script failed an SLVT limit of 5%
   power_ratio: FAIL, idle 5.3% (limit 0.1%), half load 55.0% (limit 60.0%) of 29.698 mW at full load, TT, extracted parasitics
   power_ratio-negative: PASS, the script failed an idle limit of 0.1%
   clock_slew: FAIL, func at TT, 6313 clock-tree pins, worst 51.0 ps at u_input.seed_index[1]$_DFFE_PP_/CLK, net clknet_2_1__leaf_u_input.control_clk, driven by clkbuf_2_1__f_u_input.control_clk/Y (BUFx12_ASAP7_75t_L), fanout 14, wire 91.56 um, 6052 over the 10 ps limit
   clock_slew: FAIL, func at FF, 6313 clock-tree pins, worst 50.1 ps at u_input.seed_index[1]$_DFFE_PP_/CLK, net clknet_2_1__leaf_u_input.control_clk, driven by clkbuf_2_1__f_u_input.control_clk/Y (BUFx12_ASAP7_75t_L), fanout 14, wire 91.56 um, 5671 over the 10 ps limit
   clock_slew-negative: PASS, the script failed a 10 ps clock-path limit
   clock_slew: FAIL, 3 of 3 mode and corner runs over the limit, without a limit or not measured, no slew measured
   clock_slew: FAIL, no database build/scripts/clock_slew/unreadable/missing.odb
   clock_slew: FAIL, 1 of 1 mode and corner runs over the limit, without a limit or not measured, no slew measured
   clock_slew: FAIL, func at SS cannot read SDC build/scripts/clock_slew/unreadable.sdc: STA-0341
   clock_slew-unreadable-negative: PASS, the script failed without a database and on an unreadable SDC
   clock_slew: FAIL, func at SS has 1 clock-tree nets without parasitics
   clock_slew: FAIL, 1 of 1 mode and corner runs over the limit, without a limit or not measured, no slew measured
   clock_slew-weak-negative: FAIL, expected 1 to 24 pins over 90 ps, all on clknet_4_5__leaf_u_acs.copy_clk, found '' and 0 elsewhere
   clock_figures: FAIL, 3 of 3 corners not measured on build/scripts/clock_figures/negative/cut.odb
   clock_figures: FAIL, cannot read database build/scripts/clock_figures/negative/cut.odb: ORD-0054
   clock_figures-negative: PASS, the script failed on a database cut short
   scan_shift: FAIL, 8 of 8 chains lost or changed the pattern
   scan_shift-negative: PASS, the shift failed with every chain one flop too long
   bus_slew: FAIL, 144 of the 144 crossing nets have no parasitics in build/scripts/bus_slew/negative.spef
   bus_slew-negative: PASS, the script failed a SPEF without the crossing nets
   top_timing: FAIL, 14 checks at ss differ from the flat block beyond the tolerance or the bound
   top_timing-negative: PASS, the script failed the FF model at SS
   top_timing: FAIL, 13 checks at ss differ from the flat block beyond the tolerance or the bound
   top_timing: FAIL, ss setup smp_* reads 33.3 ps better than the flat block, over the tolerance of 6.0 ps
   top_timing: FAIL, ss hold smp_* reads 19.7 ps better than the flat block, over the tolerance of 6.0 ps
   top_timing: FAIL, ss setup rdb_in reads 33.5 ps better than the flat block, over the tolerance of 6.0 ps
   top_timing-negative: PASS, the script failed the raw SS model
   lef_check: FAIL, smp_valid (M4 0 64.392 0.192 64.416) is not on the west edge on a M4 track
   lef_check: FAIL, the M6 obstructions leave part of the die open beyond the pin cut-outs
   lef_check: FAIL, rdb_in[0] is buried, the M5 obstruction (49.392 118.608 49.416 118.8) reaches into its cut-out
   lef_check-negative: PASS, the check failed the pin off its track, the missing M6 obstruction and the buried pin
   top_route: FAIL, net rdb_in_0_ has 1 shapes too close to a u_block obstruction on M5
   top_route-negative: PASS, the top failed on the buried pin rdb_in[0]
   top_route: FAIL, net rdb_in_0_ is open, 2 pieces, pins apart: driver_rdb_in_0_/Y, u_block/rdb_in[0]
   top_route-negative: PASS, the check failed the net of the moved driver
   top_route-negative: FAIL, the top passed with two cells stacked
   top_timing: FAIL, no lib cell BUFx99_ASAP7_75t_R at ss
   top_timing_drivers: FAIL, the run with BUFx99_ASAP7_75t_R did not reach its table
   top_timing_drivers-negative: PASS, the target failed a driver that no library holds

Every script passed, and every negative run passed except two, which failed
on faults of their own construction on this layout, not of the block:

- ``clock_slew-weak-negative`` swaps the leaf clock buffer with the most
  registers, here ``clkbuf_4_5__f_u_acs.copy_clk``, for ``HB1xp67`` in a
  copy of the database and joins the new output pin to the old wire. The
  new input pin missed the router's via on the old one, so extraction left
  the upper net ``clknet_2_1_0_u_acs.copy_clk`` without parasitics, and the
  script failed on that before it judged the slew. On the development
  build the via had landed on both pins.
- ``top_route-negative`` stacks the drivers of ``rdb_in[0]`` and
  ``rdb_in[1]`` and expected the router's markers. With the centred bus
  pins the router left none, so the routed top passed with two cells on one
  site: the check read only the router's markers and did not look for
  overlapping cells.

Commit ``fd2f623`` joins the input pin as well, names any net without
parasitics in ``clock_slew``, and makes ``top_route`` fail any two
overlapping cells, with the negative run expecting that finding. From a
clean checkout of ``fd2f623`` on the same build folder, ``make -k
clock_slew clock_slew-weak-negative top_route top_route-negative`` then
ended with status 0 at 08:48 UTC:

.. code-block:: none

   clock_slew: PASS, every clock-tree pin within the limit in modes func shift at corners SS TT FF, worst clock-tree slew 55.6 ps in func at SS at u_input.seed_index[1]$_DFFE_PP_/CLK
   clock_slew-weak-negative: PASS, the script failed 24 pins over 90 ps, every one on clknet_4_5__leaf_u_acs.copy_clk
   top_route: PASS, 416 signal pins of u_block reached, no cells overlapping, 416 nets in one piece each, 0.072 um clear of the block obstructions on M4 and M5 and minimum spacing clear on the other layers, 0 DRC markers
   top_route-negative: PASS, the top failed on the buried pin rdb_in[0]
   top_route-negative: PASS, the check failed the net of the moved driver
   top_route-negative: PASS, the top failed on two stacked cells

The same two targets passed on the development build's database. The
scripts' change touches no file that the flow reads, so a build of
``fd2f623`` gives this layout, but ``make signoff`` was not run again on a
clean checkout of it.

Clock-tree slew
~~~~~~~~~~~~~~~

``clock_slew`` measured both modes at SS, TT and FF against the SDC's
90 ps limit. Both modes gave the same figures.

.. list-table:: Worst clock-tree pin, functional mode
   :header-rows: 1

   * - Corner
     - Pin and net
     - Slew (ps)
     - Worst register or SRAM clock pin (ps)
   * - SS
     - ``u_input.seed_index[1]$_DFFE_PP_/CLK`` on ``clknet_2_1__leaf_u_input.control_clk``, driven by clkbuf_2_1__f_u_input.control_clk/Y (BUFx12_ASAP7_75t_L), fanout 14, 91.56 um of wire
     - 55.6
     - 55.6
   * - TT
     - ``u_input.seed_index[1]$_DFFE_PP_/CLK`` on ``clknet_2_1__leaf_u_input.control_clk``, driven by clkbuf_2_1__f_u_input.control_clk/Y (BUFx12_ASAP7_75t_L), fanout 14, 91.56 um of wire
     - 51.0
     - 51.0
   * - FF
     - ``u_input.seed_index[1]$_DFFE_PP_/CLK`` on ``clknet_2_1__leaf_u_input.control_clk``, driven by clkbuf_2_1__f_u_input.control_clk/Y (BUFx12_ASAP7_75t_L), fanout 14, 91.56 um of wire
     - 50.1
     - 50.1

Before and after
~~~~~~~~~~~~~~~~

The release 1.0.1 figures are from ``make clock_figures`` and ``make
clock_slew`` with the scripts of ``993e0d2`` on the release 1.0.1 build
(``7_eco.odb`` of ``a02b377``), and from the run record Release 1.0.1. The
release 1.1 figures are from the build above. Insertion delay is the mean
arrival at the register clock pins in functional mode, skew the spread of
those arrivals, and the port registers' spread the largest distance of a
register that a port budget reaches from that mean. Clock power is the
clock group of ``report_power`` at TT with OpenSTA's default activity (tree
buffers, inverters and gates with the nets they drive, register and SRAM
clock pins included), and sign-off's clock figure comes from the workload's
activity.

.. list-table:: Clock tree, release 1.0.1 and 1.1
   :header-rows: 1

   * - Corner and clock
     - Insertion delay, mean (ps)
     - Range (ps)
     - Skew (ps)
     - Port registers about the mean (ps)
   * - SS, ``clk``
     - 476.1 / 338.0
     - 419.8 to 504.6 / 314.2 to 364.4
     - 84.8 / 50.2
     - 28.5 / 16.3
   * - SS, ``reg_clk``
     - 181.9 / 154.3
     - 169.1 to 186.0 / 142.9 to 160.3
     - 17.0 / 17.4
     - 7.5 / 7.3
   * - TT, ``clk``
     - 332.0 / 254.6
     - 293.1 to 351.5 / 237.0 to 274.7
     - 58.4 / 37.7
     - 19.3 / 11.3
   * - TT, ``reg_clk``
     - 126.2 / 114.5
     - 117.7 to 129.3 / 105.9 to 119.6
     - 11.6 / 13.6
     - 5.5 / 5.6
   * - FF, ``clk``
     - 250.9 / 206.6
     - 222.4 to 265.1 / 192.4 to 223.4
     - 42.7 / 31.0
     - 22.4 / 10.0
   * - FF, ``reg_clk``
     - 94.4 / 92.2
     - 87.8 to 97.0 / 85.1 to 96.7
     - 9.1 / 11.6
     - 4.4 / 4.6

.. list-table:: Block, release 1.0.1 and 1.1
   :header-rows: 1

   * - Figure
     - Release 1.0.1
     - Release 1.1
   * - Clock pin load in the SS model, ``clk`` and ``reg_clk`` (fF)
     - 17.32 and 4.21
     - 1.39 and 1.31
   * - Worst clock-tree slew at SS, TT and FF (ps)
     - 154.6, 125.7 and 118.8
     - 55.6, 51.0, 50.1
   * - Tree buffers, ``clk`` and ``reg_clk``
     - 557 (109.41 um2) and 24 (5.48 um2)
     - 554 (109.00 um2) and 23 (5.37 um2)
   * - Dummy-load inverters on the trees
     - 99 and 6
     - 110 and 7
   * - Clock gates (area)
     - 16 (4.20 um2) and 3 (0.79 um2)
     - 16 (4.90 um2) and 3 (0.92 um2)
   * - Clock group power at TT, default activity (mW)
     - 3.469
     - 3.890
   * - Clock power in sign-off's check at TT (mW, estimate)
     - 4.22
     - 4.52
   * - Setup slack at SS (ps)
     - +7.3
     - +9.3
   * - Hold slack at FF and TT (ps)
     - +11.3 and +17.3
     - +8.3 and +14.6
   * - Placed cells (area, um2)
     - 67,748 (8,436.6)
     - 67,450 (8,401.7)
   * - Power at TT in sign-off's check (mW, estimate)
     - 54.71
     - 54.90
   * - Idle and half load against full load
     - 5.4% and 55.1% of 29.566 mW
     - 5.3% and 55.0% of 29.698 mW
   * - Static IR drop, VDD and VSS (estimate)
     - 1.16% and 1.33%
     - 1.16% and 1.33%
   * - top_timing, port groups better and worse, resets better (ps)
     - 4.4, 14.5, 5.0
     - 5.1, 13.8, 5.3

The SRAM clock pins arrived -2.1 to +24.4 ps after the mean of the ``clk``
registers at SS (estimates, typical-only SRAM views).

Both mean insertion delays at SS meet the specification's targets (350 ps
for ``clk`` and 180 ps for ``reg_clk``). The skew of ``clk`` at SS is within
release 1.0.1's, routed (84.8 ps) and at the tree stage (58.9 ps). That of
``reg_clk`` (86 registers behind 23 tree buffers) rose from 17.0 to
17.4 ps at SS and by 2.0 to 2.5 ps at TT and FF; it was not worked on.
Sign-off's hold slack at FF fell from +11.3 to +8.3 ps, on the input path
from ``smp_data0[1]`` to ``u_input.y0[1]``, whose budget is taken against
the mean clock arrival; how much of the change comes from the new tree was
not analysed.

Liberty models
~~~~~~~~~~~~~~

The views sessions calibrate every arc for the specification's driver. With
the buffer at each clock pin, the clock pins' slew and the corrections
shrank at every corner:

.. list-table:: Clock-pin slew and calibration, release 1.0.1 and 1.1 (ps)
   :header-rows: 1

   * - Corner
     - Release
     - ``clk`` pin slew, rise
     - ``clk`` driver delay
     - Clock-tree correction, late
     - Setup corrections
     - Hold corrections
   * - SS
     - 1.0.1
     - 143.0
     - 74.8
     - -28.9
     - +1.5 to +12.8
     - -15.5 to -3.6
   * -
     - 1.1
     - 16.3
     - 22.3
     - -17.3
     - -0.3 to +3.0
     - -7.6 to -1.3
   * - TT
     - 1.0.1
     - 91.2
     - 48.2
     - -23.1
     - +2.0 to +12.6
     - -13.3 to -2.5
   * -
     - 1.1
     - 10.9
     - 15.4
     - -12.0
     - +0.8 to +2.8
     - -3.6 to -1.0
   * - FF
     - 1.0.1
     - 62.7
     - 33.7
     - -17.6
     - +2.3 to +12.1
     - -12.0 to -1.5
   * -
     - 1.1
     - 8.1
     - 11.6
     - -9.1
     - +1.3 to +2.4
     - -2.4 to -0.8

Layout
------

``make layout_digest`` wrote the checksums of this build's final DEF and
GDS into ``runs/layout_1_1.sha256`` (committed in ``73cdc87``), and ``make
layout_compare layout_compare-negative`` from a checkout of ``73cdc87`` on
the same build folder then compared the build with them and rejected a
DEF with one cell moved by 1 nm and a GDS with one coordinate moved:

.. code-block:: none

   layout_compare: DEF f020d466dd9060800136fe04d4d7ce8400b69c382e2972c301bac3375ee56ee5 build/flow/7_eco.def
   layout_compare: GDS ade788ae2497734f7d7af27f346659e8f5fbbaca0006afce161c0d18a03f6aed  build/flow/7_eco.gds  (12169688 records, 200 dates zeroed)
   layout_compare: PASS, the DEF and the GDS without dates equal those of runs/layout_1_1.sha256
   layout_compare-negative: PASS, the comparison rejected a changed DEF and a changed GDS

For release 1.1, ``layout_compare`` holds a rebuild of the release commit
to this layout, the DEF byte for byte and the GDS without its stream dates.
Release 1.0 and 1.0.1 keep ``runs/layout_1_0.sha256`` at their own commits.
The layout picture ``doc/layout.png`` is this build's ``7_eco.png``.

CI
--

``.ci/run`` with an empty ``HOME`` passed on clean checkouts of ``2acd7e8``
(beside the release build, 20 minutes) and ``1e60f85`` (19 minutes). The
commit after ``1e60f85`` changes only the README and this record.

Not run
-------

- Seeds 13 to 30 of the DRC check were not run on the release 1.1 GDS.
  Seeds 1 to 12 were (the run record Other draws of the DRC check, section
  Draws on the release 1.1 GDS).
- ``make signoff`` on a clean checkout of ``fd2f623``, whose scripts hold
  the two mended negative runs.
- ``make formal`` was not run for this release; the RTL is that of
  release 1.0. The cell breakdown ran from ``a5fafde`` (the run record Cell
  breakdown at TAPS 4, section Release 1.1).
- Release 1.0.1 was not rebuilt. Its commit ``a02b377`` is unchanged, and
  ``make layout_compare`` from a checkout of it on its existing release
  build folder passed on 26 December, with the DEF and GDS equal to
  ``runs/layout_1_0.sha256``.
