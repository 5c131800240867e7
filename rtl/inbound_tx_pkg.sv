package inbound_tx_pkg;

  // predistorter memory depth, 2 to 4: 2 unless the build defines
  // INBOUND_TX_PD_TAPS (inbound_tx_pd3 gives 3)
`ifdef INBOUND_TX_PD_TAPS
  parameter int PD_TAPS = `INBOUND_TX_PD_TAPS;
`else
  parameter int PD_TAPS = 2;
`endif

  parameter int SCAN_CHAINS = 8;

  // stream word kinds
  localparam logic [1:0] KIND_MSG   = 2'd0;
  localparam logic [1:0] KIND_START = 2'd1;
  localparam logic [1:0] KIND_LAST  = 2'd2;
  localparam logic [1:0] KIND_EPOCH = 2'd3;

  // schedule
  localparam int TX_LEAD = 64;
  localparam int CHIP_SAMPLES = 30;
  localparam int PD_LATENCY = 10;

  // the first chip centre lies 120 samples after the first sample, and
  // burst_open leads the first DAC sample by 20 cycles
  localparam int FIRST_CHIP_CENTRE = 4 * CHIP_SAMPLES;
  localparam int OPEN_LEAD = 20;

endpackage
