Build of the mended handshake
=============================

These builds take the block again from the RTL with the mended register
handshake of ``5b896cc`` (the run record Register handshake across resets).
The RTL change is small, but it reaches synthesis, so every stage after it
changes and nothing of the release 1.1 layout can be kept. The flow and its
settings are those of release 1.1, with five changes that the builds below
called for. The build of ``8269cab`` ran through sign-off and failed one
check. With the fifth change, a slew repair in the ECO's second round, the
build of ``5730c07`` from an empty folder passed sign-off, and it is
release 1.2 (section Release build).

First build
-----------

``make eco views THREADS=8`` ran from 16:18 UTC on 26 December in a clone of
``d327d6c`` with the RTL and the crossing list of ``5b896cc``
copied in, in an empty build folder. Synthesis gave 68,724 cells of
8,107.9 um2, against 65,955 cells of 7,790.0 um2 at RTL freeze. In the RTL the
mend adds six flops to the port and swaps one flop of the channel side for
another. Where the rest of the difference arises in the mapping of the flat
netlist was not traced. The stages gave:

.. code-block:: none

   floorplan: core 176.580 x 116.640 um (1.514:1), die 183.060 x 120.960 um, utilization 53.0%
   cts: clk at ss, insertion delay 348.4 ps (mean), 306.0 to 386.1 ps, skew 80.1 ps, port registers within 24.8 ps of the mean
   global_route: after repair, setup WNS -0.5 ps, TNS -0.5 ps at SS, hold WNS 10.0 ps at FF
   final: setup WNS -10.6 ps, TNS -25.2 ps at SS, hold WNS 4.1 ps at FF
   eco: round 1, after the edits, before legalization, setup WNS 10.3 ps, TNS 0.0 ps at SS, hold WNS 1.5 ps at FF, 0 slew misses
   eco: 200 new or resized cells
   eco: 0 DRC violations left by the router
   final: setup WNS 8.7 ps, TNS 0.0 ps at SS, hold WNS 0.7 ps at FF
   eco: round 2, after the repairs, before legalization, setup WNS 1.5 ps, TNS 0.0 ps at SS, hold WNS 10.8 ps at FF, 0 slew misses
   eco: 64 new or resized cells
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Two faults ended it.

- The second ECO round stopped in its incremental global route. A copy of
  the round that ran the same route with ``-allow_congestion -verbose``
  found one track of overflow on M2 in one tile, with 52 nets rerouted and
  0.04% of the resources used. Commit ``377c99a`` passes such overflow on
  to the detailed route, whose markers the round reports and sign-off
  judges.
- The floorplan had sized the core from the synthesized area at 53%, and the
  larger synthesis stepped the die to 22,142.9 um2, over the frozen outline
  of the specification (181.170 x 118.800 um, 21,523.0 um2), which is a
  locked goal of sign-off. Under release 1.1 the same sizing had returned
  the frozen outline because synthesis had not changed. Commit ``f8f0580``
  places the frozen core outright, and ``check_floorplan`` now fails any
  other core or die and only reports the utilization at floorplan.

``make signoff`` had been started on a checkout of ``377c99a`` in the same
folder at 19:04 and was stopped at 19:05, in its first ECO round, when the
die was seen.

Build of 8269cab
----------------

``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 6"`` started on a
checkout of ``f8f0580`` in the same build folder at 19:05 UTC. Synthesis
was unchanged, so the content stamps reran the flow from the floorplan. The
stages up to the routed block gave:

.. code-block:: none

   floorplan: core 174.690 x 114.480 um (1.526:1), die 181.170 x 118.800 um, utilization 54.6%
   worst slack max 3.3
   worst slack max -7.6
   place: SLVT 15446 of 73984 standard cells (20.9%)
      cts: clk at ss, insertion delay 351.2 ps (mean), 330.2 to 380.3 ps, skew 50.1 ps, port registers within 28.7 ps of the mean
   cts: clk at ff, insertion delay 212.8 ps (mean), 198.3 to 235.2 ps, skew 36.9 ps, port registers within 18.1 ps of the mean
   cts: reg_clk at ss, insertion delay 156.9 ps (mean), 145.1 to 162.2 ps, skew 17.1 ps, port registers within 7.0 ps of the mean
   cts: reg_clk at ff, insertion delay 93.0 ps (mean), 86.3 to 96.4 ps, skew 10.1 ps, port registers within 4.3 ps of the mean
   global_route: after repair, setup WNS 0.1 ps, TNS 0.0 ps at SS, hold WNS 10.1 ps at FF
   final: setup WNS -34.8 ps, TNS -335.2 ps at SS, hold WNS 3.9 ps at FF

The two ``worst slack`` lines are the placement's and the stitched scan
chains', with ideal clocks. The detailed route took from 19:45 to 20:41. The first ECO round then
stopped at once:

.. code-block:: none

   [ERROR ODB-0440] Attempt to connect iterm u_input.flush_start$_SDFF_PN0_/CLK to a null net
   Error: eco.tcl, 301 ODB-0440

The register's clock pin was over the round's 60 ps trigger, and its leaf
net also fed ``clkload97``, an ``INVx5`` dummy load that the tree builder
had added and whose output drives no net. The round took the inverter for a
buffer on an upper net and moved the register to its output. Commit
``16179f7`` makes the round skip dummy loads, and ``make eco views
THREADS=8`` on a checkout of it in the same folder started the two ECO
rounds at 20:44. The first round routed clean at its first attempt, and its
extraction gave ``final: setup WNS 2.7 ps, TNS 0.0 ps at SS, hold WNS 3.5 ps
at FF``, but both rounds reported 38 slew misses. A timing session on the
first round's database and SPEF showed them all on two nets behind one
driver, up to 370.8 ps at SS against the limit of 320 ps:

.. code-block:: none

   _111430_/A                            320.00  370.81  -50.81 (VIOLATED)
   place15293/A                          320.00  366.63  -46.63 (VIOLATED)

The round's upsizing had taken ``place15294`` from ``BUFx8`` to ``BUFx10``,
``BUFx12`` and ``BUFx24`` in its three steps and stopped there, so it never
saw that the strongest buffer could not carry the net, which is the case in
which it splits a net. The run was stopped in the second round's route.
Commit ``8269cab`` repeats the steps until none changes a driver, and
``make eco views THREADS=8`` on a checkout of it reran the ECO and the views
from 21:23:

.. code-block:: none

   eco: round 1, before, setup WNS -34.8 ps, TNS -335.2 ps at SS, hold WNS 3.9 ps at FF, 157 slew misses
   eco: 11 register clock pins over 60 ps at SS, 2 leaf buffers moved
   eco: place15294 (BUFx24_ASAP7_75t_L) is the strongest of its family, for _111430_/A
   eco: place13494 (BUFx24_ASAP7_75t_L) is the strongest of its family, for _108937_/C
   eco: net15293 split, 47 of 94 loads behind eco_split_1 at (66.3, 42.8)
   eco: net13493 split, 22 of 44 loads behind eco_split_2 at (65.6, 45.9)
   eco: round 1, after the edits, before legalization, setup WNS 10.9 ps, TNS 0.0 ps at SS, hold WNS 3.9 ps at FF, 0 slew misses
   eco: 222 new or resized cells
   eco: 0 DRC violations left by the router
   final: setup WNS 0.3 ps, TNS 0.0 ps at SS, hold WNS 4.4 ps at FF
   eco: round 2, before, setup WNS 0.3 ps, TNS 0.0 ps at SS, hold WNS 4.4 ps at FF, 1 slew misses
   eco: round 2, after the repairs, before legalization, setup WNS 5.9 ps, TNS 0.0 ps at SS, hold WNS 12.1 ps at FF, 1 slew misses
   eco: SLVT 15590 of 70543 standard cells (22.1%)
   eco: 88 new or resized cells
   eco: 0 DRC violations left by the router
   final: setup WNS 9.2 ps, TNS 0.0 ps at SS, hold WNS 11.3 ps at FF

Both rounds routed clean at their first attempt. The round 1 route took 33
minutes and the round 2 route 24, and the views were written by 22:38. One
slew miss was left after the first round's extraction, and the second round
repairs only setup and hold, so it stayed.

Sign-off
~~~~~~~~

``signoff run signoff/lakebed_det.toml --record -j 6`` ran on the build
from the checkout of ``8269cab`` from 22:32, as soon as the GDS was written,
and ``make -k scripts scripts-negative THREADS=8`` from 22:39, when the views
were done:

.. code-block:: none

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 52 s
   PASS  placement    4 of 4 items passed, 53 s
   PASS  structure    6 of 6 items passed, 60 s
   PASS  design       14 of 14 items passed, 67 s
   PASS  grid         7 of 7 items passed, 74 s
   PASS  equiv        6 of 6 items passed, 120 s
   PASS  crossings    7 of 7 items passed, 224 s
   PASS  parasitics   3 of 3 items passed, 244 s
   FAIL  electrical   7 of 13 items passed, 244 s
   PASS  slack        36 of 36 items passed, 247 s
   PASS  corners      11 of 11 items passed, 250 s
   PASS  lvs          7 of 7 items passed, 271 s
   PASS  constrained  19 of 19 items passed, 760 s
   PASS  clocks       16 of 16 items passed, 760 s
   PASS  macros       11 of 11 items passed, 760 s
   PASS  exceptions   3 of 3 items passed, 760 s
   PASS  sdc          23 of 23 items passed, 761 s
   PASS  power        4 of 4 items passed, 828 s
   PASS  routing      5 of 5 items passed, 893 s
   PASS  bench        15 of 15 items passed, 920 s
   PASS  coverage     3 of 3 items passed, 941 s
   PASS  ir           2 of 2 items passed, 1152 s
   PASS  rtl          6 of 6 items passed, 1158 s
   PASS  gatesim      22 of 22 items passed, 1162 s
   PASS  drc          3 of 3 items passed, 1190 s
   PASS  mutants      2 of 2 items passed, 1221 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL lakebed_det (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL lakebed_det (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Items read from ``report.json``:

.. code-block:: none

   slack setup/func/SS      0.009225 ns (at least 0), u_seed.load_done$_SDFF_PN0_/QN to u_coef.part_sum[103]$_DFF_P_/D
   slack hold/func/FF       0.009459 ns (at least 0), smp_data0[4] to u_input.y0[4]$_DFF_P_/D
   slack hold/func/TT       0.017675 ns (at least 0), smp_data1[0] to u_input.y1[0]$_DFF_P_/D
   clocks port_skew/func/SS/clk 0.026797 ns (at most 0.05333), u_traceback.dec_bits[0]$_SDFFE_PN0P_/CLK at 0.3668, mean 0.34; 0 of 328 port registers over
   clocks slew/func/TT      44.285 ps (at most 60), u_acs.g_group[3].metric_3[3]$_SDFF_PP0_/CLK; 0 of 4883 pins over
   ir drop/VDD              1.167 % (at most 3), 8.17 mV at u_traceback.u_bank0.u_ram (173.75, 95.808)
   ir drop/VSS              1.3336 % (at most 3), 9.33 mV at u_traceback.u_bank2.u_ram (173.75, 22.944)
   mutants all              100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 1 set aside)
   mutants control          100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
   goals die_area_um2       21523 (at most 21523)

Coverage was 99.62% of lines and 99.27% of branches, with 70,543 placed
cells of 8,751.0 um2 and 56.21 mW at TT in the power check (an estimate,
since the SRAM views are typical only). ``--record`` wrote these figures to
the checkout's ``runs/signoff.csv``, which is not committed, because the
build is not signed off.

The electrical check fails on one pin, the scan enable of a stage-two bus
flop:

.. code-block:: none

   fail slew/func/SS: 1 pins over; worst u_passthru.rdb_out[126]$_DFF_P_/SE 0.3271 ns (at most 0.32)
   fail slew/func/TT: 1 pins over; worst u_passthru.rdb_out[126]$_DFF_P_/SE 0.3286 ns (at most 0.32)
   fail slew/func/FF: 1 pins over; worst u_passthru.rdb_out[126]$_DFF_P_/SE 0.3393 ns (at most 0.32)

The same pin fails in shift mode. The first round had sized its driver,
``place15510``, from ``BUFx8`` to ``BUFx24``, which met the round's 300 ps
target on the wires of ``6_final``. After the route the net was slower, and
the second round, which repairs only setup and hold, left it. The mend is a slew
repair on the extracted wires in the second round as well, with the same
upsizing and splitting as the first. It was not written in this run, so the
build is not signed off and release 1.1 stays the last release.

The project's scripts had given these lines by 23:21 UTC, when this record
was written, and the others were still running:

.. code-block:: none

   power_sources: PASS, the committed sources lie on the straps of build/flow/7_eco.def
   vt_share: PASS, SLVT 22.1% of 70543 cells (limit 28.0%), utilization 58.2%
   power_ratio: PASS, idle 5.3% (limit 12.0%), half load 55.1% (limit 60.0%) of 31.014 mW at full load, TT, extracted parasitics
   clock_slew: PASS, every clock-tree pin within the limit in modes func shift at corners SS TT FF, worst clock-tree slew 51.3 ps in func at SS at clkbuf_leaf_48_u_coef.coef_clk/A
   scan_shift: PASS, 8 chains, 4883 flops, every pattern bit arrived after its chain length
   bus_slew: PASS, 144 loads on the 144 crossing nets after extraction, worst 185.5 ps at SS at u_passthru.rdb_out[57]$_DFF_P_/D
   clock_figures: corner=SS clock=clk mean_ps=340.0 earliest_ps=323.4 latest_ps=366.8 skew_ps=43.4 port_spread_ps=26.8 registers=4793 port_registers=317 buffers=560 buffer_area_um2=110.34 inverters=124 unloaded_inverters=124 inverter_area_um2=12.47 gates=16 gate_area_um2=4.90 other_cells=0
   clock_figures: corner=SS clock=reg_clk mean_ps=154.5 earliest_ps=143.1 latest_ps=159.9 skew_ps=16.8 port_spread_ps=7.1 registers=90 port_registers=78 buffers=26 buffer_area_um2=5.89 inverters=4 unloaded_inverters=4 inverter_area_um2=0.32 gates=3 gate_area_um2=0.92 other_cells=0

The clock tree of this build has a mean insertion delay of 340.0 ps for
``clk`` at SS (target 350 ps) and 154.5 ps for ``reg_clk`` (target 180 ps),
and a skew of 43.4 ps over the register clock pins, against 50.2 ps at
release 1.1. Its 128 unloaded inverters are the tree builder's dummy loads.

Layout
~~~~~~

``make layout_digest`` on the build gave:

.. code-block:: none

   def fc84b2cd45220829db217e4bb076f0ff87254ebd019fff72232d17b9d83c3f48
   gds 87f254acdc1750020bf2236d927bc16ff5ffd93fbd512041911049bdc6d0622e

The digest and the layout picture are not committed as a release's,
because the build is not signed off.

Second-round slew repair
------------------------

Commit ``5730c07`` moves the first round's slew repair (upsizing, then a
split of each net whose driver is the strongest of its family) into a
procedure that both rounds call, the second on the extracted wires of the
first round's changes. Before it was committed, the new script's second
round ran by hand at eight threads from 00:07 UTC on 27 December on the first
round's database and SPEF of the build of ``8269cab`` (``7_1_eco.odb``,
``7_1_eco.spef``), into a scratch folder, followed by ``flow/eco_route.sh``
and ``flow/final.tcl`` as ``make`` runs them:

.. code-block:: none

   eco: round 2, before, setup WNS 0.3 ps, TNS 0.0 ps at SS, hold WNS 4.4 ps at FF, 1 slew misses
   eco: place15510 (BUFx24_ASAP7_75t_L) is the strongest of its family, for u_passthru.rdb_out[126]$_DFF_P_/SE
   eco: net15509 split, 28 of 56 loads behind eco2_split_1 at (128.8, 97.5)
   eco: round 2, after the repairs, before legalization, setup WNS 5.9 ps, TNS 0.0 ps at SS, hold WNS 12.1 ps at FF, 0 slew misses
   eco: SLVT 15590 of 70547 standard cells (22.1%)
   eco: 92 new or resized cells
   eco: 0 DRC violations left by the router
   final: setup WNS 9.4 ps, TNS 0.0 ps at SS, hold WNS 11.3 ps at FF

The route took 31 minutes (peak 22.0 GB). A timing session on the result
and its SPEF at SS and FF (``report_check_types -max_slew -violators`` at
the limit of 320 ps and again at 300 ps) listed no pin, and gave the scan
enable of ``u_passthru.rdb_out[126]`` 95.4 ps. Sign-off did not run on this
scratch result, whose stages came from different commits; the build from an
empty folder below did.

Release build
-------------

``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 6"`` ran on a clean
checkout of ``5730c07`` with an empty build folder from 00:11 UTC on
27 December. The flow's stages took 3 hours 23 minutes: synthesis to the
global route 40 minutes (to 00:51), the detailed route 73 (to 02:04, peak
23.2 GB), the first ECO round 41 (to 02:46, its route 33 minutes), the
extraction one, the second round 37 (to 03:24, its route 31 minutes), the
final stage, GDS and picture 3, and the views 7 (to 03:34). Once make had
started its sign-off command it was stopped (03:35), and the two commands
of its recipe ran side by side from the same checkout, as in the build of
``8269cab``: ``signoff run signoff/lakebed_det.toml --record -j 6`` and
``make -k scripts scripts-negative THREADS=8``.

Every stage gave the same lines as the build of ``8269cab`` up to the second
ECO round, which now repairs slew:

.. code-block:: none

   floorplan: core 174.690 x 114.480 um (1.526:1), die 181.170 x 118.800 um, utilization 54.6%
   place: SLVT 15446 of 73984 standard cells (20.9%)
   cts: clk at ss, insertion delay 351.2 ps (mean), 330.2 to 380.3 ps, skew 50.1 ps, port registers within 28.7 ps of the mean
   cts: reg_clk at ss, insertion delay 156.9 ps (mean), 145.1 to 162.2 ps, skew 17.1 ps, port registers within 7.0 ps of the mean
   global_route: after repair, setup WNS 0.1 ps, TNS 0.0 ps at SS, hold WNS 10.1 ps at FF
   final: setup WNS -34.8 ps, TNS -335.2 ps at SS, hold WNS 3.9 ps at FF
   eco: net15293 split, 47 of 94 loads behind eco_split_1 at (66.3, 42.8)
   eco: net13493 split, 22 of 44 loads behind eco_split_2 at (65.6, 45.9)
   eco: round 1, after the edits, before legalization, setup WNS 10.9 ps, TNS 0.0 ps at SS, hold WNS 3.9 ps at FF, 0 slew misses
   eco: 222 new or resized cells
   eco: 0 DRC violations left by the router
   final: setup WNS 0.3 ps, TNS 0.0 ps at SS, hold WNS 4.4 ps at FF
   eco: round 2, before, setup WNS 0.3 ps, TNS 0.0 ps at SS, hold WNS 4.4 ps at FF, 1 slew misses
   eco: place15510 (BUFx24_ASAP7_75t_L) is the strongest of its family, for u_passthru.rdb_out[126]$_DFF_P_/SE
   eco: net15509 split, 28 of 56 loads behind eco2_split_1 at (128.8, 97.5)
   eco: round 2, after the repairs, before legalization, setup WNS 5.9 ps, TNS 0.0 ps at SS, hold WNS 12.1 ps at FF, 0 slew misses
   eco: SLVT 15590 of 70547 standard cells (22.1%)
   eco: 92 new or resized cells
   eco: 0 DRC violations left by the router
   final: setup WNS 9.4 ps, TNS 0.0 ps at SS, hold WNS 11.3 ps at FF

Placement read +3.3 ps of setup slack at SS with ideal clocks, and -7.6 ps
once the scan chains were stitched. Both ECO routes passed at their first
attempt. The final DEF equals that of the scratch run in section
Second-round slew repair byte for byte (``md5sum``), so the four runs in one
folder that built ``8269cab`` and this build from an empty folder gave the
same layout up to the second round.

Sign-off
~~~~~~~~

.. code-block:: none

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 50 s
   PASS  placement    4 of 4 items passed, 52 s
   PASS  structure    6 of 6 items passed, 56 s
   PASS  design       14 of 14 items passed, 68 s
   PASS  grid         7 of 7 items passed, 75 s
   PASS  equiv        6 of 6 items passed, 121 s
   PASS  crossings    7 of 7 items passed, 250 s
   PASS  lvs          7 of 7 items passed, 298 s
   PASS  bench        15 of 15 items passed, 513 s
   PASS  parasitics   3 of 3 items passed, 596 s
   PASS  electrical   13 of 13 items passed, 596 s
   PASS  slack        36 of 36 items passed, 597 s
   PASS  corners      11 of 11 items passed, 598 s
   PASS  macros       11 of 11 items passed, 818 s
   PASS  coverage     3 of 3 items passed, 901 s
   PASS  routing      5 of 5 items passed, 950 s
   PASS  constrained  19 of 19 items passed, 962 s
   PASS  clocks       16 of 16 items passed, 962 s
   PASS  exceptions   3 of 3 items passed, 962 s
   PASS  sdc          23 of 23 items passed, 963 s
   PASS  power        4 of 4 items passed, 1073 s
   PASS  gatesim      22 of 22 items passed, 1219 s
   PASS  rtl          6 of 6 items passed, 1271 s
   PASS  drc          3 of 3 items passed, 1272 s
   PASS  mutants      2 of 2 items passed, 1320 s
   PASS  ir           2 of 2 items passed, 1361 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lakebed_det: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It ran from 03:35 to 03:58 UTC. Items read from ``report.json``:

.. code-block:: none

   slack setup/func/SS      0.009382 ns (at least 0), u_seed.load_done$_SDFF_PN0_/QN to u_coef.part_sum[103]$_DFF_P_/D
   slack hold/func/FF       0.009458 ns (at least 0), smp_data0[4] to u_input.y0[4]$_DFF_P_/D
   slack hold/func/TT       0.017673 ns (at least 0), smp_data1[0] to u_input.y1[0]$_DFF_P_/D
   electrical slew/func/SS  0 pins over; worst _072462_/A2 0.2989 ns (at most 0.32)
   electrical slew/func/TT  0 pins over; worst place15523/A 0.2815 ns (at most 0.32)
   electrical slew/func/FF  0 pins over; worst place15139/A 0.2913 ns (at most 0.32)
   clocks port_skew/func/SS/clk 0.026857 ns (at most 0.05333), u_traceback.dec_bits[0]$_SDFFE_PN0P_/CLK at 0.3669, mean 0.34; 0 of 328 port registers over
   clocks slew/func/TT      44.274 ps (at most 60), u_acs.g_group[3].metric_3[3]$_SDFF_PP0_/CLK; 0 of 4883 pins over
   ir drop/VDD              1.167 % (at most 3), 8.17 mV at u_traceback.u_bank0.u_ram (173.75, 95.808)
   ir drop/VSS              1.3336 % (at most 3), 9.33 mV at u_traceback.u_bank2.u_ram (173.75, 22.944)
   power total              56.21 mW on the run test=workload, mode func, corner TT
   coverage lines           99.62 % (at least 90), 524 of 526 covered
   coverage branches        99.265 % (at least 90), 270 of 272 covered
   mutants all              100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 1 set aside)
   mutants control          100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
   goals die_area_um2       21523 (at most 21523)

The block has 70,547 placed cells of 8,751.6 um2 (58.2% of the core with the
macros). Of the 56.21 mW at TT, the report puts 24.74 mW in the SRAMs,
0.94 mW in leakage and 4.60 mW in the clock network; the total and the
SRAM share are estimates, because the SRAM views are typical only. The DRC
deck judged no marker in its 46 windows, and counted without judging 16,602
markers in 15 rules that stock blocks break too, 5,609 of them in
``V4.M5.AUX.2``, 3,150 in ``V6.M7.AUX.2`` and 2,731 in ``V2.M3.AUX.2``.
``--record`` wrote the figures to ``runs/signoff.csv``, which is committed
with this record.

Project scripts
~~~~~~~~~~~~~~~

``make -k scripts scripts-negative THREADS=8`` ran from 03:35 to 04:49 UTC
and ended with status 0: every script passed or, for the measuring ones,
measured, and every negative run failed its bad input as it must. The
lines of the scripts:

.. code-block:: none

   power_sources: PASS, the committed sources lie on the straps of build/flow/7_eco.def
   vt_share: PASS, SLVT 22.1% of 70547 cells (limit 28.0%), utilization 58.2%
   power_ratio: workload 31.014 mW of standard cells, 0.594 mW more in the pass-through flops, 100.0% of pins annotated
   power_ratio: half     17.086 mW of standard cells, 0.595 mW more in the pass-through flops, 100.0% of pins annotated
   power_ratio: idle     1.652 mW of standard cells, 0.595 mW more in the pass-through flops, 100.0% of pins annotated
   power_ratio: PASS, idle 5.3% (limit 12.0%), half load 55.1% (limit 60.0%) of 31.014 mW at full load, TT, extracted parasitics
   clock_slew: func at SS, 6357 clock-tree pins, worst 51.3 ps at clkbuf_leaf_48_u_coef.coef_clk/A, net clknet_4_12__leaf_u_coef.coef_clk, driven by clkbuf_4_12__f_u_coef.coef_clk/Y (BUFx12_ASAP7_75t_L), fanout 15, wire 86.52 um, 0 over the 90 ps limit
   clock_slew: func at TT, 6357 clock-tree pins, worst 44.9 ps at clkbuf_0_clk_entry/A, net clk_entry, driven by clk_entry_buf/Y (BUFx12_ASAP7_75t_L), fanout 2, wire 91.21 um, 0 over the 90 ps limit
   clock_slew: func at FF, 6357 clock-tree pins, worst 43.3 ps at clkbuf_3_2__f_u_acs.search_clk/A, net clknet_0_u_acs.search_clk, driven by clkbuf_0_u_acs.search_clk/Y (BUFx12_ASAP7_75t_L), fanout 8, wire 65.49 um, 0 over the 90 ps limit
   clock_slew: PASS, every clock-tree pin within the limit in modes func shift at corners SS TT FF, worst clock-tree slew 51.3 ps in func at SS at clkbuf_leaf_48_u_coef.coef_clk/A
   clock_figures: corner=SS clock=clk mean_ps=340.0 earliest_ps=323.4 latest_ps=366.9 skew_ps=43.5 port_spread_ps=26.9 registers=4793 port_registers=317 buffers=560 buffer_area_um2=110.34 inverters=124 unloaded_inverters=124 inverter_area_um2=12.47 gates=16 gate_area_um2=4.90 other_cells=0
   clock_figures: corner=SS clock=reg_clk mean_ps=154.5 earliest_ps=143.1 latest_ps=159.9 skew_ps=16.8 port_spread_ps=7.1 registers=90 port_registers=78 buffers=26 buffer_area_um2=5.89 inverters=4 unloaded_inverters=4 inverter_area_um2=0.32 gates=3 gate_area_um2=0.92 other_cells=0
   clock_figures: corner=FF clock=clk mean_ps=207.6 earliest_ps=195.1 latest_ps=225.0 skew_ps=29.8 port_spread_ps=17.2 registers=4793 port_registers=317 buffers=560 buffer_area_um2=110.34 inverters=124 unloaded_inverters=124 inverter_area_um2=12.47 gates=16 gate_area_um2=4.90 other_cells=0
   scan_shift: PASS, 8 chains, 4883 flops, every pattern bit arrived after its chain length
   bus_slew: PASS, 144 loads on the 144 crossing nets after extraction, worst 185.5 ps at SS at u_passthru.rdb_out[57]$_DFF_P_/D
   top_timing: PASS, the models time every group and reset at ss tt ff within 6 ps better and 40 ps worse than the flat block
   top_timing_drivers: MEASURED, INVx1_ASAP7_75t_R BUFx12_ASAP7_75t_R tabulated in build/scripts/top_timing_drivers.log
   lef_check: PASS, 416 signal pins on their edges, layers and tracks, 416 pin cut-outs of 0.072 um, M1 to M7 obstructed over the rest of the die, supplies on M7 only
   top_route: PASS, 416 signal pins of u_block reached, no cells overlapping, 416 nets in one piece each, 0.072 um clear of the block obstructions on M4 and M5 and minimum spacing clear on the other layers, 0 DRC markers

The top read every port group at most 4.9 ps better (``rdb_out`` setup at
SS) and 13.4 ps worse (``dec_*`` hold at SS) than the flat block, and the
resets at most 5.5 ps better (``rst_n`` at SS). With ``INVx1`` on the inputs
it read ``rst_n`` setup 7.6 ps and ``rdb_out`` setup 7.4 ps better at SS,
with ``BUFx12`` at most 4.7 ps better; the largest worse reading with either
driver was 14.1 ps (``dec_*`` hold at SS). The negative runs' verdicts:

.. code-block:: none

   power_sources-negative: PASS, the comparison rejected a missing strap
   vt_share-negative: PASS, the script failed an SLVT limit of 5%
   power_ratio-negative: PASS, the script failed an idle limit of 0.1%
   clock_slew-negative: PASS, the script failed a 10 ps clock-path limit
   clock_slew-unreadable-negative: PASS, the script failed without a database and on an unreadable SDC
   clock_slew-weak-negative: PASS, the script failed 23 pins over 90 ps, every one on clknet_4_4__leaf_u_acs.copy_clk
   clock_figures-negative: PASS, the script failed on a database cut short
   scan_shift-negative: PASS, the shift failed with every chain one flop too long
   bus_slew-negative: PASS, the script failed a SPEF without the crossing nets
   top_timing-negative: PASS, the script failed the FF model at SS
   top_timing-negative: PASS, the script failed the raw SS model
   lef_check-negative: PASS, the check failed the pin off its track, the missing M6 obstruction and the buried pin
   top_route-negative: PASS, the top failed on the buried pin rdb_in[0]
   top_route-negative: PASS, the check failed the net of the moved driver
   top_route-negative: PASS, the top failed on two stacked cells
   top_timing_drivers-negative: PASS, the target failed a driver that no library holds


Release run
~~~~~~~~~~~

Once ``runs/signoff.csv`` with these figures was committed (``eec5491``),
``signoff run signoff/lakebed_det.toml --release -j 3 --out DIR`` ran from a
clean checkout of that commit on the same build folder, from 04:00 to 04:47
UTC beside the scripts and the seeded DRC draws, and ended:

.. code-block:: none

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS lakebed_det: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Cell breakdown
~~~~~~~~~~~~~~

The breakdown by unit of this build is in the run record Cell breakdown at
TAPS 4, section Release 1.2. Its first run stopped on the second round's
split buffer, a name that its classes did not know, and ``64eb5b0`` adds it.

Layout
~~~~~~

``make layout_digest`` on the build wrote ``runs/layout_1_2.sha256``, to
which ``make layout_compare`` now holds a rebuild:

.. code-block:: none

   def 69893e67e1405fec4c7497b431b122e664c2a2c7ce0501bc14176247fc7afb69
   gds 6fd3c396757294f280be7487659e6d1a0565fe7e632182668b35a62193cee341

With the new reference, ``make layout_compare`` passed on the build, and
``make layout_compare-negative`` rejected a copy of the DEF with one cell
moved and of the GDS with one coordinate moved. The layout picture
``doc/layout.png`` is this build's ``7_eco.png``.

Not run
-------

- ``make signoff`` as make runs it: its two commands ran side by side by
  hand from the same checkout, once make had reached the first.
- DRC draws beyond those in the run record Other draws of the DRC check,
  section Draws on the release 1.2 GDS.
- A simulation of the handshake with synchronizers that resolve late, and a
  flat timing of the block inside an SoC.
