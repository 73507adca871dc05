ECO on the routed block
=======================

The ECO stage (``make eco``, ``flow/eco.tcl``) edits ``6_final.odb`` in
place of a new run of the flow. It reads the flow's SPEF for SS and for FF,
makes three edits, legalizes only the new and resized cells, routes the
nets on them incrementally and fills the rows again. The final stage then
writes ``7_eco.odb``, ``7_eco.def``, ``7_eco.v`` and ``7_eco.spef`` from its
output, and the Makefile streams ``7_eco.gds``. The stage takes
``6_final.odb`` by checksum and never rebuilds it, so you can run it after a
change to the constraints without rerunning the flow.

Causes and edits
----------------

Sign-off on the final views failed three items:

.. code-block:: none

   fail slew/func/SS: 70 pins over; worst u_passthru.rdb_out[135]$_DFF_P_/D 0.464 ns (at most 0.32)
   fail setup/func/SS: -0.028375 ns (at least 0), u_coef.older_raise[84]$_SDFF_PP0_/QN to u_coef.tap_inter0[27]$_DFF_P_/D
   fail hold/shift/FF: -0.003489 ns (at least 0), scan_in[0] to u_reg_port.request_wdata[0]$_DFF_P_/SI

The slew misses are on the 144 pass-through nets that cross the ACS and
coefficient registers without a repeater. The stage-one flops have only QN,
so each of those nets is driven by an ``INVx1`` and not by the ``SDFHx2``
itself. Upsizing the flop would not help. With the routed
parasitics held, the worst load slew on those nets was:

.. list-table:: Bus driver size
   :header-rows: 1

   * - Driver
     - Worst load slew at SS (ps)
   * - ``INVx1``
     - 464
   * - ``INVx2``
     - 273
   * - ``INVx3``
     - 217
   * - ``INVx4``
     - 193
   * - ``INVx6``
     - 171
   * - ``INVx8``
     - 161

The stage sets the 144 drivers to ``INVx4_ASAP7_75t_R``, which leaves about
40% of the 320 ps limit. The nets are rerouted on the layers that the router
picks.

Setup in ``det_coef`` is repaired by ``repair_timing -setup`` with a margin
of 5 ps, limited to sizing and Vt swap so that no net outside the cones is
split. It resized 55 cells, 51 of them by Vt:

.. code-block:: none

   [INFO RSZ-0051] Resized 55 instances: 4 up, 0 up match, 0 down, 51 VT
   eco: SLVT 12594 of 67479 standard cells (18.7%)

The stage stops when the SLVT share reaches 28%.

The hold miss on ``scan_in[0]`` appears in the flow now that the functional
SDC times ``scan_in[0]`` and ``scan_out[0]`` against ``reg_clk``. The flow
read -4.3 ps at FF on it. One ``BUFx2`` (``eco_scan_in_0_hold``) is put in
front of the ``SI`` pin.

.. code-block:: none

   eco: before, setup WNS -28.4 ps, TNS -179.8 ps at SS, hold WNS -4.3 ps at FF, 70 slew misses
   eco: after the edits, before legalization, setup WNS 4.6 ps, TNS 0.0 ps at SS, hold WNS 1.9 ps at FF, 6 slew misses
   eco: 200 new or resized cells

Legalization and routing
------------------------

Every cell that the edits left alone is ``LOCKED`` around
``detailed_placement`` and ``PLACED`` again after it. The legalizer moved 56
cells by 1.9 um at most. The wires of the 477 nets on the changed cells
had no wire left when the stage came to destroy them (``removed the wires of
0 of 477 nets``), although ``6_final.odb`` holds a wire for every signal
net. Which of the earlier commands removed them was not looked into. The
router found pin access for only 4,171 pins, so it treated the run as an
ECO and kept the other wires.

Detailed routing took 28 minutes on 6 threads with a peak of 24 GB, and
ended clean:

.. code-block:: none

   [INFO DRT-0199]   Number of violations = 1951.
   [INFO DRT-0199]   Number of violations = 198.
   [INFO DRT-0199]   Number of violations = 180.
   [INFO DRT-0199]   Number of violations = 7.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   eco: 0 DRC violations left by the router
   final: setup WNS 4.9 ps, TNS 0.0 ps at SS, hold WNS 1.9 ps at FF

Results
-------

Sign-off was run on the ECO views with a copy of the configuration whose
``[files]`` name ``7_eco.odb`` and ``7_eco.gds``, limited to the slack,
electrical, clocks, routing and placement checks.

.. list-table:: Sign-off before and after the ECO
   :header-rows: 1

   * - Item
     - ``6_final``
     - ``7_eco``
   * - Setup at SS, func (ps)
     - -28.4, 29 endpoints, TNS -179.8
     - +4.9
   * - Hold at FF, shift (ps)
     - -3.5
     - passes
   * - Hold at TT, shift (ps)
     - -0.2
     - passes
   * - Worst hold over modes and corners (ps)
     - -3.5
     - +1.9
   * - Slew over 320 ps at SS, func and shift
     - 70 pins, worst 464 ps
     - 8 pins, worst 353 ps
   * - Routing, placement, clocks
     - pass
     - pass
   * - Area (um2)
     - 11,295 (56%)
     - 11,302 (57%)

The eight pins left over the slew limit are not on the bus nets. Six are the
loads of ``_041151_``, driven by the ``OR3x1`` ``_098831_`` (353 ps at
``place12776/A``), which were among the 70 before the ECO. Two are the loads
of ``_041408_``, driven by the ``OR3x1`` ``_099098_``, which are now 0.5 ps
over. Both drivers need a larger size in a further round, and that round
was not run.

The whole sign-off then ran on the ECO views, from commit ``aad2282``, with
``--record``:

.. code-block:: none

   OPEN  electrical   11 of 13 items passed
           fail slew/func/SS: 8 pins over; worst place12776/A 0.3534 ns (at most 0.32)
   PASS  slack        36 of 36 items passed
   PASS  drc, lvs, routing, equiv, rtl, gatesim, power, ir, clocks, crossings, ...
   SIGNOFF OPEN lakebed_det (not signed off): 27 passed; open: electrical

The eight slew pins are the only open item. That run was made on the
build folder of the session, not on a clean checkout.

Second round: slow nets
-----------------------

The ECO stage now also upsizes the driver of every pin whose slew is over
300 ps at SS after the setup repair, to the next drive strength of the same
family and Vt, for up to three rounds. The target lies 20 ps under the limit
so that the changed nets still pass once they are extracted again. The stage
was run again on the same ``6_final.odb`` and SPEF, and the first round
changed four cells, after which nothing was over 300 ps:

.. code-block:: none

   eco: _098831_ OR3x1_ASAP7_75t_R to OR3x2_ASAP7_75t_R for place12776/A
   eco: _099098_ OR3x1_ASAP7_75t_R to OR3x2_ASAP7_75t_R for place12764/A
   eco: u_coef.older_raise\[21\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R to SDFHx2_ASAP7_75t_R for _065991_/A1
   eco: _122801_ NAND2x1_ASAP7_75t_R to NAND2x2_ASAP7_75t_R for u_acs.u_copy_gate.u_icg/ENA
   eco: after the edits, before legalization, setup WNS 4.6 ps, TNS 0.0 ps at SS, hold WNS 1.9 ps at FF, 0 slew misses
   eco: 204 new or resized cells
   eco: 0 DRC violations left by the router
   final: setup WNS 4.9 ps, TNS 0.0 ps at SS, hold WNS 1.9 ps at FF

Detailed routing took 21 minutes on 8 threads, with a peak of 25 GB. On the
new ``7_eco.spef``, OpenSTA found no pin over 320 ps or over 300 ps at SS.
The wires of the changed nets were again already gone when the stage came to
destroy them, as in the first round.

Third round: the flow's own database
------------------------------------

The first two rounds edited a ``6_final.odb`` that was routed before the
functional SDC began to time ``scan_in[0]`` and ``scan_out[0]`` on
``reg_clk`` (commit ``fb9fb8b``), because the ECO stage then took that
database by checksum and never rebuilt it. ``make signoff`` on a clean
checkout of ``39840d2`` rebuilt the whole flow from the committed files. Its
``6_final.odb`` differs: setup -37.6 ps at SS before the ECO, against
-28.4 ps, and 105 slew misses. The second-round ECO left it at SIGNOFF FAIL:

.. code-block:: none

   fail slew/func/SS: 1 pins over; worst u_passthru.rdb_out[105]$_DFF_P_/SE 0.3564 ns (at most 0.32)
   fail slew/func/FF: 37 pins over; worst u_passthru.rdb_out[105]$_DFF_P_/SE 0.3689 ns (at most 0.32), _095609_/A1 0.3376 ns (at most 0.32)
   fail setup/func/SS: -0.002255 ns (at least 0), u_seed.load_done$_SDFF_PN0_/QN to u_coef.part_sum[62]$_DFF_P_/D; 4 of 10093 endpoints miss
   fail slew/func/TT (clocks): 71.183 ps (at most 60), u_input.lead_count[1]$_SDFFE_PN0P_/CLK; 9 of 4879 pins over

The two slow nets are a scan-enable branch of 61 loads across 93 um of the
bus and a data net of 74 loads, both driven by ``BUFx24`` after the
upsizing, so more drive cannot help. The stage now gives the loads beyond
the median distance from the driver a ``BUFx12f`` of their own at their
centre. The slew step also reads FF, where these pins were slower than at
SS, and runs ahead of the setup repair, whose margin rose from 5 to 10 ps
because the rerouted nets lost 7 ps after extraction.

.. code-block:: none

   eco: net15063 split, 37 of 74 loads behind eco_split_1 at (22.6, 55.8)
   eco: net15246 split, 31 of 61 loads behind eco_split_2 at (114.5, 82.1)
   eco: after the edits, before legalization, setup WNS 10.2 ps, TNS 0.0 ps at SS, hold WNS 5.8 ps at FF, 0 slew misses
   [INFO RSZ-0051] Resized 84 instances: 6 up, 0 up match, 0 down, 78 VT
   eco: removed the wires of 577 of 580 nets
   eco: 0 DRC violations left by the router
   final: setup WNS 7.9 ps, TNS 0.0 ps at SS, hold WNS 5.7 ps at FF

Detailed routing took 21 minutes on 8 threads, with a peak of 25 GB.

The nine clock pins are the loads of ``clknet_2_1_0_u_input.control_clk``,
one ``BUFx12`` for twelve flops of ``det_input`` spread over the west side
(78 ps at SS on the far flops, 41 ps at the buffer). A trial in a scratch
session sized that buffer to ``BUFx24`` (69 ps at SS, still about 63 ps at
TT) and then split the leaf with a copy of the buffer on the same input net.
With the copy's new net unextracted in that session, hold at FF read
-25 ps, and the trial was not taken into the stage. The leaf stays open in
the pending list until it is rebuilt and checked after routing.

Fourth round: the clock leaf, and a second pass on extracted wires
------------------------------------------------------------------

``make signoff`` on a clean checkout of ``7d73a68`` (an empty build folder)
ended SIGNOFF FAIL on ``clocks`` alone, with setup +7.9 ps at SS and hold
+5.7 ps at FF. A session at TT on that build's ``7_eco.odb`` and
``7_eco.spef`` listed the register clock pins over 50 ps:

.. code-block:: none

   TT   70.9 u_input.lead_count[1]$_SDFFE_PN0P_/CLK clknet_2_1_0_u_input.control_clk
   ...  (seven more loads of the same leaf, 66.4 to 70.4 ps)
   TT   66.9 u_bmu.branch_metric[376]$_DFF_P_/CLK clknet_3_3_0_u_bmu.bmu_clk

These are the nine pins that sign-off reported. There are two faults. The
leaf buffer ``clkbuf_2_1_0_u_input.control_clk`` stands at (48.7, 77.2) um,
while its twelve flops lie between x = 3.5 and 30 um and y = 60 and 67 um.
``u_bmu.branch_metric[376]`` hangs on a net of the tree's third level, which
drives 16 leaf buffers across the BMU. Its clock arrives at 460.7 ps at SS,
against 522 ps at its neighbours, and its setup slack as a capture was
23.8 ps.

The first ECO round now takes every register clock pin over 60 ps at SS
(some 55 ps at TT). A leaf buffer moves to the centre of its registers. A
register on an upper net takes the leaf net of the nearest buffer on that
net. Where a net over the trigger drives anything but registers or buffers,
the stage stops.

.. code-block:: none

   eco: u_bmu.branch_metric\[376\]$_DFF_P_ (75.9 ps at SS) moved from clknet_3_3_0_u_bmu.bmu_clk to clknet_leaf_74_u_bmu.bmu_clk
   eco: clkbuf_2_1_0_u_input.control_clk (77.7 ps at SS at u_input.lead_count\[1\]$_SDFFE_PN0P_) moved from (48.7, 77.2) to (14.2, 62.6), the centre of its 12 registers
   eco: 13 register clock pins over 60 ps at SS, 1 leaf buffers moved

A trial ran the changed stage on a copy of the ``7d73a68`` build. After
extraction, the worst register clock pin at TT was under 50 ps, and
``branch_metric[376]`` was clocked at 514.6 ps with its neighbours. But the
faster clock edge at the moved leaf cost a scan path 8.5 ps of hold, and a
rerouted BMU path lost setup:

.. code-block:: none

   final: setup WNS -0.9 ps, TNS -1.5 ps at SS, hold WNS -2.8 ps at FF
   (hold: u_input.seed_index[1]$_DFFE_PP_/QN to u_input.y0[1]$_DFF_P_/SI, launch clock 233.1 ps, slew at CLK 77.1 ps -> 28.6 ps at SS)

The first round judges its edits on the old wires of the nets it changed,
so no setting of that round could have seen these misses. The ECO therefore
has a second round. The first round's database is extracted in a session
of its own, because extraction drops the router's patches. The second round
then repairs setup by sizing with a 5 ps margin and hold with a 5 ps margin,
and routes what changed. On the trial build:

.. code-block:: none

   eco: round 2, before, setup WNS -0.9 ps, TNS -1.5 ps at SS, hold WNS -2.8 ps at FF, 0 slew misses
   [INFO RSZ-0051] Resized 11 instances: 3 up, 0 up match, 0 down, 8 VT
   [INFO RSZ-0032] Inserted 1 hold buffers.
   eco: round 2, after the repairs, before legalization, setup WNS 7.1 ps, TNS 0.0 ps at SS, hold WNS 5.9 ps at FF, 0 slew misses
   eco: 0 DRC violations left by the router
   final: setup WNS 7.2 ps, TNS 0.0 ps at SS, hold WNS 5.8 ps at FF

Each round's detailed route took about 20 minutes on 8 threads, with a peak
of 25 GB. No net of the trial's final database was left without a wire.
The second round reported ``removed the wires of 0 of 31 nets``: none of
the nets at the changed cells still had a wire when the stage looked. A
session on the clean build's ``7_1_eco.odb`` counted the nets with a wire
after each step of the round: 67,941 of 67,941 after reading, removing the
fillers and starting the incremental route, 67,912 after the setup repair
(11 cells resized) and 67,911 after the hold repair (one buffer). The
resizer thus removes the wires of the nets at the cells that it changes. A
count of the nets with two pins or more and no wire in the trial's
``7_eco.odb`` gave 0, so the incremental routes routed them all.

Fifth round: hold margin
------------------------

The signed-off build had +5.8 ps of hold slack at FF, on short paths from
``u_bmu.branch_error`` to ``u_acs.survivor_error`` and on scan paths in the
pass-through. Flat timing of a top that holds a block can read hold inside
it a few picoseconds worse than the block alone, so that slack left the
integrator almost nothing. The sign-off run at FF listed 129 hold endpoints
under 12 ps, 40 of them under 10 ps, with at least 36 ps of setup slack at
SS on each.

The second round now repairs hold with a margin of 12 ps in place of 5 ps.
Setup repair and the first round are unchanged. A trial ran the changed
round on the ``7_1_eco.odb`` and ``7_1_eco.spef`` of the build from an
empty folder at ``9c251fd``:

.. code-block:: none

   [INFO RSZ-0046] Found 134 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 162 hold buffers.
   eco: round 2, after the repairs, before legalization, setup WNS 7.1 ps, TNS 0.0 ps at SS, hold WNS 12.0 ps at FF, 0 slew misses
   eco: 0 DRC violations left by the router
   final: setup WNS 7.3 ps, TNS 0.0 ps at SS, hold WNS 11.3 ps at FF

Its detailed route took 4 iterations (360, 113, 106 and 0 violations). A
whole sign-off run on the trial's GDS ended SIGNOFF PASS with 29 checks.

.. list-table:: Trial against the signed-off build (sign-off's figures)
   :header-rows: 1

   * - Figure
     - Hold margin 5 ps
     - Hold margin 12 ps
   * - Setup slack at SS (ps)
     - +7.2
     - +7.3
   * - Hold slack at FF, both modes (ps)
     - +5.8
     - +11.3
   * - Hold slack at TT, both modes (ps)
     - +12.8
     - +17.4
   * - Placed cells
     - 67,589
     - 67,750
   * - Cell area (um2)
     - 8,420.3
     - 8,436.7
   * - Power at TT (mW)
     - 54.70
     - 54.71

The worst hold paths are now scan paths inside the traceback's reorder
buffer (``u_traceback.reorder_odd`` to ``reorder_even``), at 11.3 to 11.6 ps.

Chain-0 buffer removed
----------------------

The cell breakdown (the run record Cell breakdown at TAPS 4) found the
first round's ``eco_scan_in_0_hold`` on the net of
``u_reg_port.request_address[9]``, which drives ``request_wdata[0]/SI``
and a functional buffer. The edit took the net on the ``SI`` pin of
``request_wdata[0]``, by name, as the head of chain 0. The chains are
stitched by location, and in this build ``scan_in[0]`` reaches
``request_address[9]`` first, through the flow's own hold buffer
(``hold16074``). The edit therefore delayed a functional net and not the
scan input. It was removed, since the second round repairs any hold miss
with its 12 ps margin.

The ECO stages ran again from ``6_final.odb`` on a copy of the signed-off
build (``make signoff THREADS=8 SIGNOFF_ARGS="-j 6"`` on a checkout of
``d8be7ce`` with the new ``flow/eco.tcl``):

.. code-block:: none

   eco: round 1, after the edits, before legalization, setup WNS 10.2 ps, TNS 0.0 ps at SS, hold WNS 5.8 ps at FF, 0 slew misses
   final: setup WNS -1.4 ps, TNS -2.2 ps at SS, hold WNS -2.8 ps at FF      (first round, extracted)
   eco: round 2, after the repairs, before legalization, setup WNS 7.0 ps, TNS 0.0 ps at SS, hold WNS 12.0 ps at FF, 0 slew misses
   eco: 0 DRC violations left by the router
   final: setup WNS 7.3 ps, TNS 0.0 ps at SS, hold WNS 11.3 ps at FF
   SIGNOFF PASS lakebed_det: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table:: Sign-off's figures
   :header-rows: 1

   * - Figure
     - With the buffer
     - Without
   * - Setup slack at SS (ps)
     - +7.3
     - +7.3
   * - Hold slack at FF (ps)
     - +11.3
     - +11.3
   * - Placed cells
     - 67,750
     - 67,748
   * - Cell area (um2)
     - 8,436.7
     - 8,436.6
   * - Power at TT (mW)
     - 54.71
     - 54.71

The ``record`` check compared the run's figures with ``runs/signoff.csv``
and passed. The same run wrote the views with the new ``flow/views.tcl``,
whose models give the die's area (21,522.996 um2) and whose resolved SDC
keeps the input drivers. ``top_timing`` and ``lef_check`` from ``2228ee4``
passed on them.

Detailed route in sessions of its own
-------------------------------------

On the layout of release 1.1 the first round's detailed route stopped in
its second optimization iteration with ``[ERROR DRT-1231] Pin
u_passthru.rdb_out\[29\]$_DFF_P_/SE does not have access point``. The
router's pin access had found no pin without access point at its start, and
of that flop's nets only ``D`` was among the 514 whose wires the round had
removed; no cell within 3 um of it had changed (``7_1_unrouted.odb``
against ``6_final.odb``). A second route in the same session, after removing
the wires of the flop's other four nets, began with 24,205 violations
against 2,807 in the first (run record Release 1.1, section Build of
f4cface).

Each round of ``flow/eco.tcl`` now ends by writing
``7_<round>_unrouted.odb`` with its global routes, and
``flow/eco_route.sh`` routes it with ``flow/eco_route.tcl``, each attempt in
a new session. On DRT-1231 the attempt appends the cell to
``7_<round>_eco_clear.txt`` and ends with FLW-0083; the next attempt reads
the unrouted database again and removes the wires of every net on each cell
listed before it routes. After three such attempts the fourth removes every
signal wire and routes the whole block on its global routes. Any other
failure ends the stage.
