Clock tree at TAPS 4
====================

The tree was built on ``3_chains.odb`` by ``make cts`` (``flow/cts.tcl``)
with both corners loaded (SS and FF, the fakeram views in both). Three runs
decided the script.

SRAM clock pins
---------------

The SRAM clock pins are taken off ``clk`` before the tree is built. In the
first run they were then joined to the nearest leaf net of the ungated
register tree. Those leaves sit up to 68 um from the decision banks, and
with the 25 fF clock pin on them the latest bank was clocked at 602.5 ps at
SS, about 150 ps after the mean of the flops:

.. code-block:: none

          602.5 network latency u_traceback.u_bank2.u_ram/clk

Each SRAM now gets its own ``BUFx12`` beside the clock pin, driven from the
net ahead of the nearest leaf buffer. A ``BUFx4`` there still left the banks
50 to 70 ps late at SS. With the ``BUFx12`` they arrive 24 to 48 ps after
the mean of the flops.

scan_en into reg_clk
--------------------

The first run also reported -217 ps at SS on ``scan_en`` into the ``SE``
pins of the register port (``u_reg_port.u_gate_rdata.u_icg/SE``). The
``scan_en`` budget counts from the mean ``clk`` arrival, about 450 ps once
the tree is built, and that delay counts against the one-period bound on
the ``clk`` to ``reg_clk`` crossing. ``scan_en`` is held by case analysis in
both sign-off modes, so the path exists only in the flow, where the enable is
left free for hold repair on the shift paths. The stages after the tree now
drop it with ``set_false_path -from scan_en -to reg_clk`` when they read the
constraints.

Clustering
----------

The same tree was built with the default clustering and with clusters of at
most 12 flops within 20 um, and timed with the clock wires on M5.

.. list-table:: Register clock arrival at SS, before repair
   :header-rows: 1

   * - Clustering
     - Mean (ps)
     - Earliest (ps)
     - Latest (ps)
     - Skew (ps)
   * - default
     - 474.7
     - 422.2
     - 512.9
     - 90.7
   * - 12 flops, 20 um
     - 451.4
     - 427.1
     - 483.9
     - 56.8

Result
------

.. code-block:: none

   cts: after the tree
   cts: setup WNS -87.8 ps, TNS -21513.9 ps at SS, hold WNS -54.4 ps at FF
   cts: after repair
   cts: setup WNS 1.0 ps, TNS 0.0 ps at SS, hold WNS 6.3 ps at FF
   cts: clk at ss, insertion delay 450.1 ps (mean), 424.8 to 483.6 ps, skew 58.9 ps, port registers within 33.6 ps of the mean
   cts: clk at ff, insertion delay 233.4 ps (mean), 218.0 to 255.8 ps, skew 37.8 ps, port registers within 22.4 ps of the mean
   cts: reg_clk at ss, insertion delay 192.0 ps (mean), 176.8 to 196.6 ps, skew 19.8 ps, port registers within 8.8 ps of the mean

.. list-table:: Timing, estimated from placement
   :header-rows: 1

   * - Database
     - Setup WNS at SS (ps)
     - Setup TNS at SS (ps)
     - Hold WNS at FF (ps)
     - Area (um2)
   * - ``3_chains.odb``, ideal clocks
     - -13.9
     - -150.1
     - not timed
     - 11,280
   * - ``4_cts.odb``, before repair
     - -87.8
     - -21,513.9
     - -54.4
     - 11,280
   * - ``4_cts.odb``, after repair
     - +1.0
     - 0.0
     - +6.3
     - 11,286

The second run ended in its own report with ``invalid command name
"all_fanout"`` after the repair had finished, so it wrote no database. The
report now uses ``get_fanout`` and ``get_fanin``, and the third run wrote
``4_cts.odb`` with the figures above.

Open: the port registers sit up to 33.6 ps from the mean ``clk`` arrival at
SS, against 30 ps or 5% of the period at sign-off. The SRAM figures rest on
the typical-only fakeram views and are estimates. ``report_clock_skew``
measures against the clock gates, which arrive early by design, so the skew
above is taken over register clock pins only.
