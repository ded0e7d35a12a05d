module aud_regs #(
  parameter int NUM_MAC_UNITS = 6
) (
  input  logic         clk,
  input  logic         clk_engine,
  input  logic         rst_sync_n,
  output logic [127:0] sink_config,
  output logic         cm_req,
  output logic         cm_we,
  output logic [8:0]   cm_addr,
  output logic [31:0]  cm_wdata,
  input  logic         cm_ack,
  input  logic [31:0]  cm_rdata,
  input  logic         bch_error,
  input  logic [2:0]   frame_commit,
  input  logic         latency_valid,
  input  logic [15:0]  latency_cycles,
  input  logic [7:0]   sink_drop,
  input  logic         fifo_empty,
  input  logic         fifo_full,
  input  logic         engine_busy,
  input  logic         xreq,
  input  logic         xwe,
  input  logic [11:0]  xaddr,
  input  logic [31:0]  xwdata,
  output logic         xack,
  output logic [31:0]  xrdata,
  output logic         req_seen,
  output logic         regs_busy
);

  localparam logic [31:0] ID_VALUE    = 32'hDA0D_0100 | 32'(NUM_MAC_UNITS);
  localparam logic [15:0] CONFIG_MASK = 16'hF371;

  logic        access_q;
  logic        coef_q;
  logic        abandon_q;
  logic        idle;
  logic        take;
  logic        done;
  logic        access_we;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic        write_strobe;
  logic        sel_id;
  logic        sel_status;
  logic        sel_bch;
  logic        sel_frames;
  logic        sel_latency;
  logic        sel_config;
  logic        sel_drops;
  logic        sel_coef;
  logic [15:0] config_word;
  logic [15:0] drops_word;
  logic [31:0] read_word;
  logic [15:0] config_q [8];
  logic [15:0] drops_q [8];
  logic [15:0] bch_errors_q;
  logic [15:0] frames_in_q;
  logic [15:0] max_latency_q;
  logic        count_event;

  aud_sync u_sync_req (
    .clk (clk),
    .d   (xreq),
    .q   (req_seen)
  );

  assign idle = !access_q && !coef_q && !xack;
  assign take = idle && req_seen;
  assign done = (access_q && !sel_coef) || (coef_q && cm_ack);

  // handshake state
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      access_q  <= 1'b0;
      coef_q    <= 1'b0;
      abandon_q <= 1'b0;
      xack      <= 1'b0;
    end else begin
      access_q <= take;

      if (access_q && sel_coef) begin
        coef_q <= 1'b1;
      end else if (cm_ack) begin
        coef_q <= 1'b0;
      end

      // the request falls early only when the register port is reset, so the
      // access completes without acknowledge even if a new request has risen
      // by the time it is done
      if (take || done) begin
        abandon_q <= 1'b0;
      end else if ((access_q || coef_q) && !req_seen) begin
        abandon_q <= 1'b1;
      end

      if (done && req_seen && !abandon_q) begin
        xack <= 1'b1;
      end else if (!req_seen) begin
        xack <= 1'b0;
      end
    end
  end

  // counter events arrive from other branches and need the engine clock
  assign regs_busy = !idle || count_event;
  assign cm_req    = coef_q;
  assign cm_we     = access_we;
  assign cm_addr   = access_addr[8:0];
  assign cm_wdata  = access_wdata;

  // access copy
  always_ff @(posedge clk_engine) begin
    if (take) begin
      access_we    <= xwe;
      access_addr  <= xaddr;
      access_wdata <= xwdata;
    end
  end

  // address decode
  assign sel_id       = access_addr == 12'h000;
  assign sel_status   = access_addr == 12'h002;
  assign sel_bch      = access_addr == 12'h003;
  assign sel_frames   = access_addr == 12'h004;
  assign sel_latency  = access_addr == 12'h005;
  assign sel_config   = access_addr[11:3] == 9'h002;
  assign sel_drops    = access_addr[11:3] == 9'h003;
  assign sel_coef     = access_addr[11:9] == 3'b010;
  assign write_strobe = access_q && access_we;

  // read select
  assign config_word = config_q[access_addr[2:0]];
  assign drops_word  = drops_q[access_addr[2:0]];

  assign read_word = ({32{sel_id}}      & ID_VALUE)
                   | ({32{sel_status}}  & {29'd0, engine_busy, fifo_full, fifo_empty})
                   | ({32{sel_bch}}     & {16'd0, bch_errors_q})
                   | ({32{sel_frames}}  & {16'd0, frames_in_q})
                   | ({32{sel_latency}} & {16'd0, max_latency_q})
                   | ({32{sel_config}}  & {16'd0, config_word})
                   | ({32{sel_drops}}   & {16'd0, drops_word});

  // held read data, loaded for reads only
  always_ff @(posedge clk_engine) begin
    if (access_q && !access_we && !sel_coef) begin
      xrdata <= read_word;
    end else if (coef_q && cm_ack && !access_we) begin
      xrdata <= cm_rdata;
    end
  end

  // sink configuration
  always_ff @(posedge clk_engine) begin
    for (int n = 0; n < 8; n++) begin
      if (!rst_sync_n) begin
        config_q[n] <= '0;
      end else if (write_strobe && sel_config && access_addr[2:0] == 3'(n)) begin
        config_q[n] <= access_wdata[15:0] & CONFIG_MASK;
      end
    end
  end

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      sink_config[16*n +: 16] = config_q[n];
    end
  end

  // pulses from the input branch are counted a cycle late, since the engine gate opens a cycle after a
  // condition rises; the early copy keeps the engine condition up for that cycle
  logic       bch_error_late;
  logic [2:0] frame_commit_late;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      bch_error_late    <= 1'b0;
      frame_commit_late <= 3'd0;
    end else begin
      bch_error_late    <= bch_error;
      frame_commit_late <= frame_commit;
    end
  end

  assign count_event = bch_error || frame_commit != 3'd0 || bch_error_late || frame_commit_late != 3'd0
                    || latency_valid || sink_drop != 8'd0;

  // error and frame counters
  always_ff @(posedge clk_engine) begin
    if (!rst_sync_n) begin
      bch_errors_q  <= '0;
      frames_in_q   <= '0;
      max_latency_q <= '0;
    end else begin
      if (write_strobe && sel_bch) begin
        bch_errors_q <= '0;
      end else if (bch_error_late && bch_errors_q != 16'hFFFF) begin
        bch_errors_q <= bch_errors_q + 16'd1;
      end

      if (write_strobe && sel_frames) begin
        frames_in_q <= '0;
      end else if (frame_commit_late != 3'd0) begin
        frames_in_q <= frames_in_q + 16'(frame_commit_late);
      end

      if (write_strobe && sel_latency) begin
        max_latency_q <= '0;
      end else if (latency_valid && latency_cycles > max_latency_q) begin
        max_latency_q <= latency_cycles;
      end
    end
  end

  // drop counters
  always_ff @(posedge clk_engine) begin
    for (int n = 0; n < 8; n++) begin
      if (!rst_sync_n) begin
        drops_q[n] <= '0;
      end else if (write_strobe && sel_drops && access_addr[2:0] == 3'(n)) begin
        drops_q[n] <= '0;
      end else if (sink_drop[n] && drops_q[n] != 16'hFFFF) begin
        drops_q[n] <= drops_q[n] + 16'd1;
      end
    end
  end

endmodule
