module aud_coef_mem (
  input  logic        clk,
  input  logic        rst_sync_n,

  input  logic        coef_hold,
  output logic        coef_reg_busy,
  input  logic        coef_rd_en,
  input  logic [7:0]  coef_rd_addr,
  output logic [63:0] coef_rd_data,

  input  logic        cm_req,
  input  logic        cm_we,
  input  logic [8:0]  cm_addr,
  input  logic [31:0] cm_wdata,
  output logic        cm_ack,
  output logic [31:0] cm_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    READ_LOWER,
    READ_UPPER,
    MERGE,
    WRITE_LOWER,
    WRITE_UPPER,
    DONE
  } access_state_t;

  access_state_t state_q;
  logic          ack_read_q;
  logic          sequencer_read_q;
  logic [1:0]    lane;
  logic          upper_word;
  logic [63:0]   word_q;
  logic [15:0]   lower_lane_q;
  logic [15:0]   write_lane;
  logic          macro_ce;
  logic          macro_we;
  logic [7:0]    macro_addr;
  logic [63:0]   macro_wdata;
  logic [63:0]   macro_rdata;

  // register access sequence
  // the start is decided while coef_hold is low and takes effect on the next
  // edge, so the sequencer sees coef_reg_busy high before it can own the macro
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      state_q <= IDLE;
      ack_read_q <= 1'b0;
    end else begin
      ack_read_q <= 1'b0;
      case (state_q)
        IDLE: begin
          if (cm_req && !coef_hold) begin
            state_q <= READ_LOWER;
          end
        end
        READ_LOWER: begin
          state_q <= READ_UPPER;
        end
        READ_UPPER: begin
          state_q <= cm_we ? WRITE_LOWER : MERGE;
        end
        MERGE: begin
          state_q <= DONE;
          ack_read_q <= 1'b1;
        end
        WRITE_LOWER: begin
          state_q <= WRITE_UPPER;
        end
        WRITE_UPPER: begin
          state_q <= DONE;
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // register w holds output channel w[7:5] and input channel w[4:1] of sinks {w[8], w[0], 0} and {w[8], w[0], 1},
  // which lie in two words
  assign lane = cm_addr[6:5];
  assign upper_word = state_q == READ_UPPER || state_q == WRITE_UPPER;

  // the upper word's read data is taken in the cycle of the lower write, before the write replaces it
  always_ff @(posedge clk) begin
    if (state_q == READ_UPPER || state_q == MERGE || state_q == WRITE_LOWER) begin
      word_q <= macro_rdata;
    end
    if (state_q == READ_UPPER) begin
      lower_lane_q <= macro_rdata[16*lane +: 16];
    end
  end

  assign coef_reg_busy = state_q != IDLE;
  assign cm_ack = state_q == DONE;
  assign cm_rdata = ack_read_q ? {word_q[16*lane +: 16], lower_lane_q} : 32'd0;

  // sequencer read data, registered beside the macro like the history words, so the wires to units 0 to 3
  // start from flops
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      sequencer_read_q <= 1'b0;
    end else begin
      sequencer_read_q <= coef_rd_en;
    end
  end

  always_ff @(posedge clk) begin
    if (sequencer_read_q) begin
      coef_rd_data <= macro_rdata;
    end
  end

  // macro port
  always_comb begin
    macro_ce = coef_rd_en;
    macro_we = 1'b0;
    macro_addr = coef_rd_addr;
    if (state_q == READ_LOWER || state_q == READ_UPPER || state_q == WRITE_LOWER || state_q == WRITE_UPPER) begin
      macro_ce = 1'b1;
      macro_we = state_q == WRITE_LOWER || state_q == WRITE_UPPER;
      macro_addr = {cm_addr[8], cm_addr[0], upper_word, cm_addr[7], cm_addr[4:1]};
    end
  end

  assign write_lane = upper_word ? cm_wdata[31:16] : cm_wdata[15:0];

  // one constant select a lane, because yosys read a variable part-select on the left with a 16-bit write mask
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      macro_wdata[16*l +: 16] = lane == 2'(l) ? write_lane : word_q[16*l +: 16];
    end
  end

  aud_sram_256x64 u_sram (
    .clk   (clk),
    .ce    (macro_ce),
    .we    (macro_we),
    .addr  (macro_addr),
    .wdata (macro_wdata),
    .rdata (macro_rdata)
  );

endmodule
