Release 1.0
===========

Release 1.0 of inbound_tx is the build of run route-4 (runs/route-4.rst): one make signoff from an empty build folder in a fresh checkout of commit 903a0ad beside the locked limits, RTL of commit 8cd7f8f. The design is not signed off.

What was built: synthesis to routing, the routed ECO (one pass), fill, GDS, the views and the hand-off folder (GDS with filler cells, LEF, Liberty at the slow, typical and fast corners each in a session of its own, the netlist with supply pins, SPEF for the patterns rules at nominal, slow and fast scaling and for the kit's min, nom and max rules, the SDC of both modes, the scan chains, the per-region clock report and a manifest). The hand-off read back in KLayout and OpenSTA (READBACK PASS: 19 read, runs/reports/readback_route4.txt); the manifest names run route-4, commit 903a0ad and the final database's sha256 (runs/reports/manifest_route4.txt).

Verdicts on that build:

.. code-block:: text

   make signoff (whole run)   SIGNOFF OPEN inbound_tx (not signed off): 26 passed; open: slack, clocks, electrical
   signoff ... --release      SIGNOFF FAIL inbound_tx (not signed off): 27 passed; failed: slack, clocks, electrical (630 s)

The release run holds every open item as a failure, as its bars require, and notes that the kit's extra rules were not run for a release over 10,000 cells (runs/reports/release_route4.txt). Its record check compared the figures with runs/signoff.csv and passed.

Open rows (signoff/pending): slack (setup -0.404 ns on 9 endpoints), clocks (clk_adc port skew 0.525 ns, clock-pin slew 345 ps at the typical corner), electrical (10 capacitance pins, 146 ports without a buffer) and the project's clock report (clk_dac insertion 2.366 to 2.881 ns, clk_adc skew 0.803 ns).

Not in the release: the second ECO pass of run route-5, which runs on the same routed database; its first try stopped at the hand-off read-back (runs/handoff-route5.rst), and it was not taken through sign-off before this release.

The tag v1.0 stands on commit 903a0ad, the commit that route-4 built, so that a checkout of the tag rebuilds the release; this record and the README that give its figures came after it.
