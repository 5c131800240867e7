include = "signoff/inbound_tx_pd3.limits.toml"
design = "design_pd3.json"

[files]
synth = "build/pd3/1_synth.v"
odb = "build/pd3/8_final.odb"
gds = "build/pd3/8_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[timing.port]]
name = ["time_sync"]
input_ns = [0.0, 4.0]

# shift mode keeps the functional budgets, counted from the mean arrival
[[timing.port]]
name = ["bb_*", "reg_*"]
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["dac_*"]
modes = ["shift"]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["adc_*"]
modes = ["shift"]
input_ns = [0.8, 3.7]

# tester budget on each side of a chain, in both modes
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis, and the RTL ties scan_out low"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_dac_n", "rst_adc_n", "rst_bb_n"]
modes = ["func"]
reason = "each reset port is sampled only by its domain's two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_rst_dac.stage2"]
to = ["u_bb_rx.u_rd_up_bb.*"]
reason = "the clk_dac reset level clears both stages of the clk_bb copy of rd_up, whose data is 0 whenever that reset is released, so bb_ready falls as the clk_dac domain enters reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_dac.stage2*", "u_rst_adc.stage2*"]
reason = "the clk_dac and clk_adc reset levels, each sampled by the other side of the rate-matching fifo, which gives adc_side_reset on clk_dac"

# stream input fifo
[[crossing]]
scheme = "synchroniser"
from = ["u_bb_rx.*wr_gray*", "u_bb_rx.*rd_gray*"]
reason = "gray write and read pointers of the stream fifo, one bit changes per word"

[[crossing]]
scheme = "synchroniser"
from = ["u_bb_rx.wr_up*", "u_bb_rx.wr_echo*", "u_bb_rx.rd_up*", "u_bb_rx.rd_echo*"]
gated_by = ["u_rst_dac.stage2"]
reason = "link levels of the stream fifo and their echoes, where the clk_dac copy of wr_up gives bb_side_reset. The clk_dac reset clears the clk_bb copy of rd_up at once, and rd_up stays low from then until the handshake, so the release leaves that copy at 0"

[[crossing]]
scheme = "qualified"
from = ["u_bb_rx.store*"]
reason = "fifo words, read on clk_dac only once the synchronized write pointer shows them"

# register port
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.req_line*", "u_reg_port.ack*", "u_reg_port.bb_up*", "u_reg_port.bb_echo*", "u_reg_port.dac_up*", "u_reg_port.dac_echo*"]
reason = "four-phase request and acknowledge, and the link levels of both sides with their echoes"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.host_*", "u_reg_port.answer_*"]
reason = "address, write data and direction are held from request to acknowledge, and read data and error from acknowledge until the request falls"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.irq_level*"]
reason = "interrupt level, a register output, synchronized to clk_bb for reg_irq"

# rate-matching fifo
[[crossing]]
scheme = "synchroniser"
from = ["u_adc_port.wr_ptr*"]
reason = "write pointer msb, synchronized from the rising and from the falling clk_dac edge, whose wrap the read side tracks on the copy that the FB_PHASE in effect since the last re-centre selects"

[[crossing]]
scheme = "qualified"
from = ["u_adc_port.entry*"]
reason = "fifo entries, read S entries behind the write pointer as the tracked msb wrap places the read pointer"

[power]
workload = "test=workload"

# runs beside the locked bench
[[extra_bench]]
top = "inbound_tx_survivor_tb"
files = ["tests/survivor_tb.sv"]
plusargs = ["+test=gain_tables", "+test=access_after_dac_reset", "+test=access_after_bb_reset", "+test=pass_at_burst_window", "+test=capture_after_adc_reset", "+test=loopback_lag", "+test=gain_reads_after_pass", "+test=access_behind_bursts", "+test=stream_across_dac_reset", "+test=queue_across_dac_reset", "+test=access_after_cut_table_read", "+test=access_under_time_sync_train", "+test=held_time_sync"]
