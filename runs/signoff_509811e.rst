Sign-off on a clean checkout of 509811e
=======================================

``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 14"`` ran on a clean
checkout of commit ``509811e``, whose ECO repairs hold with a 12 ps margin
in its second round (the ECO run record, section Fifth round). Its build
folder held the build of ``a7f4c86``. The content stamps kept every stage
from synthesis to the final stage, and both ECO rounds, the GDS, the views,
the whole sign-off and the project's scripts ran again. It started at 22:05
and ended with status 0 at 23:22 UTC. The figures went into
``runs/signoff.csv``.

ECO, from the stage's logs:

.. code-block:: none

   eco: round 1, before, setup WNS -37.6 ps, TNS -773.8 ps at SS, hold WNS 5.5 ps at FF, 105 slew misses
   eco: round 1, after the edits, before legalization, setup WNS 10.2 ps, TNS 0.0 ps at SS, hold WNS 5.8 ps at FF, 0 slew misses
   eco: round 2, before, setup WNS -0.9 ps, TNS -1.5 ps at SS, hold WNS -2.8 ps at FF, 0 slew misses
   [INFO RSZ-0032] Inserted 162 hold buffers.
   eco: round 2, after the repairs, before legalization, setup WNS 7.1 ps, TNS 0.0 ps at SS, hold WNS 12.0 ps at FF, 0 slew misses
   eco: 0 DRC violations left by the router
   final: setup WNS 7.3 ps, TNS 0.0 ps at SS, hold WNS 11.3 ps at FF

``7_eco.odb``, ``7_eco.def`` and ``7_eco.v`` equal the trial's byte for
byte.

Sign-off, from its output (about 17 minutes):

.. code-block:: none

   PASS  electrical   13 of 13 items passed, 194 s
   PASS  slack        36 of 36 items passed, 200 s
   PASS  lvs          7 of 7 items passed, 265 s
   PASS  drc          3 of 3 items passed, 451 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lakebed_det: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Items read from ``report.json``:

.. code-block:: none

   slack setup/func/SS       0.007325 ns, u_seed.load_done$_SDFF_PN0_/QN to u_coef.part_sum[62]$_DFF_P_/D
   slack hold/func/FF        0.011344 ns, u_traceback.reorder_odd[28][1]$_DFFE_PP_/QN to u_traceback.reorder_even[28][0]$_DFFE_PP_/SI
   slack hold/func/TT        0.017362 ns, u_bmu.branch_metric[330]$_DFF_P_/QN to u_passthru.rdb_out[51]$_DFF_P_/SI
   clocks slew/func/TT       45.607 ps (at most 60), u_acs.decision_copy[12]$_DFF_P_/CLK; 0 of 4879 pins over
   clocks port_skew/func/SS/clk  0.028517 ns (at most 0.05333); 0 of 328 port registers over
   electrical slew/func/SS   0 pins over; worst _107196_/A 0.299 ns (at most 0.32)
   ir drop/VDD               1.1639 % (at most 3), 8.15 mV at u_traceback.u_bank0.u_ram
   ir drop/VSS               1.3307 % (at most 3), 9.31 mV at u_traceback.u_bank2.u_ram
   routing opens             0 of 68103 signal nets open
   size cells                61083 cells (at most 1.5e+05), buffers and ties aside

The project's scripts on the same views:

.. code-block:: none

   power_sources: PASS, the committed sources lie on the straps of build/flow/7_eco.def
   vt_share: PASS, SLVT 18.6% of 67750 cells (limit 28.0%), utilization 56.6%
   power_ratio: PASS, idle 5.4% (limit 12.0%), half load 55.1% (limit 60.0%) of 29.567 mW at full load, TT, extracted parasitics
   clock_slew: PASS, no mode's SDC limits clock-path slew (set_max_transition -clock_path), so there is nothing to measure
   scan_shift: PASS, 8 chains, 4879 flops, every pattern bit arrived after its chain length
   power_sources-negative: PASS, the comparison rejected a missing strap
   vt_share-negative: PASS, the script failed an SLVT limit of 5%
   power_ratio-negative: PASS, the script failed an idle limit of 0.1%
   clock_slew-negative: PASS, the script failed a 10 ps clock-path limit
   scan_shift-negative: PASS, the shift failed with every chain one flop too long

The script for the slew on the bus crossing came in commit ``d48b542``,
after this run. ``make bus_slew bus_slew-negative`` then ran on a clean
checkout of ``d48b542`` with the same build folder:

.. code-block:: none

   bus_slew: PASS, 144 loads on the 144 crossing nets after extraction, worst 196.7 ps at SS at u_passthru.rdb_out[87]$_DFF_P_/D
   bus_slew-negative: PASS, the script failed a SPEF without the crossing nets

The figures against the build of ``a7f4c86``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``a7f4c86``
     - ``509811e``
   * - Setup slack at SS (ps)
     - +7.2
     - +7.3
   * - Hold slack at FF and TT (ps)
     - +5.8 and +12.8
     - +11.3 and +17.4
   * - Standard cells
     - 67,589
     - 67,750
   * - Cell area (um2)
     - 8,420.3
     - 8,436.7
   * - Standard-cell power at full load, TT (mW)
     - 29.551
     - 29.567
   * - Idle and half load against full load
     - 5.4% and 55.1%
     - 5.4% and 55.1%
   * - Power of the block in sign-off (mW)
     - 54.70
     - 54.71

The hand-off views (``make views``) were written from this build. The
Liberty models give the ``clk`` clock tree as 333 to 436 ps at SS and 193
to 247 ps at FF, and the clock-to-output delay of ``dec_valid`` as 595 ps at
SS and 312 ps at FF at the smallest load, so the fast model carries fast
delays.

``signoff run signoff/lakebed_det.toml --release -j 7`` then ran on the same
build from a checkout of commit ``54d1589``, whose ``runs/signoff.csv``
holds the figures above, and ended in about 14 minutes:

.. code-block:: none

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS lakebed_det: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

CI (``.ci/run`` with an empty ``HOME``) passed on a clean checkout of
``54d1589`` in 20 minutes, beside the release run.
