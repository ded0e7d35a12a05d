`timescale 1ps/1ps

module four_state_tb;

  localparam integer SINKS = 8;
  localparam integer RESET_CYCLES = 64;
  localparam integer REG_RESET_CYCLES = 4;
  localparam integer IDLE_CYCLES = 300;

  reg clk = 1'b0;
  reg reg_clk = 1'b0;
  reg rst_n = 1'b0;
  reg reg_rst_n = 1'b0;
  reg [63:0] rx_data = 64'd0;
  reg rx_valid = 1'b0;
  reg rx_last = 1'b0;
  wire rx_ready;
  wire [64*SINKS-1:0] tx_data;
  wire [SINKS-1:0] tx_valid;
  wire [SINKS-1:0] tx_last;
  reg [SINKS-1:0] tx_ready = {SINKS{1'b1}};
  reg reg_req = 1'b0;
  reg reg_we = 1'b0;
  reg [11:0] reg_addr = 12'd0;
  reg [31:0] reg_wdata = 32'd0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  reg [207:0] vid_in = 208'd0;
  wire [207:0] vid_out;
  wire [15:0] scan_out;

  devonport_aud dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .rx_data   (rx_data),
    .rx_valid  (rx_valid),
    .rx_last   (rx_last),
    .rx_ready  (rx_ready),
    .tx0_data  (tx_data[0*64 +: 64]), .tx0_valid (tx_valid[0]), .tx0_last (tx_last[0]), .tx0_ready (tx_ready[0]),
    .tx1_data  (tx_data[1*64 +: 64]), .tx1_valid (tx_valid[1]), .tx1_last (tx_last[1]), .tx1_ready (tx_ready[1]),
    .tx2_data  (tx_data[2*64 +: 64]), .tx2_valid (tx_valid[2]), .tx2_last (tx_last[2]), .tx2_ready (tx_ready[2]),
    .tx3_data  (tx_data[3*64 +: 64]), .tx3_valid (tx_valid[3]), .tx3_last (tx_last[3]), .tx3_ready (tx_ready[3]),
    .tx4_data  (tx_data[4*64 +: 64]), .tx4_valid (tx_valid[4]), .tx4_last (tx_last[4]), .tx4_ready (tx_ready[4]),
    .tx5_data  (tx_data[5*64 +: 64]), .tx5_valid (tx_valid[5]), .tx5_last (tx_last[5]), .tx5_ready (tx_ready[5]),
    .tx6_data  (tx_data[6*64 +: 64]), .tx6_valid (tx_valid[6]), .tx6_last (tx_last[6]), .tx6_ready (tx_ready[6]),
    .tx7_data  (tx_data[7*64 +: 64]), .tx7_valid (tx_valid[7]), .tx7_last (tx_last[7]), .tx7_ready (tx_ready[7]),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .vid_in    (vid_in),
    .vid_out   (vid_out),
    .scan_en   (1'b0),
    .scan_mode (1'b0),
    .scan_in   (16'd0),
    .scan_out  (scan_out)
  );

  // clocks, reg_clk offset from clk
  always begin
    #444 clk = 1'b1;
    #445 clk = 1'b0;
  end

  initial begin
    #1234;
    forever #5000 reg_clk = ~reg_clk;
  end

  integer clk_edges = 0;
  integer reg_clk_edges = 0;
  always @(posedge clk) clk_edges = clk_edges + 1;
  always @(posedge reg_clk) reg_clk_edges = reg_clk_edges + 1;

  // random video, changed away from the edges
  integer seed = 7;
  always @(negedge clk)
    vid_in = {$random(seed), $random(seed), $random(seed), $random(seed), $random(seed), $random(seed), $random(seed)};

  // checks by group of outputs
  localparam integer GROUPS = 7;
  integer checked [0:GROUPS-1];
  integer unknown [0:GROUPS-1];
  reg [8*24-1:0] group_name [0:GROUPS-1];
  reg [8*16-1:0] first_port [0:GROUPS-1];
  integer first_time [0:GROUPS-1];
  integer group;
  initial begin
    group_name[0] = "rx_ready";
    group_name[1] = "txN_valid";
    group_name[2] = "txN_last";
    group_name[3] = "reg_ack";
    group_name[4] = "scan_out";
    group_name[5] = "txN_data with txN_valid";
    group_name[6] = "reg_rdata with reg_ack";
    for (group = 0; group < GROUPS; group = group + 1) begin
      checked[group] = 0;
      unknown[group] = 0;
      first_port[group] = "-";
      first_time[group] = -1;
    end
  end

  task note(input integer index, input known, input [8*16-1:0] port);
    begin
      checked[index] = checked[index] + 1;
      if (!known) begin
        if (unknown[index] == 0) begin
          first_port[index] = port;
          first_time[index] = $time;
        end
        unknown[index] = unknown[index] + 1;
      end
    end
  endtask

  // both resets fall at time 0, so the outputs must be known from the third edge of each clock
  reg checking = 1'b1;
  integer sink;
  reg [8*16-1:0] port;
  always @(negedge clk) begin
    if (checking && clk_edges >= 3) begin
      note(0, (^rx_ready) !== 1'bx, "rx_ready");
      for (sink = 0; sink < SINKS; sink = sink + 1) begin
        $sformat(port, "tx%0d_valid", sink);
        note(1, (^tx_valid[sink]) !== 1'bx, port);
        $sformat(port, "tx%0d_last", sink);
        note(2, (^tx_last[sink]) !== 1'bx, port);
        if (tx_valid[sink] === 1'b1) begin
          $sformat(port, "tx%0d_data", sink);
          note(5, (^tx_data[sink*64 +: 64]) !== 1'bx, port);
        end
      end
      // tied low in the RTL, since the chains are stitched in the flow
      note(4, (^scan_out) !== 1'bx, "scan_out");
    end
  end

  always @(negedge reg_clk) begin
    if (checking && reg_clk_edges >= 3) begin
      note(3, (^reg_ack) !== 1'bx, "reg_ack");
      if (reg_ack === 1'b1)
        note(6, (^reg_rdata) !== 1'bx, "reg_rdata");
    end
  end

  // traffic
  integer failures = 0;
  integer accesses = 0;
  integer rx_beats = 0;
  integer tx_beats = 0;
  integer tx_packets = 0;

  always @(posedge clk) begin
    if (tx_valid[0] === 1'b1 && tx_ready[0] === 1'b1) begin
      tx_beats = tx_beats + 1;
      if (tx_last[0] === 1'b1)
        tx_packets = tx_packets + 1;
    end
  end

  task register_access(input write, input [11:0] address, input [31:0] data, output [31:0] read_data);
    integer waited;
    begin
      @(negedge reg_clk);
      reg_req = 1'b1;
      reg_we = write;
      reg_addr = address;
      reg_wdata = data;
      waited = 0;
      @(posedge reg_clk);
      while (reg_ack !== 1'b1 && waited < 200) begin
        @(posedge reg_clk);
        waited = waited + 1;
      end
      read_data = reg_rdata;
      @(negedge reg_clk);
      reg_req = 1'b0;
      reg_we = 1'b0;
      if (waited >= 200) begin
        $display("FAIL register %s of 0x%03x not acknowledged", write ? "write" : "read", address);
        failures = failures + 1;
      end else begin
        accesses = accesses + 1;
      end
    end
  endtask

  function [7:0] bch(input [55:0] data, input integer bits);
    integer k;
    reg feedback;
    begin
      bch = 8'd0;
      for (k = 0; k < bits; k = k + 1) begin
        feedback = data[k] ^ bch[0];
        bch = bch >> 1;
        if (feedback)
          bch = bch ^ 8'b1000_0011;
      end
    end
  endfunction

  task send_beat(input [63:0] data, input last);
    integer waited;
    begin
      @(negedge clk);
      rx_data = data;
      rx_valid = 1'b1;
      rx_last = last;
      waited = 0;
      @(posedge clk);
      while (rx_ready !== 1'b1 && waited < 1000) begin
        @(posedge clk);
        waited = waited + 1;
      end
      if (waited >= 1000) begin
        $display("FAIL rx beat not accepted");
        failures = failures + 1;
      end else begin
        rx_beats = rx_beats + 1;
      end
      @(negedge clk);
      rx_valid = 1'b0;
      rx_last = 1'b0;
    end
  endtask

  reg [31:0] read_data;
  reg [23:0] header;
  reg [55:0] subpacket;
  integer waited;
  integer release_edge;

  initial begin
    // resets at their minimum length
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        #100 rst_n = 1'b1;
      end
      begin
        repeat (REG_RESET_CYCLES) @(posedge reg_clk);
        #100 reg_rst_n = 1'b1;
      end
    join
    release_edge = clk_edges;
    repeat (IDLE_CYCLES) @(posedge clk);

    // sink 0 at two channels and 1:1, unity downmix
    register_access(1, 12'h400, 32'h0000_4000, read_data);
    register_access(1, 12'h402, 32'h0000_0000, read_data);
    register_access(1, 12'h420, 32'h0000_0000, read_data);
    register_access(1, 12'h422, 32'h0000_4000, read_data);
    register_access(1, 12'h010, 32'h0000_2011, read_data);
    register_access(0, 12'h000, 32'd0, read_data);
    register_access(0, 12'h002, 32'd0, read_data);
    register_access(0, 12'h010, 32'd0, read_data);

    // one audio sample packet, layout 0, one frame in subpacket 0, block start
    header = {8'h10, 8'h01, 8'h02};
    send_beat({32'd0, bch({32'd0, header}, 24), header}, 1'b0);
    subpacket = {8'h00, 24'h123456, 24'hFEDCBA};
    send_beat({bch(subpacket, 56), subpacket}, 1'b0);
    send_beat(64'd0, 1'b0);
    send_beat(64'd0, 1'b0);
    send_beat(64'd0, 1'b1);

    waited = 0;
    while (tx_packets == 0 && waited < 3000) begin
      @(posedge clk);
      waited = waited + 1;
    end
    if (tx_packets == 0) begin
      $display("FAIL no tx0 packet within 3000 cycles of the rx packet");
      failures = failures + 1;
    end
    register_access(0, 12'h004, 32'd0, read_data);
    repeat (IDLE_CYCLES) @(posedge clk);
    checking = 1'b0;

    $display("%-24s %8s %8s  %s", "outputs", "samples", "unknown", "first unknown");
    for (group = 0; group < GROUPS; group = group + 1) begin
      if (unknown[group] == 0)
        $display("%-24s %8d %8d  -", group_name[group], checked[group], 0);
      else
        $display("%-24s %8d %8d  %0s at %0d ps", group_name[group], checked[group], unknown[group],
                 first_port[group], first_time[group]);
      if (unknown[group] > 0 || checked[group] == 0)
        failures = failures + 1;
    end
    $display("traffic: resets released at clk edge %0d, %0d register accesses, %0d rx beats, %0d tx0 beats in %0d packets, %0d clk cycles",
             release_edge, accesses, rx_beats, tx_beats, tx_packets, clk_edges);
    if (failures == 0)
      $display("FOUR STATE PASS");
    else
      $display("FOUR STATE FAIL %0d", failures);
    $finish;
  end

endmodule
