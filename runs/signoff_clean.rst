Sign-off on a clean checkout of a7f4c86
=======================================

``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 14"`` ran on a clean
checkout of commit ``a7f4c86`` (RTL of ``ff9ee1d``, ``TAPS`` = 4). Its build
folder held the build of a clean checkout of ``7d73a68``, which had been
made from an empty folder. The content stamps kept synthesis, floorplan,
scan, power grid, placement, chains, clock tree, global route and detailed
route, whose inputs had not changed in content. The final stage ran again
(``flow/final.tcl`` had changed, and gave the same slack as before: setup
-37.6 ps at SS, hold +5.5 ps at FF), then both ECO rounds, the GDS, the
views, the whole sign-off and the project's scripts. The figures went into
``runs/signoff.csv``.

ECO, from the stage's logs:

.. code-block:: none

   eco: round 1, before, setup WNS -37.6 ps, TNS -773.8 ps at SS, hold WNS 5.5 ps at FF, 105 slew misses
   eco: clkbuf_2_1_0_u_input.control_clk (77.7 ps at SS at u_input.lead_count\[1\]$_SDFFE_PN0P_) moved from (48.7, 77.2) to (14.2, 62.6), the centre of its 12 registers
   eco: round 1, after the edits, before legalization, setup WNS 10.2 ps, TNS 0.0 ps at SS, hold WNS 5.8 ps at FF, 0 slew misses
   final: setup WNS -0.9 ps, TNS -1.5 ps at SS, hold WNS -2.8 ps at FF      (first round, extracted)
   eco: round 2, after the repairs, before legalization, setup WNS 7.1 ps, TNS 0.0 ps at SS, hold WNS 5.9 ps at FF, 0 slew misses
   eco: 0 DRC violations left by the router
   final: setup WNS 7.2 ps, TNS 0.0 ps at SS, hold WNS 5.8 ps at FF

These lines equal the trial's on a copy of the same build (the ECO run
record, section Fourth round), as they should at a fixed thread count.

Sign-off, from its output (about 10 minutes):

.. code-block:: none

   PASS  electrical   13 of 13 items passed, 182 s
   PASS  slack        36 of 36 items passed, 184 s
           note: paths that touch fakeram7_256x32, fakeram_256x64 are estimates: the timing views are typical only
   PASS  lvs          7 of 7 items passed, 284 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  drc          3 of 3 items passed, 498 s
           note: the deck ran on 46 of the die's 228 windows; --seed draws others
           note: 16490 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  clocks       16 of 16 items passed, 551 s
   PASS  ir           2 of 2 items passed, 589 s
   figures: ... power_mw=54.696 period_ns=1.0666 setup_slack_ns=0.007213 hold_slack_ns=0.005793 ...
   SIGNOFF PASS lakebed_det: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Items read from ``report.json``:

.. code-block:: none

   slack setup/func/SS       0.007213 ns, u_input.y0[4]$_DFF_P_/QN to u_bmu.branch_metric[366]$_DFF_P_/D
   slack hold/func/FF        0.005793 ns, u_bmu.branch_error[510]$_DFF_P_/QN to u_acs.survivor_error[150]$_DFF_P_/D
   slack hold/func/TT        0.012772 ns, u_passthru.rdb_out[131]$_DFF_P_/QN to u_passthru.rdb_out[129]$_DFF_P_/SI
   clocks slew/func/TT       45.519 ps (at most 60), u_acs.decision_copy[12]$_DFF_P_/CLK; 0 of 4879 pins over
   clocks port_skew/func/SS/clk  0.02873 ns (at most 0.05333); 0 of 328 port registers over
   electrical slew/func/SS   0 pins over; worst _107196_/A 0.299 ns (at most 0.32)
   electrical slew/func/FF   0 pins over; worst _098886_/B 0.2985 ns (at most 0.32)
   ir drop/VDD               1.1639 % (at most 3), 8.15 mV at u_traceback.u_bank0.u_ram
   ir drop/VSS               1.3307 % (at most 3), 9.31 mV at u_traceback.u_bank2.u_ram
   routing opens             0 of 67942 signal nets open
   size cells                61083 cells (at most 1.5e+05), buffers and ties aside

The project's scripts on the same views:

.. code-block:: none

   power_sources: PASS, the committed sources lie on the straps of build/flow/7_eco.def
   vt_share: PASS, SLVT 18.6% of 67589 cells (limit 28.0%), utilization 56.6%
   power_ratio: PASS, idle 5.4% (limit 12.0%), half load 55.1% (limit 60.0%) of 29.551 mW at full load, TT, extracted parasitics
   clock_slew: PASS, no mode's SDC limits clock-path slew (set_max_transition -clock_path), so there is nothing to measure
   scan_shift: PASS, 8 chains, 4879 flops, every pattern bit arrived after its chain length
   power_sources-negative: PASS, the comparison rejected a missing strap
   vt_share-negative: PASS, the script failed an SLVT limit of 5%
   power_ratio-negative: PASS, the script failed an idle limit of 0.1%
   clock_slew-negative: PASS, the script failed a 10 ps clock-path limit
   scan_shift-negative: PASS, the shift failed with every chain one flop too long

``make signoff`` ended with status 0 at 17:20 UTC, 84 minutes after it
started.

A session on the run's ``7_eco.odb`` with the flow's ``7_eco.spef`` read
the slew at the loads of the 144 bus nets (``u_passthru.stage1_q*``, review
finding R10): 196.7 ps at worst, at ``u_passthru.rdb_out[87]$_DFF_P_/D``,
the larger of SS and FF.

CI (``.ci/run`` with an empty ``HOME``) passed on a clean checkout of the
same commit in 21 minutes, run at a lower priority beside this build.

``signoff run signoff/lakebed_det.toml --release -j 6`` then ran on the same
build from a checkout of commit ``9c251fd``, whose ``runs/signoff.csv``
holds the figures above. With the release bars, which allow no open item,
it ended in about 17 minutes:

.. code-block:: none

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS lakebed_det: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

From an empty build folder
--------------------------

``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 14"`` then ran on a clean
checkout of commit ``9c251fd`` with an empty build folder, from 17:22 to
19:55 UTC for the flow and the whole sign-off. Every database that it wrote
equals the one above byte for byte (``2_pdn.odb``, ``3_chains.odb``,
``4_cts.odb``, ``5_1_grt.odb``, ``5_route.odb``, ``6_final.odb``,
``7_eco.odb``, ``6_final.def``, ``7_eco.def``, ``7_eco.v``). The synthesis
netlist differs only in the source paths of its attributes, the SPEF only
in its date line, and the GDS in bytes that were not looked into. The ECO
lines and the sign-off figures are the same:

.. code-block:: none

   final: setup WNS 7.2 ps, TNS 0.0 ps at SS, hold WNS 5.8 ps at FF
   figures: ... setup_slack_ns=0.007213 hold_slack_ns=0.005793 ...
   SIGNOFF PASS lakebed_det: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's scripts and their negative runs passed as above (SLVT 18.6%
of 67,589 cells, idle 5.4% and half load 55.1% of 29.551 mW, 8 chains of
4,879 flops), and ``make signoff`` ended with status 0 at 20:08 UTC.

Since then
----------

The ECO's second round now repairs hold with a 12 ps margin, and the run
record Sign-off on a clean checkout of 509811e holds the sign-off of that
build. The figures above are no longer those of the committed flow.
