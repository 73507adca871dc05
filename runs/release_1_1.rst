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

Not run
-------

- The release build's sign-off, the project's scripts on it and the
  ``--release`` run.
- The 30 seeded draws of the DRC check on any release 1.1 GDS.
- ``make formal`` and the cell breakdown.
- Release 1.0.1 was not rebuilt. Its commit ``a02b377`` is unchanged, and
  ``make layout_compare`` from a checkout of it on its existing release
  build folder passed on 26 December, with the DEF and GDS equal to
  ``runs/layout_1_0.sha256``.
