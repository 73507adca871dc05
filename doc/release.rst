Lakebed-DET releases
====================

Release 1.2
-----------

Release 1.2 is the build of commit ``5730c07``. It mends the register
handshake across resets, which changes the RTL, so the block was built again
from synthesis in the frozen outline. ``make signoff`` on a clean checkout of
that commit rebuilds the block from the RTL to the GDS, and its sign-off
ended SIGNOFF PASS; the build and its sign-off are in the run record Build
of the mended handshake, section Release build. Every project script passed on it, and
``signoff run --release`` passed 29 checks.

What changed
~~~~~~~~~~~~

- An access in flight when ``rst_n`` falls is carried out from its start
  after the channel reset and then acknowledged, also where the channel side
  had already served it. The port synchronizes ``rst_n`` itself, delivers
  each acknowledge one ``reg_clk`` cycle after it arrives, holds it back
  while it sees the channel reset, and afterwards requests the access again.
  A fall in the last two ``reg_clk`` cycles before ``reg_ack`` is seen too
  late, and the access then counts as finished before the reset (the
  interface, section Where requests meet).
- A channel reset that overlaps the end of a port reset no longer raises
  ``reg_ack`` without a request or runs the last access again. Only the
  channel side judges whether both resets came together, and the port
  follows its flag.
- An access takes one ``reg_clk`` cycle more, 4 to 5 cycles from acceptance
  to ``reg_ack`` with no wait, within the 10 allowed.
- The bench run ``test=reset_handshake`` sweeps ``rst_n`` across accesses and
  across the end of a port reset (the run record Register handshake across
  resets).
- The interface and the specification state how the resets must come at
  power-up, from which edge a sector start is taken after ``rst_n``, at which
  edge a counted cycle begins, what a request does during a port reset, the
  later ``dec_sector_end`` of a sector that ends during its seed load, and
  what LMS does to the taps of a sector without usable signal.
- The floorplan places the frozen core of the specification instead of
  sizing it from each synthesis, and ``check_floorplan`` fails any other
  outline. With this RTL synthesis gave 4% more cell area than at RTL
  freeze, which had stepped the die past the frozen outline.
- The ECO skips the tree builder's dummy loads when it mends clock pins,
  repeats its slew upsizing until no driver changes so that a net beyond
  the strongest driver is split, repairs slew in its second round too, on
  the extracted wires of the first round's changes, and lets its
  incremental global route pass a track of overflow to the detailed route.
- The block has 70,547 cells against 67,450 (synthesis 68,724 against
  65,955), +9.4 ps of setup slack at SS and +9.5 ps of hold slack at FF,
  and 56.2 mW at TT (an estimate). The pins, the outline, the power grid
  and the clock entry are those of release 1.1, and the views are written
  anew.
- ``layout_compare`` now holds a rebuild to the release 1.2 layout.

What stays open
~~~~~~~~~~~~~~~

- Timing through the SRAMs, the power and the IR drop rest on the
  typical-only SRAM views and are estimates. The SRAM cells of the GDS are
  empty.
- On the release 1.2 GDS sign-off's default draw of DRC windows and 12
  seeded draws reached 184 of the 228 windows with no marker. The deck has
  never run on the other 44 (19.3% of the die), 29 of them more than half
  over an SRAM.
- The block places 70,547 standard cells, against the early estimate of
  about 50,000.
- The Liberty models are calibrated for the specification's driver. With an
  ``INVx1`` instead, a top reads the setup of ``rst_n`` up to 7.6 ps and
  the output setup up to 7.4 ps better than the flat block at SS
  (integration notes, section Timing margin), so time such ports flat.
- The bench resolves the synchronizers at once, so the effect of a late
  first flop on the handshake's windows is argued, not simulated.
- Three survivors of the seeded mutant draws are argued, not proved, one of
  them new in the handshake (the run record Other draws of the mutant
  check).

Release 1.1
-----------

Release 1.1 is the build of commit ``fb7c88c``. It rebuilds the clock entry
and the clock tree and closes the block again in the frozen outline, with
the RTL unchanged. ``make signoff`` on a clean checkout of that commit
rebuilds the block from the RTL to the GDS and ends SIGNOFF PASS; the build
and its sign-off are in the run record Release 1.1. Two of its negative
runs failed there on their own construction, and commit ``fd2f623`` mends
them (see What stays open).

What changed
~~~~~~~~~~~~

- Each clock pin drives one ``BUFx12_ASAP7_75t_L`` beside it, fixed by the
  floorplan as the root of its tree. Your driver sees the buffer's input
  and a few um of wire, 1.39 fF in the SS model, where ``clk`` loaded
  17.3 fF and a 108 um trunk before.
- Both modes' SDC limit the clock path to 90 ps (``set_max_transition
  -clock_path``), and the tree is built to 75 ps at SS. ``clock_slew``
  judges every pin of both trees in both modes at SS, TT and FF, ends in
  PASS or FAIL, and fails ``make signoff`` where a pin is over.
- The tree is LVT. The clock gates sit at the centre of their registers,
  long branch nets are split, the ungated tree is balanced to the mean
  arrival, and every clock net longer than 60 um gets double spacing.
  The mean insertion delay of ``clk`` at SS fell from 476.1 to 338.0 ps
  and at FF from 250.9 to 206.6 ps, and the skew at SS from 84.8 to
  50.2 ps.
- The bus pins are centred on the core within one track. The floorplan
  check fails a shifted pin row.
- The Liberty models are regenerated. With the buffer at the clock pin, the
  calibration for the specification's driver shrank at SS from up to
  28.9 ps to 17.3 ps on the clock tree and from up to 12.8 ps to 3.0 ps
  on the setup arcs. ``top_timing_drivers`` times the models with an
  ``INVx1`` and a ``BUFx12`` driver against the flat block, and the
  integration notes give the difference for each group.
- ``clock_figures`` measures insertion delay, skew, the port registers'
  spread, the SRAM clock pins, the tree's cells and its power.
- ``layout_compare`` now holds a rebuild to the release 1.1 layout.
- Each ECO round ends before its detailed route, and the route runs in
  sessions of its own. Where the router stops with DRT-1231 (a pin without
  access point), the next attempt removes the wires of every net on that
  cell first. The release build needed this once, in the first round.

What stays open
~~~~~~~~~~~~~~~

- Timing through the SRAMs, the power and the IR drop rest on the
  typical-only SRAM views and are estimates. The SRAM cells of the GDS are
  empty.
- On the release 1.1 GDS sign-off's default draw of DRC windows and 12
  seeded draws reached 181 of the 228 windows with no marker. The deck has
  never run on the other 47 (20.6% of the die), 29 of them more than half
  over an SRAM.
- The block places 67,450 standard cells, against the early estimate of
  about 50,000.
- The Liberty models are calibrated for the specification's driver. With an
  ``INVx1`` or a ``BUFx12`` instead, a top reads some groups up to
  7.4 ps better than the flat block (integration notes, section
  Timing margin), so time such ports flat.
- The two reset-term mutants of draws 3 and 4 are argued, not proved.
- ``clock_slew-weak-negative`` and ``top_route-negative`` failed in the
  release build's ``make signoff`` on faults of their own construction: the
  weakened copy lost a net's parasitics, and the routed top did not look
  for overlapping cells. ``fd2f623`` mends both, and both passed on the
  release build from a checkout of it, but ``make signoff`` has not run on a
  clean checkout of ``fd2f623``.

Release 1.0.1
-------------

Release 1.0.1 is the build of commit ``a02b377``. It keeps the layout of
release 1.0 and changes the views. ``make signoff`` on a clean checkout of
that commit rebuilds the block from the RTL to the GDS, and its final DEF
equals that of release 1.0 byte for byte and its GDS equals it apart from
the stream dates (``make layout_compare``). The build and its sign-off are
in the run record Release 1.0.1.

What changed
~~~~~~~~~~~~

- The Liberty models carry the block's own derates, which
  ``write_timing_model`` leaves out, and say so in their header. You must
  not derate them again. Each corner has a late model for setup
  (``lakebed_det_<corner>.lib``) and an early one for hold
  (``lakebed_det_<corner>_early.lib``), because a model holds one
  clock-to-output table per output.
- The models are written with the clock pins at the slew of the
  specification's driver, and every port arc is calibrated for that driver
  (``BUFx2_ASAP7_75t_R``) at the model's pin load. A top now reads every
  port group at SS, TT and FF within 4.4 ps better and 14.5 ps worse than
  the flat block, and the resets within 5.0 ps better (the run record Views
  timed in a top). ``top_timing`` checks setup and hold at all three corners
  and the resets, and fails beyond 6 ps better or 40 ps worse.
- The abstract leaves every signal pin open on its layer, 0.072 um around
  the pin, and obstructs M1 to M7 over the rest of the die. ``top_route``
  routes a small top with a driver or load at every signal pin and checks
  that every pin is connected with no DRC marker and no open (the run record
  Abstract routed in a top).
- The resolved functional SDC is written with the drivers in place, as
  sign-off reads the constraints, so its reference registers are sign-off's.
- ``clock_slew`` measures the clock tree in every mode and corner and ends
  in NOT APPLICABLE where no SDC sets a limit, instead of PASS. Its worst pin
  is 154.6 ps at SS at ``clkbuf_0_clk/A`` (the run record Clock-tree slew at
  release 1.0).
- The seeded DRC draws ran again on the release GDS and reached the same
  192 windows. The list of the 36 never drawn is unchanged.
- Draw 1 mutants 108 and 109 are proved equivalent by ``make formal``.

What stays open
~~~~~~~~~~~~~~~

- Timing through the SRAMs, the power and the IR drop rest on the
  typical-only SRAM views and are estimates. The SRAM cells of the GDS are
  empty.
- The DRC deck has never run on 36 windows (15.8% of the die), 27 of them
  more than half over an SRAM.
- The block places 67,748 standard cells, against the early estimate of
  about 50,000.
- The Liberty models hold for the specification's driver. A much stronger
  or weaker driver changes their calibration, so time the ports flat.
- The two reset-term mutants of draws 3 and 4 are argued, not proved.
- The bus pins are centred 1.63 um east of the midpoint between the north
  macros.
- No SDC limits clock-path slew, and the clock tree was not changed.

Release 1.0
-----------

Release 1.0 is the build of commit ``4a591c9``. You get it by running
``make signoff`` on a clean checkout of that commit. It rebuilds the block
from the RTL to the GDS, ECO stage included, writes the hand-off views into
``build/flow/views`` and ends with SIGNOFF PASS and every project script
passed (the run record Release 1.0).

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Part
     - Where
   * - RTL at ``TAPS`` = 4, frozen at commit ``ff9ee1d``
     - ``rtl/``
   * - Reference model and generated test cases
     - ``model/``, ``tests/cases/``
   * - Self-checking testbench, ten runs
     - ``tb/``
   * - Constraints of the ``func`` and ``shift`` modes
     - ``constraints/``
   * - Synthesis settings and the Tcl stages from floorplan to ECO
     - ``flow/``
   * - Sign-off configuration and the project's own scripts
     - ``signoff/``, ``scripts/``
   * - Hand-off views: GDS, abstract LEF, Liberty at SS, TT and FF,
       scan-inserted netlist, SPEF, resolved SDC of both modes
     - ``build/flow/views`` after ``make views``
   * - Specification, interface, design review, integration notes
     - ``doc/``
   * - Run records
     - ``runs/``

Known limits
~~~~~~~~~~~~

- The SRAM views of the platform are typical only, so every figure that
  rests on them is an estimate: timing through the SRAMs at SS and FF, the
  total power and the static IR drop.
- The SRAM cells in the GDS are empty, because the platform's fakeram
  macros have no layout. You must merge the SRAM layout at the SoC.
- The DRC deck of sign-off runs on windows of the die that it draws. The
  default draw and thirty others together judged 192 of the 228 windows
  with no marker. The other 36 (15.8% of the die, 27 of them more than half
  over an SRAM) were never judged, and are listed in the integration notes.
- The block places 67,748 standard cells, against an early estimate of
  about 50,000 at the smallest accepted ``TAPS``. The breakdown is in the
  run record Cell breakdown.
- The LMS update truncates toward minus infinity, as the requirements ask,
  which biases the taps low (the specification, section Survivor state and
  LMS).
- The IR drop assumes the SoC's M8 straps given in the specification,
  section Floorplan.
- Two mutants of the mutant check's draw with ``--seed 1`` (108 and 109,
  in the traceback) survive every test and are argued, not proved, to
  change nothing at the ports. Their proofs were undecided at 25 minutes
  (the run record Other draws of the mutant check).
- The bus pins are centred 1.63 um east of the midpoint between the north
  macros (the integration notes, section Pins). They are clear of the
  macros, as the specification asks.
- The timing models carry no derates and read the boundary up to 20 ps
  better than the flat block (the run record Views timed in a top).
