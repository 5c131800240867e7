inbound_tx beside the derivative (run keep-1)
============================================

The derivative's configuration touched files that inbound_tx shares: the package (a guarded override of PD_TAPS whose default stays 2), the Makefile (LEVEL, with inbound_tx's recipes and stage settings unchanged), and the project's check scripts (the level's defines, the tap-depth checks, a gain-macro expectation in the floorplan check). No flow stage script changed. Run keep-1 shows that inbound_tx still signs off as at release 1.2.

Run keep-1 was ``make signoff RUN=keep-1`` at 8 threads in a fresh checkout of commit d4bdf29 beside the locked limits, from an empty build folder, with no --record, in 7,195 s. It ran beside run pd3-route-1, whose build folder is separate (build/pd3).

- Synthesis: the netlist's checksum without Yosys's source-location attributes (scripts/netlist_sum.sh) is 3329f67e8a21e2d533e1aa7824f1ff36b225331a80fc69946e517af2f1ef512a, release 1.2's; the raw files differ only in those attributes, which name the checkout's folder.
- The whole sign-off run: SIGNOFF PASS inbound_tx, 30 passed (not applicable: frozen, rebuilt, levels, faults), the record check comparing 18 of 18 items with runs/signoff.csv (route-20's figures).
- Every one of sign-off's 100 figures in report.json equals release 1.2's but the RTL simulation's run time (19.2 against 17.1 s).
- The project's checks: 10 passed, 0 failed (clock report, clock_report_bad, gated share, floorplan, floorplan_final and its bad input, scan shift, latency, four-state).
- The final DEF, the LEF view, the clock report and the layout picture are byte for byte release 1.2's (run release-1.2). The GDS differs in bytes; it was not compared shape by shape.

Report: runs/reports/make_signoff_keep1.txt. Inbound_tx's figures and release 1.2 stand unchanged, and runs/signoff.csv keeps route-20's record.
