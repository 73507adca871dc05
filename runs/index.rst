Flow runs
=========

Every run that decided something is listed here, failed ones too. Setup
figures are at SS and hold figures at FF, with ideal clocks before the clock
tree and propagated clocks after it. Up to the global route they rest on
estimated parasitics. Area is the standard-cell and macro area reported by
OpenROAD, with the utilization of the core in parentheses.

.. list-table::
   :header-rows: 1

   * - Run
     - Record
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - Synthesis at TAPS 4, 5 and 6
     - Synthesis at TAPS 4, 5 and 6
     - synthesis
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 10,615, 11,245 and 12,151
   * - Placement at TAPS 6
     - Placement at TAPS 4
     - placement
     - -217.9
     - -151,669
     - not timed
     - none
     - none
     - 15,049 (62%)
   * - Placement at TAPS 4
     - Placement at TAPS 4
     - placement
     - +0.4
     - 0.0
     - not timed
     - none
     - none
     - 11,280 (56%)
   * - Scan chains at TAPS 4
     - Scan chains at TAPS 4
     - scan chains
     - -13.9
     - -150.1
     - not timed
     - none
     - none
     - 11,068 (55%)
   * - Clock tree, SRAMs on leaf nets
     - Clock tree at TAPS 4
     - clock tree, stopped in setup repair
     - -217.2
     - -37,461
     - -111.1
     - none
     - none
     - not reported
   * - Clock tree, SRAM buffers
     - Clock tree at TAPS 4
     - clock tree, ended in the report, no database
     - +1.0
     - 0.0
     - +6.3
     - none
     - none
     - not reported
   * - Clock tree, final script
     - Clock tree at TAPS 4
     - clock tree
     - +1.0
     - 0.0
     - +6.3
     - none
     - none
     - 11,286 (56%)
   * - Global route
     - Routing at TAPS 4
     - global route
     - +0.1
     - 0.0
     - +9.3
     - 0
     - none
     - 11,295 (56%)
   * - Detailed route, first start
     - Routing at TAPS 4
     - stopped with DRT-0510 before routing
     - +0.1
     - 0.0
     - +7.7
     - 0
     - not routed
     - 11,295 (56%)
   * - Detailed route, second start
     - Routing at TAPS 4
     - detailed route, stopped in the fill with DPL-0050, no database
     - +0.1
     - 0.0
     - +7.7
     - 0
     - 0
     - 11,295 (56%)
   * - Detailed route, third start
     - Routing at TAPS 4
     - final views and GDS
     - -28.4 (extracted)
     - -179.8 (extracted)
     - +1.9 (extracted)
     - 0
     - 0
     - 11,295 (56%)
   * - ECO on the final database
     - ECO on the routed block
     - ECO views and GDS
     - +4.9 (extracted)
     - 0.0 (extracted)
     - +1.9 (extracted)
     - 0
     - 0
     - 11,302 (57%)
   * - Whole sign-off of the final views
     - First whole sign-off
     - sign-off, SIGNOFF FAIL, 24 checks passed
     - -28.4
     - -179.8
     - -3.5 (shift, FF)
     - 0
     - 0
     - 11,295 (56%)
   * - Whole sign-off of the ECO views
     - ECO on the routed block
     - sign-off, SIGNOFF OPEN, 27 checks passed
     - +4.9
     - 0.0
     - +1.9
     - 0
     - 0
     - 11,302 (57%)
   * - ECO, second round (slow nets)
     - ECO on the routed block
     - ECO views and GDS
     - +4.9 (extracted)
     - 0.0 (extracted)
     - +1.9 (extracted)
     - 0
     - 0
     - 11,302 (57%)
   * - Whole sign-off after the second ECO round
     - Whole sign-off after the second ECO round
     - sign-off, SIGNOFF PASS, 28 checks passed
     - +4.9
     - 0.0
     - +1.9
     - 0
     - 0
     - 11,302 (57%)
   * - ``make signoff`` on a clean checkout of ``a71ebc6``
     - Whole sign-off after the second ECO round
     - stopped at once in the ECO stage with ORD-0007, because the ECO did
       not depend on ``6_final.odb``, fixed in ``39840d2``
     - not timed
     - not timed
     - not timed
     - none
     - none
     - none
   * - ``make signoff`` on a clean checkout of ``39840d2``
     - ECO, section Third round
     - sign-off, SIGNOFF FAIL on slew, setup and clock slew
     - -2.3
     - not recorded
     - not recorded
     - none reported
     - not recorded
     - not recorded
   * - ``make signoff`` on a clean checkout of ``7d73a68``
     - ECO, section Fourth round
     - sign-off, SIGNOFF FAIL on clock-pin slew alone (9 pins, 70.9 ps at TT)
     - +7.9
     - 0.0
     - +5.7
     - none reported
     - 0
     - 11,312 (57%)
   * - ECO with the clock-leaf step and a second round, trial on a copy of
       the ``7d73a68`` build
     - ECO, section Fourth round
     - ECO views (first round alone: setup -0.9, hold -2.8)
     - +7.2 (extracted)
     - 0.0 (extracted)
     - +5.8 (extracted)
     - none reported
     - 0
     - 11,312 (57%)
   * - ``make signoff`` on a clean checkout of ``a7f4c86``, stages to
       detailed route kept from the ``7d73a68`` build
     - Sign-off on a clean checkout of a7f4c86
     - sign-off, SIGNOFF PASS, 28 checks passed
     - +7.2
     - 0.0
     - +5.8
     - none reported
     - 0
     - 11,312 (57%)
   * - ``make signoff`` on a clean checkout of ``9c251fd`` with an empty
       build folder
     - Sign-off on a clean checkout of a7f4c86, section From an empty build
       folder
     - sign-off, SIGNOFF PASS, 28 checks passed
     - +7.2
     - 0.0
     - +5.8
     - none reported
     - 0
     - 11,312 (57%)
   * - ECO with a hold margin of 12 ps in the second round, trial on a copy
       of the ``9c251fd`` build, with a whole sign-off
     - ECO, section Fifth round
     - sign-off, SIGNOFF PASS, 29 checks passed
     - +7.3
     - 0.0
     - +11.3
     - none reported
     - 0
     - 11,329 (57%)
   * - ``make signoff`` on a clean checkout of ``509811e``, stages to the
       final stage kept from the ``a7f4c86`` build
     - Sign-off on a clean checkout of 509811e
     - sign-off, SIGNOFF PASS, 28 checks passed
     - +7.3
     - 0.0
     - +11.3
     - none reported
     - 0
     - 11,329 (57%)
   * - ``make signoff`` on a clean checkout of ``f881822`` with an empty
       build folder, on a newly set-up machine
     - Sign-off from an empty build folder at f881822
     - sign-off, SIGNOFF PASS, 28 checks passed
     - +7.3
     - 0.0
     - +11.3
     - none reported
     - 0
     - 11,329 (57%)
   * - ``make signoff`` on a clean checkout of ``16436bb``, stages kept from
       the ``f881822`` build
     - Sign-off from an empty build folder at f881822, section Again with
       the bench of b0af74c
     - sign-off, SIGNOFF PASS, 28 checks passed; the power ratio script
       failed on the new bench's dump
     - +7.3
     - 0.0
     - +11.3
     - none reported
     - 0
     - 11,329 (57%)
   * - ``make signoff`` on a clean checkout of ``aedd98a``, stages kept from
       the ``f881822`` build
     - Sign-off from an empty build folder at f881822, section Again with
       the bench of b0af74c
     - sign-off, SIGNOFF PASS, 28 checks passed, every script passed
     - +7.3
     - 0.0
     - +11.3
     - none reported
     - 0
     - 11,329 (57%)
   * - DRC only, seeds 7 to 30, on the GDS of the ``f881822`` build
     - Other draws of the DRC check
     - sign-off's DRC check, 24 draws passed
     - not timed
     - not timed
     - not timed
     - not run
     - 0 judged markers, 192 of 228 windows over 31 draws
     - 11,329 (57%)
   * - Whole sign-off with the frozen outline goal, on the ``f881822``
       build
     - Sign-off with the frozen outline goal
     - sign-off, SIGNOFF PASS, 28 checks passed
     - +7.3
     - 0.0
     - +11.3
     - none reported
     - 0
     - 11,329 (57%)
   * - Cell breakdown of the signed-off build, by unit and class
     - Cell breakdown at TAPS 4
     - no stage run, synthesized netlist and ECO database read
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 10,599 at synthesis, 11,329 (57%) final, 8,436.7 of it in placed cells
   * - Views in a top against the flat block, and the abstract, on the
       ``f881822`` build
     - Views timed in a top
     - project scripts ``top_timing`` and ``lef_check`` passed, and both
       negative runs
     - +23.2 flat, +42.8 top (ports only)
     - not timed
     - +27.2 flat, +38.0 top (ports only)
     - not run
     - not run
     - 11,329 (57%)
   * - ECO without the chain-0 buffer, trial on a copy of the ``f881822``
       build, with a whole sign-off
     - ECO, section Chain-0 buffer removed
     - sign-off, SIGNOFF PASS, 29 checks passed
     - +7.3
     - 0.0
     - +11.3
     - none reported
     - 0
     - 11,329 (57%)
   * - Release 1.0: ``make signoff`` on a clean checkout of ``4a591c9``
       with an empty build folder, then ``--release`` from ``f7bc803``
     - Release 1.0
     - sign-off, SIGNOFF PASS, 28 checks passed, every script passed;
       ``--release`` 29 checks passed
     - +7.3
     - 0.0
     - +11.3
     - none reported
     - 0
     - 11,329 (57%)
   * - Abstract with pin cut-outs routed in a top, views of the release 1.0
       database, scripts of ``4bbe8e1``
     - Abstract routed in a top
     - project scripts ``lef_check`` and ``top_route`` passed, and their
       negative runs
     - not timed
     - not timed
     - not timed
     - none (global route of the top)
     - 0 (top)
     - 11,329 (57%)
   * - Clock-tree slew of the release 1.0 database in both modes at SS,
       TT and FF, with both negative runs
     - Clock-tree slew at release 1.0
     - project script ``clock_slew``, NOT APPLICABLE (no limit), worst
       154.6 ps at SS; both negative runs passed
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 11,329 (57%)
   * - Seeded DRC draws 1 to 30 on the release 1.0 GDS
     - Other draws of the DRC check
     - sign-off ``drc`` only, 30 of 30 passed; 192 of 228 windows drawn
     - not timed
     - not timed
     - not timed
     - not run
     - 0 judged
     - 11,329 (57%)
   * - Liberty models with derate margin and driver calibration, views of
       the release 1.0 database, scripts of ``a02b377``
     - Views timed in a top
     - project script ``top_timing`` passed at SS, TT and FF, both
       negative runs failed as they must
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 11,329 (57%)
   * - Release 1.0.1: ``make signoff`` on a clean checkout of ``a02b377``
       with an empty build folder, then ``--release`` from ``80b9b14``
     - Release 1.0.1
     - sign-off, SIGNOFF PASS, 28 checks passed, every script passed;
       ``--release`` 29 checks passed; layout equal to release 1.0
     - +7.3
     - 0.0
     - +11.3
     - none reported
     - 0
     - 11,329 (57%)
   * - Tree stage trials on the placed database of the development build
       (entry buffers, centred bus), six variants
     - Clock tree at TAPS 4, section Release 1.1 tree
     - tree stage, 0 pins over 75 ps at SS from the fourth trial on
     - +1.3
     - 0.0
     - +9.0
     - not routed
     - not run
     - not recorded
   * - Development build, floorplan with RVT entry buffers, tree of
       ``f3687df``
     - Release 1.1, section Development build
     - sign-off, SIGNOFF PASS, 29 checks passed
     - +7.1
     - 0.0
     - +10.3
     - none reported
     - 0
     - 11,211 (56%)
   * - ``make signoff`` on a clean checkout of ``329c7a1``
     - Release 1.1, section Build of 329c7a1
     - stopped in the first ECO round (DRT-1231)
     - -49.1 at ``6_final``
     - -648.9
     - +3.5
     - none reported
     - not run
     - not recorded
   * - ``make signoff`` on a clean checkout of ``f4cface``
     - Release 1.1, section Build of f4cface
     - ended in the first ECO round's second route, after DRT-1231
     - -49.1 at ``6_final``
     - -648.9
     - +3.5
     - none reported
     - not run
     - not recorded
   * - First ECO round of ``fb7c88c`` on the ``6_final.odb`` of the
       ``f4cface`` build
     - Release 1.1, section ECO route in sessions of its own
     - first ECO round, routed in its second attempt
     - +9.3 extracted
     - 0.0
     - +3.5
     - none reported
     - 0
     - not recorded
   * - Release 1.1: ``make signoff`` on a clean checkout of ``fb7c88c``
       with an empty build folder, then ``--release`` from ``06a70bd``
     - Release 1.1, section Release build
     - sign-off, SIGNOFF PASS, 28 checks passed; ``--release`` 29 passed
     - +9.3
     - 0.0
     - +8.3
     - none reported
     - 0
     - 11,211 (56%)
   * - First build of the RTL of ``5b896cc``, ``make eco views``
     - Build of the mended handshake, section First build
     - stopped in the second ECO round (GRT-0116), die over the frozen
       outline
     - +8.7 after the first round, extracted
     - 0.0
     - +0.7
     - one track on M2 in the second round's incremental route
     - 0
     - not recorded
   * - ``make signoff`` on a checkout of ``f8f0580``, frozen core
     - Build of the mended handshake, section Build of 8269cab
     - stopped in the first ECO round (ODB-0440)
     - -34.8 at ``6_final``
     - -335.2
     - +3.9
     - none reported
     - not run
     - not recorded
   * - ``make eco views`` on a checkout of ``16179f7``
     - Build of the mended handshake, section Build of 8269cab
     - stopped in the second ECO round's route, 38 slew misses
     - +2.7 after the first round, extracted
     - 0.0
     - +3.5
     - none reported
     - 0 after the first round
     - not recorded
   * - ``make eco views`` on a checkout of ``8269cab``, then sign-off and
       the scripts side by side
     - Build of the mended handshake, section Build of 8269cab
     - sign-off, SIGNOFF FAIL, electrical (one pin at 327.1 ps)
     - +9.2
     - 0.0
     - +11.3
     - none reported
     - 0
     - 8,751.0 (58.2%)
   * - Second ECO round by hand on the first round's database of the
       ``8269cab`` build, with the ECO script of ``5730c07``
     - Build of the mended handshake, section Second-round slew repair
     - second round routed and extracted, no slew miss
     - +9.4
     - 0.0
     - +11.3
     - none reported
     - 0
     - not recorded
   * - Release 1.2: ``make signoff`` on a clean checkout of ``5730c07``,
       empty build folder, sign-off and the scripts side by side
     - Build of the mended handshake, section Release build
     - sign-off, SIGNOFF PASS
     - +9.4
     - 0.0
     - +11.3
     - none reported
     - 0
     - 8,751.6 (58.2%)
