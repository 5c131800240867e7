module framer
  import inbound_tx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // stream FIFO head
  input  logic        rd_valid,
  input  logic [1:0]  rd_kind,
  input  logic [31:0] rd_data,
  output logic        rd_ready,
  input  logic        bb_side_reset,

  // schedule settings
  input  logic [31:0] cfg_resp_delay,
  input  logic [15:0] cfg_path_trim,
  input  logic [15:0] loop_delay,
  input  logic        loop_valid,

  // burst settings, sampled at burst_open
  input  logic [7:0]  cfg_spread,
  input  logic [10:0] cfg_seed_i,
  input  logic [10:0] cfg_seed_q,

  // servo
  input  logic        burst_open,
  input  logic        burst_end,
  output logic        epoch_valid,
  output logic [27:0] epoch_start,
  output logic [3:0]  epoch_phase,
  output logic [1:0]  full_halves,
  output logic        msg_open,
  output logic        framer_busy,

  // events
  output logic        ev_msg_error,
  output logic        ev_msg_discarded,

  // chips to the interpolator
  output logic        chip_valid,
  output logic        chip_neg_i,
  output logic        chip_neg_q
);

  typedef enum logic [1:0] {
    STORE_IDLE,
    STORE_WRITE,
    STORE_DROP,
    STORE_DISCARD
  } store_state_t;

  // t1 and f are read straight from E + R - P - ADJUST, which works because
  // ceil(A / 16) = floor((A + 15) / 16) and 16 ceil(A / 16) - A = ~(A - ADJUST) mod 16
  localparam int ADJUST = 16 * FIRST_CHIP_CENTRE - 15;

  store_state_t store_state;
  logic         store_half;
  logic [7:0]   store_count;
  logic [1:0]   half_full;
  logic [6:0]   half_last [2];
  logic         oldest;
  logic [1:0]   full_next;
  logic         oldest_next;

  logic         pop;
  logic         both_full;
  logic         free_half;
  logic         store_write;
  logic         write_half;
  logic [6:0]   write_index;
  logic         complete;
  logic         restart;

  logic         epoch_load;
  logic         epoch_high;
  logic [31:0]  epoch_sum;
  logic [17:0]  epoch_adjust;
  logic [1:0]   epoch_carry;
  logic [15:0]  resp_high;
  logic [16:0]  path_delay;
  logic [17:0]  low_sum;

  logic         sending;
  logic         send_half;
  logic         fetch;
  logic         data_left;
  logic [4:0]   cycle_count;
  logic [7:0]   spread;
  logic [7:0]   chip_count;
  logic [4:0]   bit_index;
  logic [6:0]   word_index;
  logic [10:0]  code_i;
  logic [10:0]  code_q;
  logic         data_bit;

  logic         buf_req;
  logic         buf_write;
  logic [7:0]   buf_addr;
  logic [31:0]  buf_rdata;

  // stream side
  assign rd_ready = !fetch && !epoch_load && !epoch_high && !epoch_valid && !bb_side_reset;
  assign pop = rd_valid && rd_ready;
  assign both_full = half_full == 2'b11;
  assign free_half = half_full[0];

  always_comb begin
    store_write = 1'b0;
    write_half = store_half;
    write_index = store_count[6:0];
    complete = 1'b0;
    restart = 1'b0;
    if (pop) begin
      case (rd_kind)
        KIND_START: begin
          restart = store_state == STORE_WRITE || !both_full;
          store_write = restart;
          write_index = '0;
          if (store_state != STORE_WRITE) begin
            write_half = free_half;
          end
        end
        KIND_MSG: begin
          store_write = store_state == STORE_WRITE && !store_count[7];
        end
        KIND_LAST: begin
          store_write = store_state == STORE_WRITE && !store_count[7];
          complete = store_write;
        end
        default: ;
      endcase
    end
  end

  // message store
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_state <= STORE_IDLE;
      store_half <= 1'b0;
      store_count <= '0;
      ev_msg_error <= 1'b0;
      ev_msg_discarded <= 1'b0;
    end else begin
      ev_msg_error <= 1'b0;
      ev_msg_discarded <= 1'b0;
      if (bb_side_reset) begin
        ev_msg_error <= store_state == STORE_WRITE;
        store_state <= STORE_IDLE;
      end else if (pop) begin
        case (rd_kind)
          KIND_START: begin
            ev_msg_error <= store_state == STORE_WRITE;
            if (restart) begin
              store_state <= STORE_WRITE;
              store_half <= write_half;
              store_count <= 8'd1;
            end else begin
              store_state <= STORE_DISCARD;
              ev_msg_discarded <= 1'b1;
            end
          end
          KIND_MSG, KIND_LAST: begin
            case (store_state)
              STORE_IDLE: begin
                ev_msg_error <= 1'b1;
              end
              STORE_WRITE: begin
                if (store_count[7]) begin
                  ev_msg_error <= 1'b1;
                  store_state <= STORE_DROP;
                end else if (complete) begin
                  store_state <= STORE_IDLE;
                end else begin
                  store_count <= store_count + 8'd1;
                end
              end
              STORE_DISCARD: begin
                if (rd_kind == KIND_LAST) begin
                  store_state <= STORE_IDLE;
                end
              end
              default: ;
            endcase
          end
          default: ;
        endcase
      end
    end
  end

  // complete halves in order of completion
  always_comb begin
    full_next = half_full;
    oldest_next = oldest;
    if (burst_end) begin
      full_next[send_half] = 1'b0;
      oldest_next = !send_half;
    end
    if (complete) begin
      full_next[store_half] = 1'b1;
      if (!full_next[!store_half]) begin
        oldest_next = store_half;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_full <= '0;
      oldest <= 1'b0;
    end else begin
      half_full <= full_next;
      oldest <= oldest_next;
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      half_last[store_half] <= store_count[6:0];
    end
  end

  assign full_halves = {1'b0, half_full[0]} + {1'b0, half_full[1]};
  assign msg_open = store_state == STORE_WRITE;

  // epoch arithmetic, spread over two cycles so that no adder exceeds 18 bits
  assign path_delay = {cfg_path_trim[15], cfg_path_trim} + (loop_valid ? {loop_delay[15], loop_delay} : 17'h0);
  assign low_sum = {2'b00, epoch_sum[15:0]} + {2'b00, cfg_resp_delay[15:0]} + {2'b00, epoch_adjust[15:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_load <= 1'b0;
      epoch_high <= 1'b0;
      epoch_valid <= 1'b0;
    end else begin
      epoch_load <= pop && rd_kind == KIND_EPOCH;
      epoch_high <= epoch_load;
      epoch_valid <= epoch_high;
    end
  end

  always_ff @(posedge clk) begin
    if (pop && rd_kind == KIND_EPOCH) begin
      epoch_sum <= rd_data;
      epoch_adjust <= -18'(ADJUST) - {path_delay[16], path_delay};
    end
    if (epoch_load) begin
      epoch_sum[15:0] <= low_sum[15:0];
      epoch_carry <= low_sum[17:16];
      resp_high <= cfg_resp_delay[31:16];
    end
    if (epoch_high) begin
      epoch_sum[31:16] <= epoch_sum[31:16] + resp_high + {{14{epoch_adjust[17]}}, epoch_adjust[17:16]} + 16'(epoch_carry);
    end
  end

  assign epoch_start = epoch_sum[31:4];
  assign epoch_phase = ~epoch_sum[3:0];

  // chip generator, chip 0 is loaded five edges after burst_open and each
  // further chip 30 edges later, one edge before the interpolator takes it
  assign data_bit = buf_rdata[bit_index];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending <= 1'b0;
      send_half <= 1'b0;
      fetch <= 1'b0;
      data_left <= 1'b0;
      cycle_count <= '0;
      chip_valid <= 1'b0;
    end else begin
      fetch <= 1'b0;
      if (burst_open) begin
        sending <= 1'b1;
        send_half <= oldest;
        fetch <= 1'b1;
        data_left <= 1'b1;
        cycle_count <= 5'(CHIP_SAMPLES - 4);
        chip_valid <= 1'b0;
      end else if (sending) begin
        cycle_count <= (cycle_count == 5'(CHIP_SAMPLES - 1)) ? 5'd0 : cycle_count + 5'd1;
        if (cycle_count == 5'(CHIP_SAMPLES - 1)) begin
          chip_valid <= data_left;
          if (!data_left) begin
            sending <= 1'b0;
          end else if (chip_count == spread && bit_index == 5'd0) begin
            if (word_index == half_last[send_half]) begin
              data_left <= 1'b0;
            end else begin
              fetch <= 1'b1;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (burst_open) begin
      spread <= cfg_spread;
      code_i <= cfg_seed_i;
      code_q <= cfg_seed_q;
      chip_count <= '0;
      bit_index <= 5'd31;
      word_index <= '0;
    end else if (sending && data_left && cycle_count == 5'(CHIP_SAMPLES - 1)) begin
      chip_neg_i <= data_bit ^ code_i[10];
      chip_neg_q <= data_bit ^ code_q[10];
      code_i <= {code_i[9:0], code_i[10] ^ code_i[9] ^ code_i[8] ^ code_i[7] ^ code_i[6] ^ code_i[0]};
      code_q <= {code_q[9:0], code_q[10] ^ code_q[8] ^ code_q[7] ^ code_q[4] ^ code_q[3] ^ code_q[2] ^ code_q[1] ^ code_q[0]};
      if (chip_count == spread) begin
        chip_count <= '0;
        bit_index <= bit_index - 5'd1;
        if (bit_index == 5'd0) begin
          word_index <= word_index + 7'd1;
        end
      end else begin
        chip_count <= chip_count + 8'd1;
      end
    end
  end

  // message buffer, the burst's word fetch takes the port from the stream
  always_comb begin
    buf_req = fetch || store_write;
    buf_write = !fetch;
    buf_addr = fetch ? {send_half, word_index} : {write_half, write_index};
  end

  sram_256x32 u_buf (
    .clk   (clk),
    .rst_n (rst_n),
    .req   (buf_req),
    .write (buf_write),
    .addr  (buf_addr),
    .wdata (rd_data),
    .rdata (buf_rdata)
  );

  assign framer_busy = rd_valid || msg_open || epoch_load || epoch_high || epoch_valid || sending || ev_msg_error || ev_msg_discarded;

endmodule
