Weak drivers read on the routed extraction
==========================================

Run eco-4 ran the last ECO pass of commit d182fd4's flow/eco.tcl once, at 4 threads, on run tx-route-2's second-pass database and its extraction (7_eco2.odb, 7_eco2_slow.spef and 7_eco2_fast.spef of the flow of commit ef1b782), in a scratch build folder: ``ECO_IN=7_eco2 ECO_OUT=7_eco3 ECO_FINAL=1 openroad -threads 4 flow/eco.tcl``. It took 1,588 s.

The cause
---------

In tx-route-2 the second pass read -0.108 ns at its start, -0.036 ns on its own estimate after its repair, and -2.701 ns once its routes were extracted. The weak-driver step reported no driver in either pass, and the last pass left it out. The step searched the failing paths after repair_design and the capacitance step had buffered their nets. From then on the resizer timed those nets on their placement estimate, which takes the straight way across u_interp.u_taps1, so no output on a failing path showed more than 0.35 ns of slew. On the extraction the same path had four drivers over that slew. repair_design's own fanout17638 was a buf_1, picked on that estimate, and the extraction read 0.40 pF on its net. The nets from window_neg_i[7] at y 1,455 um to the adder stages at y 1,750 um carry 0.25 to 0.38 pF of wire over 390 to 600 um of bounding box, so they run round the macro.

The fix
-------

Each pass now finds the weak drivers on the routed extraction before any repair. It strengthens them in every pass, the last one too: a buf_1, buf_2 or buf_4 becomes a buf_8 even where its net was buffered, and another gate gets a buf_8 beside it. The ECO no longer adds buf_1. Each pass is then timed on the extraction of its own routes, made in a session of its own. It hands on its routes only when their worst setup is no worse than at its start and they add no hold miss; otherwise it hands on its input. The clock pads and the MSB stage moves go with the first pass that a database meets, marked in the database, so that a pass that hands on its input leaves them to the next. scripts/eco_passes.py reads the three slacks of each pass and the verdict. It fails on its bad case, a second pass that would have handed on tx-route-2's -2.701 ns ("handed on routed setup -2.701 ns, below its start's -0.108 ns").

The run
-------

From the pass's report (runs/reports/eco_eco4.txt):

.. code-block:: text

   weak driver place14991/X: 0.974 ns slew, sg13g2_buf_2
   weak driver fanout17421/X: 1.953 ns slew, sg13g2_buf_1
   weak driver fanout17638/X: 2.529 ns slew, sg13g2_buf_1
   weak driver _088098_/X: 0.817 ns slew, sg13g2_and2_2
   weak drivers on failing setup paths: 4, 3 buffers upsized, 1 gates given a buf_8
   handed on: routed setup 0.017 ns from -2.701 ns at the start, hold 0.053 ns from 0.055 ns

.. list-table::
   :header-rows: 1

   * - clk_dac setup, slow corner
     - tx-route-2's last pass
     - eco-4
   * - at the start (7_eco2's extraction)
     - -2.701 ns
     - -2.701 ns
   * - on the estimate after the electrical repair
     - +0.035 ns
     - +0.035 ns
   * - on the estimate after the timing repair
     - not logged
     - +0.035 ns
   * - routed
     - -1.701 ns on sign-off's extraction (the flow did not time its routes)
     - +0.017 ns on the pass's own extraction

Hold stays at +0.053 ns at the fast corner. The detailed route left no violation after one antenna round.

What went unchecked
-------------------

The scratch database was written by the flow before the first-pass mark existed, so this run made the first-pass steps again: it moved the MSB's two first stages 71 and 73 um to u_adc_port.wr_ptr[2], which the earlier first pass had already moved there. The run's database did not go on to the finish stage or to sign-off, so its +0.017 ns is the flow's own extraction, not sign-off's. Runs tx-route-3 and pd3-route-4 take the whole flow through sign-off.
