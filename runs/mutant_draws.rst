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

Proofs and the reset cases of R6
--------------------------------

The nine survivors were taken up again on the bench of ``d53c328``. That
commit adds two cases of review finding R6 to the ``reset_channel`` run, the
reset that two of the survivors drop from a clock-gate enable. In the first,
``rst_n`` at its minimum length cuts a sector in a valid gap, and the next
sector starts as soon as the channel is out of reset, with its first sample at
the minimum lead of eight cycles. In the second, a sector runs once to measure
its delay to ``dec_sector_end``, then runs again with the synchronized reset
acting two to six cycles before that delay, and a sector again starts at once.
Both later sectors must be bit-exact and save their sets, the cut sector must
save nothing, and no ``dec_sector_end`` may follow the reset. Both cases pass,
and neither catches draw 3 mutant 4 or draw 4 mutant 110. The registers behind
those two gates have no reset value and are written by the next load before
anything reads them, which the specification now states in section Resets.

The function checks on the new bench, ``signoff run signoff/lakebed_det.toml
--only lock,design,bench,coverage,mutants --out build/signoff/function -j 3``:

.. code-block:: none

   PASS  bench        14 of 14 items passed, 138 s
   PASS  coverage     3 of 3 items passed, 141 s
   PASS  mutants      2 of 2 items passed, 230 s

Its ``report.json`` gives ``lines_percent`` 99.61 and ``branches_percent``
99.25, unchanged at 99.6% and 99.2%, and the default draw again caught 30 of
30 and 20 of 20. The simulator time of the ten runs depends on the load of
the machine. Two bench runs (``--only bench -j 4``) made one after the other,
with the same two proofs running beside them, gave ``rtl_simulation_s``
1.608 for the new bench and 1.577 for the bench before it. The draws with
seeds 1, 3, 4 and 6 (``--only mutants --seed N -j 3``) left the same nine
survivors:

.. code-block:: none

   note: survivor 5 (all): rtl/det_input.sv:154: bit 0 of a constant inverted in 'if (rst) begin', in the logic of u_input.lead_count (Yosys's $mux, pin A, bit 0 of 3)
   note: survivor 92 (control): rtl/det_traceback.sv:379: u_input.flush_start stuck at 1 as the condition of 'if (flush_start) begin', in the logic of u_traceback.best
   note: survivor 108 (control): rtl/det_traceback.sv:145: the case match for 'FLUSH_IDLE: begin' stuck at 1, in the logic of u_traceback.decode_read
   note: survivor 109 (control): rtl/det_traceback.sv:460: 'trace_record_q == RECORD_TRAINING' stuck at 1, in the logic of u_traceback.training_start
   note: survivor 4 (all): rtl/det_acs.sv:35: u_acs.rst stuck at 0 in 'enable | load | rst', in the logic of u_acs.u_metric_gate.enable
   note: survivor 99 (control): rtl/det_input.sv:256: '~flush_pending' stuck at 0, in the logic of u_input.state
   note: survivor 95 (control): rtl/det_input.sv:256: '~save_request | save_done' stuck at 1 in '(~save_request | save_done) & (~flush_pending | flush_done)', in the logic of u_input.state
   note: survivor 110 (control): rtl/det_coef.sv:60: u_acs.rst stuck at 0 in 'enable | load | rst', in the logic of u_coef.u_coef_gate.enable
   note: survivor 31 (all): rtl/det_input.sv:118: u_input.state[2] stuck at 0 in 'state == DRAIN_FIRST', in the logic of u_input.drain_step (Yosys's $eq, pin A, bit 2 of 3)

.. list-table:: Survivors of each draw
   :header-rows: 1

   * - Draw
     - Bench of ``b0af74c``
     - Bench of ``d53c328``
   * - default
     - none
     - none
   * - seed 1
     - 5, 92, 108, 109
     - 5, 92, 108, 109
   * - seed 3
     - 4, 99
     - 4, 99
   * - seed 4
     - 95, 110
     - 95, 110
   * - seed 6
     - 31
     - 31

No test can catch any of the nine, because none changes what the ports show
under inputs that the interface specification allows or answers. The
survivors were therefore given to formal proofs.

How the proofs work
~~~~~~~~~~~~~~~~~~~

``tests/formal/prove.sh`` takes a mutant as a patch of its RTL file (in
``tests/formal/mutants``), builds the unit as written and the mutant side by
side in a harness, and runs SBY with ``abc pdr`` (``aigsmt z3`` for the
traces, never Yices) to prove that every output of the mutant equals the
unit's in every cycle. The units around it are taken as written, in one copy
that both sides share, or are left out with their answers free. Outputs that
are equal in every cycle leave every other unit, and so every port, as it
was. The proofs rest on these conditions:

- every flop of both copies starts at zero, as in the mutant check's own
  proofs, while ``rst``, the port inputs and every answer from outside the
  harness are free in every cycle, so a reset at any time is covered,
- ``scan_en`` is held low,
- each clock gate is modelled as an enable of its flops
  (``tests/formal/ungate.py``), which is what the latch-based cell does when
  its enable settles within the cycle,
- the SRAM read data is free in every cycle and the same for both copies,
  and the bank pins of the two traceback copies are proved equal, so every
  memory content is covered,
- the traceback harness leaves the path metrics free, because they reach the
  traceback only through the best state.

No sum of 64 bits or more lies in any cone, the widest being the 12-bit path
metric, which the traceback harness cuts. ``make formal`` runs the proofs
that ended and the negative runs, in which each harness, with and without
the lemmas, is given a mutant that does change the ports (the lead check
dropped from ``accept``, or the decision write address inverted) and must
find the counterexample.

.. code-block:: none

   prove: draw1_mutant5: SBY [draw1_mutant5] summary: engine_0 (abc pdr) returned PASS
   prove: draw3_mutant99: SBY [draw3_mutant99] summary: engine_0 (abc pdr) returned PASS
   prove: draw4_mutant95: SBY [draw4_mutant95] summary: engine_0 (abc pdr) returned PASS
   prove: draw6_mutant31: SBY [draw6_mutant31] summary: engine_0 (abc pdr) returned PASS
   prove: draw1_mutant92: SBY [draw1_mutant92] summary: engine_0 (abc pdr) returned PASS
   prove: negative_input: SBY [negative_input] summary: engine_0 (abc pdr) returned FAIL
   prove: negative_input: PASS, the proof found the counterexample
   prove: negative_traceback: SBY [negative_traceback] summary: engine_0 (abc pdr) returned FAIL
   prove: negative_traceback: PASS, the proof found the counterexample

The whole target took about five minutes, 223 s of it in the proof of draw 6
mutant 31, and each of the five negative runs found its counterexample
within 5 s.

Draw 1 mutant 92 and draw 6 mutant 31 needed lemmas, which the harnesses
hold and prove along with the comparison. For mutant 92 they tie a running
flush to the end sequence's last state, in which no search runs and the best
state holds still, and they make the other registers of the two copies equal.
For mutant 31 they bound what is left of the end sequence by the gap count,
taking every flush phase at its longest (451 cycles from the flush start),
so that no sector can start and no sample can be taken before the sequence
ends. Without them ``abc pdr`` ran for two to four minutes on each without a
result, and with them it took 6 s and 223 s.

Outcome
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Draw, mutant
     - Change
     - Outcome
   * - 1, 5
     - reset value of ``lead_count`` bit 0 inverted
     - Proved with every answer from outside ``det_input`` free,
       ``make formal`` (``draw1_mutant5``).
   * - 1, 92
     - ``best`` taken in every cycle
     - Proved in the traceback harness with its lemmas, ``make formal``
       (``draw1_mutant92``).
   * - 1, 108
     - idle-phase ``decode_read`` in every flush phase
     - Listed. In the flush phases that reach the changed logic no decision
       is written, because no sector can start before the end sequence ends
       (the bound that the lemmas of draw 6 mutant 31 prove), so the read
       stays low. A run of the traceback harness with that bound as lemmas
       ended undecided at its 25-minute limit, and the lemmas were not kept.
   * - 1, 109
     - ``training_start`` taken at every trace step
     - Listed. The training start is read only by the first decode of a
       block period, right after the last training step has recorded it.
       Other trace steps change it after that read, or in a flush, after
       which the next sector's block start clears the block count before any
       decode. A run of the traceback harness with these facts and the gap
       bound as lemmas ended undecided at its 25-minute limit, and the
       lemmas were not kept.
   * - 3, 4
     - ``rst`` out of the path-metric gate's enable
     - Listed. The reset cases of R6 pass with it, and the specification,
       section Resets, gives the reason: the path metrics have no reset value
       and the next load writes them before any use.
   * - 4, 110
     - ``rst`` out of the coefficient gate's enable
     - Listed, for the same reason as draw 3 mutant 4. The cone of the
       coefficient sets runs through the branch metrics to the decisions, so
       no proof was tried.
   * - 3, 99
     - ``~flush_pending`` taken as 0 in the end sequence's exit
     - Proved in the ``det_input`` harness with the add-compare-select, the
       seed store and the traceback as written, ``make formal``
       (``draw3_mutant99``).
   * - 4, 95
     - the save term of the same exit taken as 1
     - Proved in the same harness, ``make formal`` (``draw4_mutant95``).
   * - 6, 31
     - the drain step also taken in the end sequence's last state
     - Proved in the ``det_input`` harness with its lemmas, ``make formal``
       (``draw6_mutant31``).

What was not checked
~~~~~~~~~~~~~~~~~~~~

The proofs start both copies from zeros, not from any power-up state, and
they stand on the clock-gate model above. A proof of the whole block was not
tried, and draw 1 mutants 108 and 109 and the two reset-term mutants are not
proved. The first run of draw 6 mutant 31 left the add-compare-select out of
the harness, and with ``best_valid`` free it found a case in which the search
result comes more than 512 cycles after the sector end, so that the next
sector starts while the end sequence still waits. The add-compare-select
answers two cycles after the search, so this case cannot arise in the block,
and the harness now holds it.

Proofs of draw 1 mutants 108 and 109
------------------------------------

The two traceback survivors of draw 1 are now proved equivalent to the
traceback as written. Both proofs rest on invariants of one copy of the
channel control, which close quickly, where the two-copy comparison with
the same facts as lemmas ran out at 25 minutes.

Why no test catches them
~~~~~~~~~~~~~~~~~~~~~~~~

Mutant 108 gives ``decode_read`` the idle phase's value
(``write & (blocks_done >= 3)``) in the three flush phases that do not set
it themselves: the pass, the output of the last block, and the end. Yosys
orders the case items so that every later item wins over ``FLUSH_IDLE``, and
the patch ``tests/formal/mutants/draw1_mutant108.patch`` follows that order.
The change can show only if a decision is written while a flush runs. The
last writes of a sector are the two drain steps, which come before the
search and so before the flush start. A new sector is accepted only when the
gap count, loaded with 511 at the sector end, has run out, and its first
decision is written at least nine cycles later. The flush ends at most 451
cycles after its start, which follows the sector end by a few cycles.

Mutant 109 copies every trace step into ``training_start``, not only the
training step at position 63. The training start is read only by the first
decode of a block period, in the cycle after the write at position 0. That
read needs ``blocks_done`` of at least 3, so the trace read at position 63
of the block before ran, and between the two no trace step can come. The
pass steps of a flush are the only trace steps that a write does not issue,
and the block start of the next sector clears ``blocks_done``, so three
training steps come before the next read of the training start. A channel
reset clears ``blocks_done`` too.

Neither change can be reached from the ports, so no directed test was
written.

How the proofs work
~~~~~~~~~~~~~~~~~~~

The new harness ``tests/formal/sequence_proof.sv`` holds one copy each of
``det_input``, ``det_acs``, ``det_seed`` and ``det_traceback`` as written,
under the conditions of the earlier proofs (flops start at zero, ``rst``,
the sample inputs, CTRL, the register port and the branch metrics free in
every cycle, ``scan_en`` low, clock gates as enables). The harness has no
outputs, so Yosys keeps only the control registers in the cone (38 registers
of 73 bits for the gap lemmas). ``tests/formal/prove_sequence.sh`` runs it with ``abc pdr`` and ``aigsmt
z3``, in three steps:

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Check
     - Invariant
     - Run
   * - ``0``
     - The gap lemmas of draw 6 mutant 31 (the flush left, taken at its
       longest, never exceeds the gap count, and the flush is idle outside
       the end sequence's wait state), and ``in_sector`` low while the end
       sequence runs.
     - ``prove_sequence.sh 0 pass``, proved alone.
   * - ``108``
     - No decision is written while the flush is in any phase but idle.
     - ``prove_sequence.sh 108 pass``, with the gap lemmas assumed.
   * - ``109``
     - The training start is never read when the last trace step was not a
       training step. A flop of the harness (``stale``) records the kind of
       the last trace step.
     - ``prove_sequence.sh 109 pass``, with the gap lemmas assumed.

The two-copy harness ``tests/formal/traceback_proof.sv`` then takes the gap
lemmas and the mutant's invariant as assumptions on the copy as written,
whose end sequence drives both copies (``LEMMAS=108`` and ``LEMMAS=109``).
It proves the outputs and the bank pins equal in every cycle, with the
register lemmas of draw 1 mutant 92, except that for mutant 109 the two
training starts need to be equal only while ``stale`` is low. An invariant
that holds in every reachable state of the copy as written removes no
reachable state when it is assumed, so the chain is sound. As a cross-check,
``JOINT=1 tests/formal/prove_sequence.sh 108 pass`` and ``... 109 pass``
prove each invariant along with the gap lemmas in one run, with nothing
assumed. Had the two case matches been ORed instead of ordered, the outcome
would be the same, because the idle value is 0 in every flush phase.

Results
~~~~~~~

``make formal`` on ``c04b847``, with its earlier runs, took 482 s. The new
lines:

.. code-block:: none

   prove: sequence_0: SBY 17:49:34 [sequence_0] summary: engine_0 (abc pdr) returned PASS
   prove: sequence_0: PASS, the invariant holds, 67 s
   prove: sequence_108: PASS, the invariant holds, 1 s
   prove: sequence_109: PASS, the invariant holds, 1 s
   prove: draw1_mutant108: SBY 17:49:46 [draw1_mutant108] summary: engine_0 (abc pdr) returned PASS
   prove: draw1_mutant108: PASS, equivalent at the unit's outputs
   prove: draw1_mutant109: SBY 17:49:57 [draw1_mutant109] summary: engine_0 (abc pdr) returned PASS
   prove: draw1_mutant109: PASS, equivalent at the unit's outputs
   prove: sequence_0_negative_gap: PASS, the proof found the counterexample, 1 s
   prove: sequence_108_negative_flush_write: PASS, the proof found the counterexample, 1 s
   prove: sequence_109_negative_training: PASS, the proof found the counterexample, 13 s

The table gives the times that SBY reports. The ``JOINT=1`` runs and the last
negative run were made on the same harnesses, outside ``make formal``.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 28

   * - Run
     - Expected
     - Time
     - Outcome
   * - gap lemmas alone (``sequence_0``)
     - pass
     - 66 s
     - proved
   * - invariant of 108, lemmas assumed
     - pass
     - 0 s
     - proved
   * - invariant of 109, lemmas assumed
     - pass
     - 0 s
     - proved
   * - invariant of 108 with the lemmas, ``JOINT=1``
     - pass
     - 141 s
     - proved
   * - invariant of 109 with the lemmas, ``JOINT=1``
     - pass
     - 170 s
     - proved
   * - mutant 108 against the traceback, ``LEMMAS=108``
     - pass
     - 9 s
     - proved
   * - mutant 109 against the traceback, ``LEMMAS=109``
     - pass
     - 9 s
     - proved
   * - gap count loaded with 255 (``negative_gap``), check 0
     - fail
     - 0 s
     - counterexample at step 3
   * - a decision written at the flush start (``negative_flush_write``),
       check 108
     - fail
     - 1 s
     - counterexample at step 10
   * - training step recorded at position 62 (``negative_training``),
       check 109
     - fail
     - 12 s
     - counterexample at step 206
   * - write address inverted (``negative_traceback``), ``LEMMAS=108``
       and ``109``
     - fail
     - 4 s each
     - counterexample at step 11
   * - output half of the last block inverted
       (``negative_flush_output``), ``LEMMAS=108`` and ``109``
     - fail
     - 12 and 13 s
     - counterexample at step 23
   * - training start inverted (``negative_training_start``),
       ``LEMMAS=109``
     - fail
     - 574 s
     - counterexample at step 231

The last negative run shows that the assumptions of mutant 109 still let a
wrong training start through to the comparison after three blocks. It took
nearly ten minutes, about six of them in the search and three in writing
the 231-step trace, so it is not part of ``make formal``. You can repeat it
with ``LEMMAS=109 tests/formal/prove.sh
tests/formal/mutants/negative_training_start.patch fail``.

What is still open
~~~~~~~~~~~~~~~~~~

The mutant check of sign-off still lists 108 and 109 as survivors of draw 1,
because its own proof stops after about a minute. The bench did not change,
so the draw was not run again. These proofs start from zeros and stand on
the clock-gate model, as the earlier ones do. The two reset-term mutants
(draw 3 mutant 4 and draw 4 mutant 110) remain listed and unproved.

Draws on the mended register handshake
--------------------------------------

Commit ``5b896cc`` rewrote the handshake logic of ``det_reg_port`` and
``det_regs``, which gives the draws new expressions to choose from. The
draws with seeds 1, 3, 4 and 6 ran again on a clean checkout of ``74baf5a``
(``--only mutants --seed N -j 3``, one after the other, 230 to 269 s each).
All four passed the check's bar, and the default draw, in the function check
of the same RTL, again caught 30 of 30 and 20 of 20.

.. code-block:: none

   note: survivor 109 (control): rtl/det_reg_port.sv:114: '~consume' stuck at 1 in 'ack_event & ~consume', in the logic of u_reg_port.ack_ready_q
   note: survivor 109 (control): rtl/det_traceback.sv:145: the case match for 'FLUSH_IDLE: begin' stuck at 1, in the logic of u_traceback.decode_read

.. list-table:: Survivors of each draw on the RTL of ``74baf5a``
   :header-rows: 1

   * - Draw
     - Survivors
     - Against the bench of ``d53c328``
   * - seed 1
     - 5, 92, 107, 108, 109
     - 107 and 108 are the earlier 108 and 109, renumbered; 109 is new
   * - seed 3
     - 4, 100
     - 100 is the earlier 99, renumbered
   * - seed 4
     - 95, 110
     - the same
   * - seed 6
     - 31, 109
     - 109 is the mutant of seed 1's earlier 108, which ``make formal``
       proves

Two survivors are new. Draw 6 mutant 109 is the ``FLUSH_IDLE`` case match
that ``make formal`` proves equivalent as ``draw1_mutant108``.

Draw 1 mutant 109 drops ``~consume`` from the next state of
``ack_ready_q``, the flag that delays each acknowledge by one ``reg_clk``
cycle. The flag is then also set in the edge that delivers, drops or repeats
an acknowledge. After a delivery or a drop that changes nothing, because the
next acknowledge can only follow a new request, and the edge that accepts it
clears the flag again. After a repeat, whose edge is the last one of the
channel reset at the port, the port's clock gate can close with the flag
set, and the repeat's acknowledge is then delivered one cycle early, without
the extra cycle that would hold it back from a second channel reset.

Commit ``72fa778`` added a sweep of both resets falling together across a
write's acknowledge, written for a case that the first analysis of this
mutant named, and a check of a doubled ``reg_ack`` in the first edges of a
port reset. Both pass on the design and on the mutant: the cleared toggle
reaches the port together with the clear flag, which masks the delivery. No
document bounds how soon an acknowledge may come, and the interface's row
for a late fall of ``rst_n`` counts from the edge at which ``reg_ack``
rises, so a second reset against the earlier acknowledge gives an outcome
that the row allows for that edge. The ports therefore show nothing that the
interface forbids, and the mutant stays a survivor. Only the specification's
statement that read data is stable for three ``reg_clk`` cycles before it is
captured fails under it, and that is not visible at the ports. No proof
covers ``det_reg_port``.
