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
    READ,
    MERGE,
    WRITE,
    DONE
  } access_state_t;

  access_state_t state_q;
  logic          ack_read_q;
  logic          sequencer_read_q;
  logic [31:0]   half_q;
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
            state_q <= READ;
          end
        end
        READ: begin
          state_q <= MERGE;
        end
        MERGE: begin
          if (cm_we) begin
            state_q <= WRITE;
          end else begin
            state_q <= DONE;
            ack_read_q <= 1'b1;
          end
        end
        WRITE: begin
          state_q <= DONE;
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // read half, or the half that a write keeps
  always_ff @(posedge clk) begin
    if (state_q == MERGE) begin
      if (cm_addr[0] ^ cm_we) begin
        half_q <= macro_rdata[63:32];
      end else begin
        half_q <= macro_rdata[31:0];
      end
    end
  end

  assign coef_reg_busy = state_q != IDLE;
  assign cm_ack = state_q == DONE;
  assign cm_rdata = ack_read_q ? half_q : 32'd0;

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
    if (state_q == READ || state_q == WRITE) begin
      macro_ce = 1'b1;
      macro_we = state_q == WRITE;
      macro_addr = cm_addr[8:1];
    end
  end

  assign macro_wdata = cm_addr[0] ? {cm_wdata, half_q} : {half_q, cm_wdata};

  aud_sram_256x64 u_sram (
    .clk   (clk),
    .ce    (macro_ce),
    .we    (macro_we),
    .addr  (macro_addr),
    .wdata (macro_wdata),
    .rdata (macro_rdata)
  );

endmodule
