Other draws of the mutant check
===============================

The mutant check of sign-off draws its mutants from a fixed seed, and its
default draw left no survivor from commit ``a7f4c86`` on. To see how much
that depends on the draw, ``signoff run signoff/lakebed_det.toml --only
mutants --seed N -j 6`` ran with seeds 1 to 6. Each draw passed the check's
own bar, but most left survivors, so the bench was improved twice and the
draws were run again.

.. list-table:: Survivors of each draw
   :header-rows: 1

   * - Draw
     - Bench of ``4bf3fc9``
     - Bench of ``f881822``
     - Bench of ``b0af74c``
   * - default
     - none
     - none
     - none
   * - seed 1
     - 5, 92, 97, 100, 108, 109
     - 5, 92, 108, 109
     - 5, 92, 108, 109
   * - seed 2
     - 29, 33, 94
     - none
     - none
   * - seed 3
     - not run
     - 0, 3, 4, 99
     - 4, 99
   * - seed 4
     - not run
     - 23, 95, 110
     - 95, 110
   * - seed 5
     - not run
     - 18, 98, 100
     - none
   * - seed 6
     - not run
     - 31, 34
     - 31

Mutant numbers belong to their draw, so the same number in two draws names
two different mutants. The draws of seeds 3 to 6 were first run on the bench
of ``f881822``, so no figures of the older bench are given for them.

What the bench gained
---------------------

Commit ``f881822`` scrambles the port inputs after acceptance while
``rst_n`` sweeps an access, checks that a CTRL write accepted as ``rst_n``
falls is acknowledged no sooner than the 16-cycle hold after the reset,
adds a sector whose last block lands in another bank and a noiseless sector
with LMS off, and reads STATUS before ``dec_sector_end``.

Commit ``b0af74c`` gives the bench its own copy of the detector algorithm
from the specification, held to every sector of the committed case at the
start of the ``sector_ends`` and ``lead`` runs. With it, ``sector_ends``
adds a two-block sector, sixteen sectors that carry every state's taps
across a 32-LSB boundary next to both limits, and thirty-two sectors that
end one LSB ahead of another state. Reads send random write data. The
specification now fixes the delay from the sector end to ``dec_sector_end``
for a given sector length, and the bench checks it. The ten runs took 1.45 s
of simulator time together, against 0.84 s before.

Survivors left
--------------

The nine survivors of the ``b0af74c`` draws change nothing that the block's
ports can show, as argued here. None of these arguments was proved
formally.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Draw, mutant
     - Change
     - Why the ports cannot show it
   * - 1, 5
     - reset value of ``u_input.lead_count``, bit 0 inverted
     - Every sector start loads the count again, so the reset value is
       never used.
   * - 1, 92
     - ``u_traceback.best`` captured in every cycle, not only at the flush
       start
     - The best state is read only during the flush, and it stays stable
       from the search to the end of the flush.
   * - 1, 108
     - the flush's idle phase matched in every phase, in the logic of
       ``decode_read``
     - In the other flush phases that reach this logic the read is already
       low.
   * - 1, 109
     - ``training_start`` taken in every record phase, not only in the
       training phase
     - The step after the training phase records the same value.
   * - 3, 4
     - ``rst`` left out of the path-metric clock gate's enable
     - The registers behind the gate have no reset value. Every sector start
       writes them before anything reads them, within the eight-cycle lead.
   * - 4, 110
     - ``rst`` left out of the coefficient unit's clock gate's enable
     - The same holds for the coefficient sets, partial sums and error
       histories, and the drain waits for a pending load.
   * - 3, 99, and 4, 95
     - one of the two terms in the end sequence's exit (flush done, save
       done) taken as true
     - The save starts with the flush and ends within three cycles, while
       even an empty sector's flush takes at least nine, so the flush always
       ends last.
   * - 6, 31
     - the drain step also taken in the end sequence's last state
     - The extra steps come after the two real ones have emptied the loop
       pipeline, and no sample can arrive then, since the next sector start
       is at least 512 cycles after the end.
