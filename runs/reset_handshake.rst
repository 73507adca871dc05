Register handshake across resets
================================

Two faults of the register handshake showed when a reset met it, at every
``TAPS`` and at the functional clocks, with each reset held for its minimum
length.

An access in flight when ``rst_n`` fell was carried out before the channel
reset and its effect lost. ``det_regs`` serves an access as soon as the
request toggle has crossed and toggles the acknowledge at once, while
``rst_n`` reaches ``rst`` two ``clk`` edges after the pin. An access whose
toggle arrived inside those two edges, and every access already served
whose acknowledge was still crossing to ``reg_clk``, was acknowledged, and
the reset then cleared CTRL and STATUS. A CTRL write of 0x60 read back 0x21,
a CTRL read returned the value from before the reset, and a STATUS read
returned error bits that the reset then cleared.

A channel reset overlapping the last few ns of a port reset ran the last
access again and raised ``reg_ack`` with no request. Each side judged "both
resets" from its own synchronized copy of the other side's reset. The
channel side still saw the port reset when its own reset took effect and
cleared its acknowledge toggle. The port saw the channel reset only after
its own reset had ended and kept its request toggle. The toggles then
differed: the port took the cleared toggle as an acknowledge, and after its
16-cycle hold the channel side served the captured access again.

Tests
-----

The bench run ``test=reset_handshake`` (commit ``5fa1ea6``) sweeps
``rst_n`` from 6 ns before to 25 ns after the accepting edge of a CTRL
write, a CTRL read and a STATUS read, in 0.25 ns steps (125 trials each),
and the fall of ``rst_n`` 0 to 20 ns before the end of ``reg_rst_n``, in
0.25 ns steps over six random phases, with the port idle and with a CTRL
write cut by the port reset (486 trials each). On the RTL of ``5fa1ea6``
the run failed, and the ten other runs passed:

.. code-block:: none

   BENCH FAIL reset_handshake at 4658.870 ns (clk cycle 4370): CTRL write, rst_n at 4572.120 ns (0.750 ns from the accepting edge, -14.250 ns from reg_ack): CTRL read back 00000021, expected 00000060 as after the reset
   BENCH FAIL reset_handshake at 9358.870 ns (clk cycle 8779): CTRL read, rst_n at 9272.120 ns (0.750 ns from the accepting edge, -14.250 ns from reg_ack): read 00000031, expected 00000021 as after the reset
   BENCH FAIL reset_handshake at 14659.736 ns (clk cycle 13752): reg_ack at 14656.370 ns with reg_req low, port idle; reg_rst_n 14620.240 to 14640.253 ns, rst_n 14639.723 to 14659.736 ns
   BENCH FAIL reset_handshake at 14728.870 ns (clk cycle 13817): CTRL after resets overlapping by 0.530 ns, port idle: read 00000050 from 001, expected 00000021 (mask ffffffff)
   BENCH FAIL reset_handshake at 15698.870 ns (clk cycle 14727): CTRL after resets overlapping by 0.780 ns, write cut: read 00000061 from 001, expected 00000021 (mask ffffffff)
   BENCH FAIL reset_handshake: 22 failures

A sweep stops after two failing trials, so that both parts fit under the
bench's limit of failures. A build of the same bench that does not stop
failed every access kind for falls from 0.5 to 4.75 ns after the accepting
edge (``reg_ack`` then came 15 ns after it), and the overlap sweep for
overlaps of 0.5 to 7.25 ns, in 55 of the 486 idle trials and 78 of the 486
cut ones.

Fix
---

Commit ``5b896cc`` changes ``det_reg_port`` and ``det_regs``:

- The port synchronizes ``rst_n`` by two ``reg_clk`` flops of its own. It
  delivers each acknowledge one cycle after the toggle arrives and holds it
  back while it sees ``rst_n`` low. When it sees ``rst_n`` high again it
  toggles the request once more from the captured registers and
  acknowledges only that repeat. The channel side's 16-cycle hold keeps the
  acknowledge of any access served after the reset from arriving first.
- Only the channel side judges both resets. It clears its acknowledge
  toggle and raises a flag that stays up until its hold ends, and the port
  clears its request toggle when it sees the flag. The port's own
  both-resets clear and the channel reset flag are gone.

A fall of ``rst_n`` in the last two ``reg_clk`` cycles before ``reg_ack``
reaches the port's synchronizer too late. The access then counts as finished
before the reset, and the interface gives that window a row of its own.
Commit ``c6424cf`` holds the bench to it: a fall more than 0.1 ns before the
boundary needs the post-reset outcome, one more than 0.1 ns after it the
pre-reset outcome.

Results
-------

On the RTL of ``c6424cf``, ``signoff run signoff/lakebed_det.toml --only
lock,design,bench`` passed all 11 runs, with ``reg_ack`` 20 ns after the
accepting edge in every trial of the first sweep:

.. code-block:: none

   reset_handshake: CTRL write windows: post required 64, either 1 (post 0, pre 1), pre required 60
   reset_handshake: CTRL write rst_n from the accepting edge: latest post-reset outcome 9.750 ns, earliest pre-reset outcome 10.030 ns
   reset_handshake: CTRL read windows: post required 64, either 1 (post 0, pre 1), pre required 60
   reset_handshake: STATUS read windows: post required 64, either 1 (post 0, pre 1), pre required 60
   reset_handshake: 486 trials of overlapping resets, port idle
   reset_handshake: 486 trials of overlapping resets, CTRL write cut

.. list-table::
   :header-rows: 1

   * - Case
     - RTL of ``5fa1ea6``
     - RTL of ``5b896cc``
   * - ``rst_n`` across an access, falls that must give the post-reset
       outcome
     - fail from 0.5 to 4.75 ns after acceptance
     - pass, up to 9.75 ns after acceptance
   * - Overlapping resets, port idle
     - 55 of 486 trials fail
     - 486 pass
   * - Overlapping resets, CTRL write cut
     - 78 of 486 trials fail
     - 486 pass
   * - Acceptance to ``reg_ack`` in the sweep
     - 15 ns
     - 20 ns

The run takes 0.84 s of the bench's 2.4 s on RTL. ``signoff run ...
--only lock,design,bench,coverage,mutants -j 4`` on the RTL of ``5b896cc``
with this bench passed: coverage 99.62% of lines and 99.26% of branches,
mutants 30 of 30 and 20 of 20 caught. The four-state reset check passed, and
failed as it should without a reset. An earlier form of the mend left the
port's toggles without a reset value, and that check then found ``reg_ack``
unknown after reset, which is why the channel side's flag clears them.

With ``deliver`` no longer waiting its extra cycle, in a copy of the
repository, the run failed 19 times: a reset just after acceptance then let
the held acknowledge and the repeat both reach ``reg_ack``, and the reads
returned pre-reset data.

Not checked
-----------

The RTL simulation resolves the synchronizers' first flops at once. In
silicon a late-resolving flop moves the boundary of the late-fall window,
and the decision that ends a channel reset at the port, by one ``reg_clk``
cycle. At the functional clocks the 16-cycle hold leaves at least 13 ns between
the edge whose sample of the acknowledge that decision uses and the
earliest acknowledge of an access served after the reset, and one late
cycle takes 5 ns of it. The bench does not model metastability, and no
proof covers the handshake.
