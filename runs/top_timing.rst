Views timed in a top
====================

The Liberty models of the hand-off now carry the block's own derates, and
``scripts/top_timing.sh`` checks every model against the flat block for
setup and hold at SS, TT and FF. The run below was made on commit
``17a8cbb`` with the release 1.0 database, SPEF, DEF, netlist and GDS
(``7_eco.*``) linked into ``build/flow``. ``flow/views.tcl`` ran at SS and
TT side by side (88 s and 80 s) and then at FF (75 s), four threads each.
``make -f scripts/scripts.mk top_timing`` (120 s) and
``top_timing-negative`` (84 s) then ran side by side with
``SCRIPTS_VIEWS=build/flow/views``. The abstract LEF came out identical to
that of release 1.0. The resolved functional SDC holds the same lines, but
the two derate lines of ``fakeram_256x64`` are written in another order.

What write_timing_model does
----------------------------

Four models were written at SS in one session on the release database:
with the SDC's derates and propagated clocks, after
``unset_timing_derate``, after ``unset_propagated_clock`` and, with ideal
clocks, after the global 5% derates were set again. The models with and
without derates were identical byte for byte, both with propagated and with
ideal clocks, while going from propagated to ideal clocks changed 1,570
lines. The writer therefore follows the propagated clock of the corner but
ignores ``set_timing_derate`` entirely.

Each output has one ``rising_edge`` group, and its tables hold the nominal
late clock-to-output delay. For ``dec_valid`` the table gives about 604 ps at
4 fF, where the nominal flat arrival is 593.5 ps late and 566.7 ps early.
A hold check at the top therefore read the late value. The setup arcs of
the resets fold the capture clock's latency in (``rst_n`` -321.1 ps rise
against 52.7 ps of path and setup time), which the bound of
``set_max_delay -ignore_clock_latency`` does not count. With the raw model
the top read ``rst_n`` 379.8 ps better than the flat block at SS.

The resolved SDC also derated the model's clock-to-output arcs a second
time, because its ``set_timing_derate -cell_delay`` applies to every cell of
the top, the model included. The check arcs were not affected.

Derate margin
-------------

``flow/view_margin.tcl``, which ``flow/views.tcl`` sources after
``write_timing_model``, keeps the writer's output as
``lakebed_det_<corner>_raw.lib`` and measures every port with an arc in the
same session. The port budgets are replaced by plain delays of 0 ps on the
arc's clock, so that the reference registers play no part. Each port is
timed with the derates and again after ``unset_timing_derate``, and the
worst path of each gives the margin below.

=============== ==================================================== ======= ======= =======
Arc             Margin                                               SS      TT      FF
=============== ==================================================== ======= ======= =======
Setup           nominal less derated setup slack, added              34.4    23.7    17.6
Hold            nominal less derated hold slack, added               32.2    22.6    17.2
Late output     derated less nominal late arrival, added             39.6    28.4    21.8
Early output    nominal late less derated early arrival, taken off   76.2    46.8    38.5
Reset           bound less derated slack, replacing the arc          61.2    41.6    30.8
=============== ==================================================== ======= ======= =======

The figures are the largest of each kind in ps, as the views logs print
them. The setup margin thus holds the late data and the early capture
clock, and the hold margin the early data and the late capture clock. An
early output is the late table less the nominal spread between the late and
early path and the early derate. The reset arcs are set to the derated path
and setup time without the clock latency. The model's header says what was
added, in a ``comment`` attribute and a comment block.

The late and early clock-to-output tables go into two files,
``lakebed_det_<corner>.lib`` and ``lakebed_det_<corner>_early.lib``, read
with ``read_liberty -max`` and ``-min``. Two ``rising_edge`` groups in one
file were tried first, but OpenSTA gave both edges the first group's tables
(``report_edges`` showed 623.18 and 620.65 ps on each), so a hold check
would have read the late value. A pair of late and early libraries is the
usual form of early and late timing in an SoC flow, and every STA reads it.

The top session of ``scripts/top_timing.tcl`` sets the SDC's cell derate
back to 1.0 on the model, so that its arcs are derated only once.

Tolerance and bound
-------------------

A check may read at most 6 ps better than the flat block. An input's driver
sees the model's lumped pin capacitance instead of the port's wire, which
the reset checks show directly, because their arcs hold no clock term. They
read 5.0 ps better at SS, 3.2 ps at TT and 2.0 ps at FF. The load tables of
the outputs add under 0.5 ps of interpolation between their 2.88 and
5.76 fF points.

A check may read at most 40 ps worse, the largest margin added at any
corner (39.6 ps, late clock-to-output at SS). Each port's margin comes from
its worst path and is applied to all its arcs, rise and fall alike, so the
model can read worse than the flat block by up to that margin but not by
more.

Results
-------

=========== ===== ======= ======= ======= ======= ======= ======= ======= ======= =======
Ports       Check SS top  SS flat SS diff TT top  TT flat TT diff FF top  FF flat FF diff
=========== ===== ======= ======= ======= ======= ======= ======= ======= ======= =======
smp_* in    setup   235.0   251.8   -16.8   364.9   368.5    -3.6   434.0   432.5    +1.5
smp_* in    hold     88.5    66.2   +22.4    53.1    46.9    +6.1    38.2    38.4    -0.2
rdb_in in   setup    73.9    97.2   -23.2   204.2   213.0    -8.8   273.0   273.8    -0.8
rdb_in in   hold    105.4    76.2   +29.2    59.6    47.9   +11.8    39.9    37.6    +2.3
reg_* in    setup  2036.4  2039.4    -3.0  2138.7  2140.3    -1.6  2198.7  2199.6    -0.9
reg_* in    hold     76.0    64.9   +11.0    48.5    42.2    +6.3    31.2    27.2    +4.0
dec_* out   setup   318.0   307.7   +10.3   401.4   402.8    -1.4   450.9   456.4    -5.5
dec_* out   hold    124.7   141.5   -16.8    86.0    86.9    -0.9    60.2    55.3    +4.9
rdb_out out setup    49.3    29.1   +20.1   159.7   155.0    +4.7   226.6   229.2    -2.6
rdb_out out hold    119.7   138.2   -18.5    81.2    85.4    -4.2    57.1    53.8    +3.3
reg_* out   setup  2146.6  2147.0    -0.4  2217.9  2218.7    -0.8  2258.0  2259.1    -1.1
reg_* out   hold    113.9   114.3    -0.4    75.3    73.6    +1.7    52.3    49.7    +2.6
rst_n       setup  1009.3  1004.3    +5.0  1028.4  1025.1    +3.2  1037.1  1035.2    +2.0
reg_rst_n   setup  1001.9   996.9    +5.0  1022.7  1019.6    +3.1  1034.2  1032.2    +1.9
=========== ===== ======= ======= ======= ======= ======= ======= ======= ======= =======

The FF models pass every check within 4.9 ps. At SS and TT the script
fails, with these lines:

.. code-block:: none

   top_timing: FAIL, ss hold smp_* reads 22.4 ps better than the flat block, over the tolerance of 6.0 ps
   top_timing: FAIL, ss hold rdb_in reads 29.2 ps better than the flat block, over the tolerance of 6.0 ps
   top_timing: FAIL, ss hold reg_in reads 11.0 ps better than the flat block, over the tolerance of 6.0 ps
   top_timing: FAIL, ss setup dec_* reads 10.3 ps better than the flat block, over the tolerance of 6.0 ps
   top_timing: FAIL, ss setup rdb_out reads 20.1 ps better than the flat block, over the tolerance of 6.0 ps
   top_timing: FAIL, tt hold smp_* reads 6.1 ps better than the flat block, over the tolerance of 6.0 ps
   top_timing: FAIL, tt hold rdb_in reads 11.8 ps better than the flat block, over the tolerance of 6.0 ps
   top_timing: FAIL, tt hold reg_in reads 6.3 ps better than the flat block, over the tolerance of 6.0 ps
   top_timing: ff within 6.0 ps better and 40.0 ps worse than the flat block
   top_timing: FAIL, 2 of the 3 corners differ from the flat block or did not run

The failures share one cause. At SS every ``clk`` input reads worse for
setup and better for hold, and every ``clk`` output better for setup and
worse for hold, by about 17 to 29 ps, as if the top's ``clk`` arrived about
20 ps earlier than the flat block's. The model's arcs start from an ideal
edge at the clock pin. In the top the limits' ``BUFx2_ASAP7_75t_R`` drives
the model's 17.3 fF pin with a 127.5 ps slew in 54.7 ps early and 60.4 ps late,
and in the flat block it drives the port's wire and the first clock buffer,
whose delay grows with that slew. The effect scales with the cell delays,
so it is largest at SS and under 5 ps at FF, and it is smaller on
``reg_clk``. The margin does not hold it yet. Placing the driver on the clock
pins in the views session moved the ``clk`` outputs by 88.4 ps at SS and
28.1 ps at FF, but the driver's own delay, which the top adds itself, could
not be separated from the slew's effect in that session, so no correction
was applied. Until one is, time the ports flat at SS and TT.

Before the margin
-----------------

The earlier run compared setup at SS and hold at FF only, with the raw
models and a tolerance of 44 ps at SS and 25 ps at FF. Positive differences
read better than the flat block.

=========== ======================= ======================= ===================== =====================
Ports       SS setup, before (ps)   SS setup, now (ps)      FF hold, before (ps)  FF hold, now (ps)
=========== ======================= ======================= ===================== =====================
smp_* in    +17.6                   -16.8                   +15.8                 -0.2
rdb_in in   +8.8                    -23.2                   +18.4                 +2.3
reg_* in    +5.5                    -3.0                    +10.8                 +4.0
dec_* out   +9.5                    +10.3                   +17.9                 +4.9
rdb_out out +19.6                   +20.1                   +11.0                 +3.3
reg_* out   -1.1                    -0.4                    +9.6                  +2.6
=========== ======================= ======================= ===================== =====================

The output rows before the margin had the SDC's derates on the model's
clock-to-output arcs at the top, and the current ones carry the margin
instead, so the two agree at SS setup, where the clock pin's effect remains.

Negative runs
-------------

``make top_timing-negative`` runs SS only, once with the FF models given as
the SS ones and once with the raw SS model. Both failed as they must:

.. code-block:: none

   top_timing: FAIL, 12 checks at ss differ from the flat block beyond the tolerance or the bound
   top_timing-negative: PASS, the script failed the FF model at SS
   top_timing: FAIL, 13 checks at ss differ from the flat block beyond the tolerance or the bound
   top_timing: FAIL, ss setup smp_* reads 17.6 ps better than the flat block, over the tolerance of 6.0 ps
   top_timing: FAIL, ss hold smp_* reads 52.2 ps better than the flat block, over the tolerance of 6.0 ps
   top_timing: FAIL, ss setup rdb_in reads 8.8 ps better than the flat block, over the tolerance of 6.0 ps
   top_timing-negative: PASS, the script failed the raw SS model

The raw model read every group better than the flat block at SS, by up to
58.6 ps on the ports and 379.8 ps on ``rst_n``.

Abstract
--------

``scripts/lef_check.tcl`` was not rerun, because the abstract is identical
to that of release 1.0. Its checks and their negative run are described in
the run record Release 1.0.

Not checked
-----------

- The clock pin's effect at SS and TT, which fails the check as above.
- The scan ports, which serve shift mode and have no model.
- The top has no wires. A real top adds its own wire on every port.
- The clock tree path arcs (``min_clock_tree_path``, ``max_clock_tree_path``)
  keep the writer's nominal values.
