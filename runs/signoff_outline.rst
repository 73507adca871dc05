Sign-off with the frozen outline goal
=====================================

The limits now hold the frozen outline as a goal: ``die_area_um2`` at most
21,523.0 um2, the 181.17 x 118.80 um die of RTL freeze. A limits change
needs no new flow stage, so ``signoff run signoff/lakebed_det.toml --record
-j 8`` ran on a clean checkout of commit ``d8be7ce``, whose only change
against ``c257002`` is that limit, with the build folder of the run record
Sign-off from an empty build folder at f881822 (section Again with the bench
of b0af74c). That folder holds the build that ``make signoff`` made from an
empty folder at ``f881822``, with the views written again at ``aedd98a``.
The run took about 12 minutes.

.. code-block:: none

   PASS  size         2 of 2 items passed, 24 s
   PASS  slack        36 of 36 items passed, 173 s
   PASS  drc          3 of 3 items passed, 617 s
   PASS  ir           2 of 2 items passed, 698 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: ... die_area_um2=21523 core_area_um2=19999 cell_area_um2=8436.7 ... power_mw=54.712 period_ns=1.0666 setup_slack_ns=0.007325 hold_slack_ns=0.011344 ...
   SIGNOFF PASS lakebed_det: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goal items, from ``report.json``:

.. code-block:: none

   goals bench_symbols_per_cycle   1 (at least 1)
   goals die_area_um2              21523 (at most 21523)

The die is 181.170 x 118.800 um, 21,522.996 um2, which the tool rounds to
21523 against a bar of 21,523.0, so the outline meets the goal with no
margin to spare, as it must, being the frozen outline itself. ``--record``
wrote a ``runs/signoff.csv`` equal to the committed one, so the 16 recorded
figures are unchanged. Power is 54.712 mW against 54.696 mW before, an
estimate from the typical-only SRAM views. Nothing failed, and no check was
left out.
