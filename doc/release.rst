Lakebed-DET release 1.0
=======================

Release 1.0 is the build of commit ``4a591c9``. You get it by running
``make signoff`` on a clean checkout of that commit. It rebuilds the block
from the RTL to the GDS, ECO stage included, writes the hand-off views into
``build/flow/views`` and ends with SIGNOFF PASS and every project script
passed (the run record Release 1.0).

Contents
--------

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
------------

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
