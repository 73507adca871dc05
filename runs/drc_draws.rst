Other draws of the DRC check
============================

Sign-off's DRC check runs the deck on 46 windows of the die's 228, drawn
from a seed. The default draw and seeds 1 to 6 had judged no marker (the run
record Sign-off from an empty build folder at f881822, section Other DRC
draws). To see more of the die, the same check ran with seeds 7 to 30 on the
GDS of that build (``7_eco.gds``, SHA-256 beginning ``ca09f6e3``), three
runs at a time, each with its own output folder::

    signoff run signoff/lakebed_det.toml --only drc --seed N -j 4 --out DIR

Each of the 24 runs ended the same way, in 464 to 553 s:

.. code-block:: none

   PASS  drc          3 of 3 items passed, 496 s
           note: the deck ran on 46 of the die's 228 windows; --seed draws others
           note: 16430 markers lie in 15 rules that stock blocks break too, and are not judged

Across all 31 draws the unjudged markers in those 15 rules ranged from
15,898 to 17,799 a draw.

Windows covered
---------------

The windows form a grid of 19 by 12 on the die (9.54 x 9.90 um). Each
window's clipped layout was read from the run's ``drc/window*.gds`` and
placed on that grid by the centre of its shapes. Every draw gave 46 distinct
grid positions, as the tool's note says. That placement put one window of
the default draw in the wrong cell, so the counts of this section are one
window short from seed 18 on. The section Windows never drawn gives the
corrected counts, 192 windows judged and 36 never drawn. The earlier figure of 65.6% for
seven draws was an estimate by area. Counted by window it is 67.5%.

.. list-table::
   :header-rows: 1

   * - Draws
     - Windows judged
     - Share of the die
   * - default
     - 46
     - 20.2%
   * - default and seeds 1 to 6
     - 154
     - 67.5%
   * - default and seeds 1 to 12
     - 182
     - 79.8%
   * - default and seeds 1 to 18
     - 187
     - 82.0%
   * - default and seeds 1 to 30
     - 191
     - 83.8%

The draws are not uniform. Windows with many cells come up often (up to 16
times in 31 draws), while windows over the SRAMs almost never do. Of the 37
windows that no draw reached, 29 lie more than half over an SRAM, and each
of the other 8 lies at least 9% over one, at the edges of the seed banks in
the north-west and of the decision banks in the east. Further draws added
about one window in five runs, so they were stopped at seed 30.

What stays unchecked
--------------------

The deck has not run on 36 windows (15.8% of the die, by the count of the
section Windows never drawn). Inside an SRAM it
would see only the macro's pins, because the macros are black boxes with
obstructions on M1 to M4, and the signal wires and power straps over them
from M5 up. Sign-off's routing and LVS checks read the whole die, but the
deck's own spacing and via rules have not been applied there.

Windows never drawn
-------------------

``scripts/drc_windows.py`` lists the windows from the draws' own output
folders. It reads from each folder's ``report.json`` how many windows the
deck ran on and which GDS it checked, and places every ``drc/window*.gds``
on the 19 x 12 grid by the box of its vias (V1 to V7). A window keeps the
whole cells and wires that reach into it, so its other layers spread well
past its edges, while its vias stay within 0.6 um of them. The script fails
when a folder lacks its report or window files, when the draws checked
different GDS files, when a GDS record cannot be read, or when the vias of a
window do not fit one grid cell within 1 um. It ran on the build's default
draw (``build/signoff/lakebed_det``) and the 30 seeded draws, with the final
DEF for the SRAM placements::

    python3 scripts/drc_windows.py --jobs 2 --def build/flow/7_eco.def \
        --lef $FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef \
        --lef $FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef \
        build/signoff/lakebed_det DIR_1 ... DIR_30

Every one of the 1,426 windows fitted its grid cell, and every draw gave 46
distinct windows. The draw count of each window, north at the top:

.. code-block:: none

           0  1  2  3  4  5  6  7  8  9 10 11 12 13 14 15 16 17 18
      11   .  .  1  1  .  5  6  4  3  5  9  8  3  5  4  2  .  .  .
      10   .  .  .  .  .  4 10  8  8 10 11 12  5 10  8  2  .  .  .
       9   1  .  .  1  . 11 11 11 10 10 10 10  9 13  7  4  .  1  1
       8   .  .  1  .  .  9 12  9 12  8  7  8  5 10 15  7  .  .  .
       7   .  1  3  3  1 10  7 13  9  7  4 14  8  6 10  5  6  2  4
       6   7  9  6  7  9 13  9 13  8  9 13 11 14 10  8 10  6 10  4
       5   8  9  8 14 12  9 11  7 13 15  4 10 11  6  6  8  7  6  3
       4   5  8  8  8  8  9 12 12 15 11 11  3 12  6  7  7  3  4  2
       3   6 10  3 11 10  8  8 11  9  4  9  7 12  7 11  5  .  .  .
       2   6  6  8 12 11  9  7  7  6 10  7 11  6  6 12  1  .  1  .
       1   2 10  8  8  6  8  7  7  5 11  7  9  5  8 16  2  2  .  .
       0   4  4  6  3  6  7  6 10  6  7  8  2  4  1  5  5  .  .  .

   drc_windows: 31 draws, 192 of 228 windows drawn (84.2%), 36 never drawn (15.8%), 27 of them more than half over an SRAM

The list of the 36 windows, with the SRAM under each, is in the Lakebed-DET
integration, section What you must check at the SoC.

This count is one window above the tables and paragraphs before it, which
give 191 windows and 37 never drawn. The difference is window (18, 9) over
decision bank 0, which only the default draw reached (its ``window45.gds``,
with vias from (171.09, 88.50) to (176.57, 99.28) um). The default draw
was read from the build's sign-off folder, which a later sign-off run on the
same GDS had rewritten. The release run on that GDS (the run record
Sign-off from an empty build folder at f881822, section Release run and CI)
drew the same 46 windows, so the default draw does not change from run to
run. The earlier count placed each window by the centre
of its shapes. This window holds a single cell, the bank's pins and the
straps over it, and the M5 and M6 straps that it keeps run across most of
the die, so the centre of the box of its shapes lies at (90.7, 59.4) um, in
window (9, 5).

With the SRAM footprints taken from the final DEF and the macro LEFs, 27 of
the 36 windows lie more than half over an SRAM and 9 lie 9% to 30% over one.
The earlier split of 37 windows into 29 and 8 could not be traced to a
method. Counted after the default draw and seeds 1 to 6, 12, 18 and 30, the
script gives 154, 182, 188 and 192 windows, so it agrees with the table
above up to seed 12 and differs by one window at seeds 18 and 30.

The script was seen to fail on a copy of seed 1's folder whose
``window0.gds`` was cut to 4,000,001 bytes, on a folder without a report,
and with the grid given as 12 columns by 19 rows (folder paths shortened):

.. code-block:: none

   drc_windows: FAIL, bad_draw/drc/window0.gds: truncated record header at byte 3999998
   drc_windows: FAIL, no_report: no report.json
   drc_windows: FAIL, DIR_2/drc/window0.gds: vias from (66.132, 68.688) to (76.896, 79.812) do not fit one grid cell

Draws on the release GDS
------------------------

The draws above ran on the GDS of the ``f881822`` build. Release 1.0 drops
the ECO's chain-0 buffer, so its GDS differs from that one, and the seeded
draws were run again on it. The GDS was the build of ``4a591c9``
(``7_eco.gds``, SHA-256 beginning ``aaee88e0``, and ``f28ae72e`` by
``scripts/gds_digest.py`` with its dates zeroed), which the layout
comparison of release 1.0.1 shows to be the layout of that release too.
Seeds 1 to 30 ran three at a time from a checkout of ``6e1e259``, each with
its own output folder, on 25 December from 17:13 to 18:35 UTC::

    signoff run signoff/lakebed_det.toml --only drc --seed N -j 4 --out DIR

All 30 passed, in 419 to 621 s each:

.. code-block:: none

   PASS  drc          3 of 3 items passed, 450 s
           note: the deck ran on 46 of the die's 228 windows; --seed draws others
           note: 16424 markers lie in 15 rules that stock blocks break too, and are not judged

The unjudged markers in those 15 rules ranged from 15,903 to 17,799 a draw,
and the release build's default draw had 16,501. ``scripts/drc_windows.py``
then read the release build's default draw and the 30 new folders, with the
release DEF (2 minutes 40 seconds with four jobs, folder paths shortened):

.. code-block:: none

   drc_windows: DIR_6, 46 windows, 154 drawn so far
   drc_windows: DIR_12, 46 windows, 182 drawn so far
   drc_windows: DIR_18, 46 windows, 188 drawn so far
   drc_windows: DIR_30, 46 windows, 192 drawn so far
   drc_windows: 31 draws, 192 of 228 windows drawn (84.2%), 36 never drawn (15.8%), 27 of them more than half over an SRAM

The map of draw counts is the same, window for window, as that of the
``f881822`` GDS in the section Windows never drawn, so each seed draws the
same windows on both layouts. The 36 windows never drawn are the same, and
the list in the Lakebed-DET integration, section What you must check at the
SoC, stands. More seeds on the same GDS would add about one window in five
draws, as before, and were not run.

Draws on the release 1.1 GDS
----------------------------

Release 1.1 has a new clock tree, centred bus pins and new cells around
them, so the draws on earlier GDS files do not judge it. Seeds 1 to 12 ran
on the GDS of the release 1.1 build of ``fb7c88c`` (``7_eco.gds``, SHA-256
beginning ``b487368b``), two at a time from that build's checkout, each
with its own output folder, on 26 December from 07:32 to 08:37 UTC, while
the build's own sign-off and scripts ran::

    signoff run signoff/lakebed_det.toml --only drc --seed N -j 3 --out DIR

All 12 passed, in 565 to 642 s each. The unjudged markers ranged from
16,145 to 17,741 a draw, and the build's default draw had 16,241 in 14
rules, 5,613 of them in ``V4.M5.AUX.2``, 3,170 in ``V6.M7.AUX.2`` and 2,733
in ``V2.M3.AUX.2``. ``scripts/drc_windows.py`` then read the build's
default draw and the 12 folders with the build's DEF (70 s with four jobs):

.. code-block:: none

   drc_windows: DIR_6, 46 windows, 153 drawn so far
   drc_windows: DIR_12, 46 windows, 181 drawn so far
   drc_windows: 13 draws, 181 of 228 windows drawn (79.4%), 47 never drawn (20.6%), 29 of them more than half over an SRAM

.. code-block:: none

   Draws of each window, north at the top, '.' never drawn (13 draws)

           0  1  2  3  4  5  6  7  8  9 10 11 12 13 14 15 16 17 18
      11   .  .  1  1  .  3  1  3  1  3  4  3  .  2  2  1  .  .  .
      10   .  .  .  .  .  3  3  5  1  4  5  3  2  2  2  1  .  .  .
       9   .  .  .  1  .  3  5  3  3  6  4  2  4  7  3  1  .  .  1
       8   .  .  .  .  .  2  2  4  5  5  4  4  1  5  5  2  .  .  .
       7   .  1  1  1  .  4  4  4  3  3  1  6  4  3  5  2  4  1  2
       6   2  6  3  2  6  5  4  8  6  2  5  5  6  3  4  5  2  4  .
       5   3  3  4  6  6  3  5  2  5  7  1  4  8  3  2  2  4  1  1
       4   3  4  4  5  3  3  8  4  8  4  6  1  3  3  5  4  1  1  2
       3   4  3  1  4  2  3  2  4  3  2  4  5  8  4  4  2  .  .  .
       2   3  2  2  4  4  5  2  5  4  4  4  6  2  1  6  1  .  1  .
       1   1  5  5  2  2  5  5  2  1  5  4  3  2  2  5  .  .  .  .
       0   3  1  3  .  3  2  1  4  3  2  4  2  1  .  .  2  .  .  .

The 47 windows never drawn on this GDS are listed in the Lakebed-DET
integration, section What you must check at the SoC. Seeds 13 to 30 were
not run on it, for time; on the earlier GDS they added 10 windows.

Draws on the release 1.2 GDS
----------------------------

Release 1.2 is built again from new RTL, so its cells and wires differ from
those of release 1.1. Seeds 1 to 12 ran on the GDS of the release 1.2 build
of ``5730c07`` (``7_eco.gds``, ``6fd3c396`` by ``scripts/gds_digest.py``
with its dates zeroed), three at a time from that build's checkout (seeds 7 to
12 six at a time), each with its own output folder, on 27 December from
03:59 to 05:15 UTC, beside the build's scripts and the release run of
sign-off::

    signoff run signoff/lakebed_det.toml --only drc --seed N -j 2 --out DIR

All 12 passed, in 1188 to 1389 s each. The unjudged markers in the 15
rules ranged from 15,917 to 17,788 a draw, and the build's default draw had
16,602, 5,609 of them in ``V4.M5.AUX.2``, 3,150 in ``V6.M7.AUX.2`` and
2,731 in ``V2.M3.AUX.2``. ``scripts/drc_windows.py`` then read the build's
default draw and the 12 folders with the build's DEF (three jobs, folder
paths shortened):

.. code-block:: none

   drc_windows: build/signoff/lakebed_det, 46 windows, 46 drawn so far
   drc_windows: DIR_1, 46 windows, 83 drawn so far
   drc_windows: DIR_2, 46 windows, 109 drawn so far
   drc_windows: DIR_3, 46 windows, 127 drawn so far
   drc_windows: DIR_4, 46 windows, 135 drawn so far
   drc_windows: DIR_5, 46 windows, 149 drawn so far
   drc_windows: DIR_6, 46 windows, 156 drawn so far
   drc_windows: DIR_7, 46 windows, 166 drawn so far
   drc_windows: DIR_8, 46 windows, 172 drawn so far
   drc_windows: DIR_9, 46 windows, 174 drawn so far
   drc_windows: DIR_10, 46 windows, 176 drawn so far
   drc_windows: DIR_11, 46 windows, 181 drawn so far
   drc_windows: DIR_12, 46 windows, 184 drawn so far
   drc_windows: 13 draws, 184 of 228 windows drawn (80.7%), 44 never drawn (19.3%), 29 of them more than half over an SRAM

.. code-block:: none

   Draws of each window, north at the top, '.' never drawn (13 draws)

           0  1  2  3  4  5  6  7  8  9 10 11 12 13 14 15 16 17 18
      11   .  .  1  1  .  3  1  3  1  3  3  3  .  2  2  2  .  .  .
      10   .  .  .  .  .  3  3  5  1  4  4  3  2  2  2  2  .  .  .
       9   .  .  .  1  .  3  6  2  3  6  3  1  4  7  4  1  .  .  1
       8   .  .  .  .  .  2  2  3  5  5  4  4  1  5  5  2  .  .  .
       7   .  1  1  1  .  4  4  4  3  2  1  6  4  3  5  2  4  1  2
       6   2  6  3  2  6  5  4  8  6  1  4  4  6  3  4  5  2  3  .
       5   3  3  4  6  6  2  4  2  5  7  1  4  8  3  2  2  2  2  1
       4   3  4  4  5  3  3  8  4  8  4  6  1  3  3  5  4  1  1  2
       3   4  3  1  4  4  3  2  4  3  2  4  5  8  3  4  2  .  .  .
       2   4  2  2  4  4  5  2  4  4  4  4  6  2  1  6  1  .  1  .
       1   1  6  5  2  2  5  5  2  1  5  4  3  3  2  5  2  .  .  .
       0   3  1  4  1  3  2  1  4  3  2  5  2  2  .  1  2  .  .  .

The map differs from that of the release 1.1 GDS in some windows, so a
seed does not draw exactly the same windows on both layouts. The 44 windows never drawn on this GDS
are listed in the Lakebed-DET integration, section What you must check at
the SoC. Seeds beyond 12 were not run on it.
