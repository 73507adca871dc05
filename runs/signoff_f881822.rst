Sign-off from an empty build folder at f881822
==============================================

``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 14"`` ran on a clean
checkout of commit ``f881822`` with an empty build folder on a newly set-up
machine. Commit ``f881822`` changes only the testbench against ``509811e``,
so the flow is the signed-off one. The run started at 00:20 UTC, wrote
``7_eco.odb`` at 02:29, ended sign-off SIGNOFF PASS at 02:44, and ended with
status 0 after the project's scripts at 03:01.

The flow repeated the signed-off build. Its ECO lines equal those of the run
record Sign-off on a clean checkout of 509811e:

.. code-block:: none

   final: setup WNS -37.6 ps, TNS -773.8 ps at SS, hold WNS 5.5 ps at FF
   eco: round 1, after the edits, before legalization, setup WNS 10.2 ps, TNS 0.0 ps at SS, hold WNS 5.8 ps at FF, 0 slew misses
   eco: round 2, after the repairs, before legalization, setup WNS 7.1 ps, TNS 0.0 ps at SS, hold WNS 12.0 ps at FF, 0 slew misses
   eco: 0 DRC violations left by the router
   final: setup WNS 7.3 ps, TNS 0.0 ps at SS, hold WNS 11.3 ps at FF

The layout picture that the run drew equals ``doc/layout.png`` byte for
byte, and ``--record`` wrote a ``runs/signoff.csv`` equal to the committed
one, so all 16 recorded figures are unchanged. The databases of the earlier
builds were not kept on this machine and were not compared.

Sign-off, from its output:

.. code-block:: none

   PASS  bench        14 of 14 items passed, 77 s
   PASS  coverage     3 of 3 items passed, 134 s
   PASS  mutants      2 of 2 items passed, 224 s
   PASS  gatesim      20 of 20 items passed, 376 s
   PASS  drc          3 of 3 items passed, 477 s
   PASS  ir           2 of 2 items passed, 601 s
   SIGNOFF PASS lakebed_det: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's scripts on the same views:

.. code-block:: none

   power_sources: PASS, the committed sources lie on the straps of build/flow/7_eco.def
   vt_share: PASS, SLVT 18.6% of 67750 cells (limit 28.0%), utilization 56.6%
   power_ratio: PASS, idle 5.4% (limit 12.0%), half load 55.1% (limit 60.0%) of 29.567 mW at full load, TT, extracted parasitics
   clock_slew: PASS, no mode's SDC limits clock-path slew (set_max_transition -clock_path), so there is nothing to measure
   scan_shift: PASS, 8 chains, 4879 flops, every pattern bit arrived after its chain length
   bus_slew: PASS, 144 loads on the 144 crossing nets after extraction, worst 196.7 ps at SS at u_passthru.rdb_out[87]$_DFF_P_/D

Each script's negative run failed as it should.

Other DRC draws
---------------

Sign-off's DRC check runs the deck on 46 windows of 10 um that it draws from
the die's 228. On the same GDS, ``signoff run signoff/lakebed_det.toml
--only drc --seed N -j 4`` ran with seeds 1 to 6, each with its own output
folder. Each passed with no judged marker, and between 16,360 and 17,799
markers in the 15 rules that stock blocks break too.

The share of the die that the draws covered was estimated by centring a
10 um square on the clipped M2 layout of each window and adding up the
squares. This is an estimate, since the window edges were not read from the
tool.

.. list-table::
   :header-rows: 1

   * - Draws
     - Die covered (estimate)
   * - default
     - 20.8%
   * - default and seeds 1 to 3
     - 54.5%
   * - default and seeds 1 to 6
     - 65.6%

Again with the bench of b0af74c
-------------------------------

The bench then gained the checks of the run record Other draws of the
mutant check, so ``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 12"``
ran again on the same build folder, first on a clean checkout of
``16436bb``. The content stamps kept every stage and the sign-off ended
SIGNOFF PASS with 28 checks, but the power ratio script failed before
judging:

.. code-block:: none

   [WARNING STA-0809] build/scripts/power_ratio/workload.window.vcd line 217, Unknown variable type event.
   Error: power_ratio.tcl, 109 stoll

Verilator writes the testbench's own variables into the dump with the
design's, whatever scope ``$dumpvars`` names, and OpenSTA's ``read_vcd``
stopped on the workload dump of the new bench. Which variable stopped it was
not found. Cut to the design's scope by hand, the same three dumps read
cleanly and gave the recorded figures, so commit ``aedd98a`` makes the window
cut keep only the scope ``power_bench.bench.dut`` (140,507 signals) and fail
when that scope declares none.

On a clean checkout of ``aedd98a`` with the same build folder, the run
started at 04:03 and ended with status 0 at 04:25 UTC:

.. code-block:: none

   PASS  bench        14 of 14 items passed, 101 s
   PASS  coverage     3 of 3 items passed, 179 s
   PASS  mutants      2 of 2 items passed, 583 s
   SIGNOFF PASS lakebed_det: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   power_ratio: PASS, idle 5.4% (limit 12.0%), half load 55.1% (limit 60.0%) of 29.567 mW at full load, TT, extracted parasitics

Every other script and every negative run passed as before. Of the 16
recorded figures only the power changed, from 54.7123 to 54.7125 mW,
because reads in the bench now carry random write data.

Release run and CI
------------------

On the same build, ``signoff run signoff/lakebed_det.toml --release -j 7``
from a clean checkout of ``2a8e315``, whose ``runs/signoff.csv`` holds the
figures above, started at 04:27 and ended in about 15 minutes:

.. code-block:: none

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS lakebed_det: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

CI (``.ci/run`` with an empty ``HOME``) passed on a clean checkout of
``2a8e315`` in 1,120 s, run beside the release run.
