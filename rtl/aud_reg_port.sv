module aud_reg_port (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        xreq,
  output logic        xwe,
  output logic [11:0] xaddr,
  output logic [31:0] xwdata,
  input  logic        xack,
  input  logic [31:0] xrdata
);

  logic        req_q;
  logic        we_q;
  logic [11:0] addr_q;
  logic [31:0] wdata_q;
  logic        ack_seen;
  logic        release_q;
  logic        idle;
  logic        take;
  logic        complete;

  aud_sync u_sync_ack (
    .clk (clk),
    .d   (xack),
    .q   (ack_seen)
  );

  // request port flop
  // the master still holds the finished access in the cycle of reg_ack, so
  // that sample is dropped and never taken for a new access
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      req_q <= 1'b0;
    end else begin
      req_q <= reg_req && !reg_ack;
    end
  end

  // the field port flops double as the held fields of the crossing. they stop
  // loading on the edge that raises the request, so they hold the sample taken
  // with req_q even when a master in reset drops its request in between. they
  // load only while reg_req is high, so that their gate stays closed between accesses
  always_ff @(posedge clk) begin
    if (reg_req && !xreq && !take) begin
      we_q    <= reg_we;
      addr_q  <= reg_addr;
      wdata_q <= reg_wdata;
    end
  end

  assign idle     = !xreq && !release_q;
  assign take     = idle && req_q && !ack_seen;
  assign complete = xreq && ack_seen;

  // request level and release wait
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      xreq      <= 1'b0;
      release_q <= 1'b0;
    end else begin
      if (take) begin
        xreq <= 1'b1;
      end else if (complete) begin
        xreq <= 1'b0;
      end

      if (complete) begin
        release_q <= 1'b1;
      end else if (!ack_seen) begin
        release_q <= 1'b0;
      end
    end
  end

  // acknowledge and read data
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= complete;
      if (complete) begin
        reg_rdata <= we_q ? '0 : xrdata;
      end
    end
  end

  assign xwe    = we_q;
  assign xaddr  = addr_q;
  assign xwdata = wdata_q;

endmodule
