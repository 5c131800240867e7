release,commit,run,make signoff verdict,--release verdict,open rows,record
1.0,903a0ad,route-4,SIGNOFF OPEN (slack; clocks; electrical),SIGNOFF FAIL (slack; clocks; electrical),4,runs/release-1.0.rst
1.1,76a5270,release-1.1,SIGNOFF PASS (30 passed; record compared 18 of 18),SIGNOFF PASS (30 passed),0,runs/release-1.1.rst
1.2,401af09,release-1.2,SIGNOFF PASS (30 passed; record compared 18 of 18),SIGNOFF PASS (30 passed),0,runs/release-1.2.rst
2.0 inbound_tx,8c6be0e,release-2.0,SIGNOFF PASS (30 passed; record compared 18 of 18),SIGNOFF PASS (30 passed),1 project row (clock_report),runs/release-2.0.rst
2.0 inbound_tx_pd3,8c6be0e,release-2.0-pd3,SIGNOFF PASS (30 passed; record compared 18 of 18),SIGNOFF PASS (30 passed),1 project row (clock_report_pd3),runs/release-2.0.rst
2.1 inbound_tx,547b22d,release-2.1,SIGNOFF PASS (30 passed; record compared 18 of 18),SIGNOFF PASS (30 passed),0,runs/release-2.1.rst
2.1 inbound_tx_pd3,547b22d,release-2.1-pd3,SIGNOFF PASS (30 passed; record compared 18 of 18),SIGNOFF PASS (30 passed),0,runs/release-2.1.rst
2.2 inbound_tx,2ffed6f,release-2.2,"SIGNOFF PASS (release 2.1: 30 passed, record compared 18 of 18; ECO iq_swap: 31 passed, record compared 18 of 18)",SIGNOFF PASS (31 passed),1 project row (iq_swap_mutant_count),runs/release-2.2.rst
2.2 inbound_tx_pd3,2ffed6f,release-2.2-pd3,"SIGNOFF PASS (release 2.1: 30 passed, record compared 18 of 18; ECO iq_swap: 31 passed, record compared 18 of 18)",SIGNOFF PASS (31 passed),1 project row (iq_swap_mutant_count; inbound_tx only),runs/release-2.2.rst
