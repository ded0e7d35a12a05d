module devonport_aud #(
  parameter int NUM_MAC_UNITS = 6
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [63:0]  rx_data,
  input  logic         rx_valid,
  input  logic         rx_last,
  output logic         rx_ready,

  output logic [63:0]  tx0_data,
  output logic         tx0_valid,
  output logic         tx0_last,
  input  logic         tx0_ready,
  output logic [63:0]  tx1_data,
  output logic         tx1_valid,
  output logic         tx1_last,
  input  logic         tx1_ready,
  output logic [63:0]  tx2_data,
  output logic         tx2_valid,
  output logic         tx2_last,
  input  logic         tx2_ready,
  output logic [63:0]  tx3_data,
  output logic         tx3_valid,
  output logic         tx3_last,
  input  logic         tx3_ready,
  output logic [63:0]  tx4_data,
  output logic         tx4_valid,
  output logic         tx4_last,
  input  logic         tx4_ready,
  output logic [63:0]  tx5_data,
  output logic         tx5_valid,
  output logic         tx5_last,
  input  logic         tx5_ready,
  output logic [63:0]  tx6_data,
  output logic         tx6_valid,
  output logic         tx6_last,
  input  logic         tx6_ready,
  output logic [63:0]  tx7_data,
  output logic         tx7_valid,
  output logic         tx7_last,
  input  logic         tx7_ready,

  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic [207:0] vid_in,
  output logic [207:0] vid_out,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // resets
  logic rst_sync_n;
  logic rst_port_n;
  logic reg_rst_sync_n;

  aud_reset_sync u_rst_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_sync_n),
    .rst_last_n (rst_port_n)
  );

  aud_reset_sync u_reg_rst_sync (
    .clk        (reg_clk),
    .rst_n      (reg_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (reg_rst_sync_n),
    .rst_last_n ()
  );

  // unit signals
  logic [15:0]  cycle_count;
  logic [3:0]   fifo_wr_slot;
  logic [4:0]   fifo_free_slots;
  logic         fifo_wr_en;
  logic [6:0]   fifo_wr_addr;
  logic [63:0]  fifo_wr_data;
  logic [2:0]   fifo_commit_frames;
  logic [2:0]   fifo_commit_pairs;
  logic [3:0]   fifo_commit_block;
  logic [15:0]  fifo_commit_stamp;
  logic         input_busy;
  logic         bch_error;
  logic [2:0]   frame_commit;

  logic         fifo_frame_ready;
  logic [20:0]  fifo_head_desc;
  logic         fifo_rd_en;
  logic [2:0]   fifo_rd_word;
  logic [63:0]  fifo_rd_data;
  logic         fifo_pop;
  logic         fifo_empty;
  logic         fifo_full;

  logic         coef_hold;
  logic         coef_reg_busy;
  logic         coef_rd_en;
  logic [7:0]   coef_rd_addr;
  logic [63:0]  coef_rd_data;
  logic [7:0]   hist_ce;
  logic [7:0]   hist_we;
  logic [63:0]  hist_addr;
  logic [511:0] hist_wdata;
  logic [511:0] hist_rdata;

  logic [NUM_MAC_UNITS-1:0]    mac_valid;
  logic [NUM_MAC_UNITS-1:0]    mac_decimate;
  logic [NUM_MAC_UNITS-1:0]    mac_second;
  logic [NUM_MAC_UNITS-1:0]    mac_first;
  logic [NUM_MAC_UNITS-1:0]    mac_last;
  logic [8*NUM_MAC_UNITS-1:0]  mac_select;
  logic [5*NUM_MAC_UNITS-1:0]  mac_tap;
  logic [23:0]                 mac_sample;
  logic [NUM_MAC_UNITS-1:0]    result_valid;
  logic [NUM_MAC_UNITS-1:0]    result_decimate;
  logic [NUM_MAC_UNITS-1:0]    result_channel;
  logic [24*NUM_MAC_UNITS-1:0] result_data;
  logic [NUM_MAC_UNITS-1:0]    unit_busy;
  logic [NUM_MAC_UNITS-1:0]    unit_active;

  logic         item_valid;
  logic [2:0]   item_sink;
  logic         item_has_samples;
  logic [191:0] item_samples;
  logic         item_packet_end;
  logic         item_restart;
  logic [2:0]   item_channels;
  logic         item_frame_end;
  logic         cs_capture;
  logic         cs_bit;
  logic         cs_block_start;
  logic         frame_done;
  logic         latency_valid;
  logic [15:0]  latency_cycles;
  logic         seq_busy;

  logic         pb_wr_en;
  logic [5:0]   pb_wr_addr;
  logic [255:0] pb_wr_data;
  logic [7:0]   ring_full;
  logic [23:0]  ring_wr_slot;
  logic [7:0]   ring_push;
  logic [7:0]   pb_rd_req;
  logic [23:0]  pb_rd_slot;
  logic [7:0]   pb_rd_grant;
  logic [255:0] pb_rd_data;
  logic [7:0]   sink_drop;
  logic [7:0]   sink_active;
  logic [7:0]   sched_active;

  logic [127:0] sink_config;
  logic         cm_req;
  logic         cm_we;
  logic [8:0]   cm_addr;
  logic [31:0]  cm_wdata;
  logic         cm_ack;
  logic [31:0]  cm_rdata;
  logic         xreq;
  logic         xwe;
  logic [11:0]  xaddr;
  logic [31:0]  xwdata;
  logic         xack;
  logic [31:0]  xrdata;
  logic         req_seen;
  logic         regs_busy;

  logic [7:0][63:0] tx_data;
  logic [7:0]       tx_valid;
  logic [7:0]       tx_last;
  logic [7:0]       tx_ready;

  // gate enables
  // the FIFO's frame-ready flag follows a commit one cycle late, so a FIFO
  // that is not empty keeps the sequencer and engine branches open as well
  logic                     frame_waiting;
  logic                     enable_input;
  logic                     enable_engine;
  logic                     enable_seq;
  logic [NUM_MAC_UNITS-1:0] enable_unit;
  logic [7:0]               enable_sink;

  assign frame_waiting = fifo_frame_ready || !fifo_empty;
  assign enable_input  = rx_valid || input_busy || !rst_sync_n;
  assign enable_seq    = frame_waiting || input_busy || seq_busy || !rst_sync_n;
  assign enable_unit   = unit_active | {NUM_MAC_UNITS{!rst_sync_n}};
  assign enable_sink   = sink_active | sched_active | {8{!rst_sync_n}};
  assign enable_engine = enable_seq || (enable_unit != '0) || (enable_sink != 8'd0) || regs_busy || req_seen;

  // the two gates next to the root take their enables from always-on registers: the conditions are formed from
  // flops at the bottom of the gated branches, and a gate at the root samples its enable a whole branch latency
  // earlier than those flops launch. A branch therefore opens one cycle after its first condition rises and
  // closes one cycle after its last one falls. Work in these branches starts from a condition that stays high
  // until the work is taken (a frame in the FIFO), from the synchronized register request, which opens the
  // engine gate directly as it comes from one flop, or from input-branch pulses, which the register file takes
  // a cycle late; no flop in them changes on an edge while every condition is low, so the late opening and the
  // one spare edge change no data.
  logic engine_on_q;
  logic seq_on_q;

  always_ff @(posedge clk) begin
    engine_on_q <= enable_engine;
    seq_on_q    <= enable_seq;
  end

  // clock gates
  logic                     clk_input;
  logic                     clk_engine;
  logic                     clk_seq;
  logic [NUM_MAC_UNITS-1:0] clk_unit;
  logic [7:0]               clk_sink;

  aud_clock_gate u_cg_input (
    .clk         (clk),
    .enable      (enable_input),
    .test_enable (scan_en),
    .gclk        (clk_input)
  );

  aud_clock_gate u_cg_engine (
    .clk         (clk),
    .enable      (engine_on_q || req_seen),
    .test_enable (scan_en),
    .gclk        (clk_engine)
  );

  aud_clock_gate u_cg_seq (
    .clk         (clk_engine),
    .enable      (seq_on_q),
    .test_enable (scan_en),
    .gclk        (clk_seq)
  );

  for (genvar unit = 0; unit < NUM_MAC_UNITS; unit++) begin : g_cg_unit
    aud_clock_gate u_cg_unit (
      .clk         (clk_engine),
      .enable      (enable_unit[unit]),
      .test_enable (scan_en),
      .gclk        (clk_unit[unit])
    );
  end

  aud_clock_gate u_cg_sink0 (
    .clk         (clk_engine),
    .enable      (enable_sink[0]),
    .test_enable (scan_en),
    .gclk        (clk_sink[0])
  );

  aud_clock_gate u_cg_sink1 (
    .clk         (clk_engine),
    .enable      (enable_sink[1]),
    .test_enable (scan_en),
    .gclk        (clk_sink[1])
  );

  aud_clock_gate u_cg_sink2 (
    .clk         (clk_engine),
    .enable      (enable_sink[2]),
    .test_enable (scan_en),
    .gclk        (clk_sink[2])
  );

  aud_clock_gate u_cg_sink3 (
    .clk         (clk_engine),
    .enable      (enable_sink[3]),
    .test_enable (scan_en),
    .gclk        (clk_sink[3])
  );

  aud_clock_gate u_cg_sink4 (
    .clk         (clk_engine),
    .enable      (enable_sink[4]),
    .test_enable (scan_en),
    .gclk        (clk_sink[4])
  );

  aud_clock_gate u_cg_sink5 (
    .clk         (clk_engine),
    .enable      (enable_sink[5]),
    .test_enable (scan_en),
    .gclk        (clk_sink[5])
  );

  aud_clock_gate u_cg_sink6 (
    .clk         (clk_engine),
    .enable      (enable_sink[6]),
    .test_enable (scan_en),
    .gclk        (clk_sink[6])
  );

  aud_clock_gate u_cg_sink7 (
    .clk         (clk_engine),
    .enable      (enable_sink[7]),
    .test_enable (scan_en),
    .gclk        (clk_sink[7])
  );

  // packet input
  aud_extractor u_extractor (
    .clk                (clk_input),
    .rst_sync_n         (rst_sync_n),
    .port_open          (rst_port_n),
    .rx_data            (rx_data),
    .rx_valid           (rx_valid),
    .rx_last            (rx_last),
    .rx_ready           (rx_ready),
    .cycle_count        (cycle_count),
    .fifo_wr_slot       (fifo_wr_slot),
    .fifo_free_slots    (fifo_free_slots),
    .fifo_wr_en         (fifo_wr_en),
    .fifo_wr_addr       (fifo_wr_addr),
    .fifo_wr_data       (fifo_wr_data),
    .fifo_commit_frames (fifo_commit_frames),
    .fifo_commit_pairs  (fifo_commit_pairs),
    .fifo_commit_block  (fifo_commit_block),
    .fifo_commit_stamp  (fifo_commit_stamp),
    .input_busy         (input_busy),
    .bch_error          (bch_error),
    .frame_commit       (frame_commit)
  );

  aud_sample_fifo u_fifo (
    .clk_write          (clk_input),
    .clk_read           (clk_seq),
    .rst_sync_n         (rst_sync_n),
    .fifo_wr_en         (fifo_wr_en),
    .fifo_wr_addr       (fifo_wr_addr),
    .fifo_wr_data       (fifo_wr_data),
    .fifo_commit_frames (fifo_commit_frames),
    .fifo_commit_pairs  (fifo_commit_pairs),
    .fifo_commit_block  (fifo_commit_block),
    .fifo_commit_stamp  (fifo_commit_stamp),
    .fifo_wr_slot       (fifo_wr_slot),
    .fifo_free_slots    (fifo_free_slots),
    .fifo_frame_ready   (fifo_frame_ready),
    .fifo_head_desc     (fifo_head_desc),
    .fifo_rd_en         (fifo_rd_en),
    .fifo_rd_word       (fifo_rd_word),
    .fifo_rd_data       (fifo_rd_data),
    .fifo_pop           (fifo_pop),
    .fifo_empty         (fifo_empty),
    .fifo_full          (fifo_full)
  );

  // sequencer configuration copy
  // the sequencer's fields (enable, channels, ratio) are copied on the engine clock, which runs at the edge
  // after every configuration write, so the wire from the register file ends in a flop
  logic [127:0] sequencer_config;
  logic [7:0]   sequencer_disabled;

  for (genvar n = 0; n < 8; n++) begin : g_sequencer_config
    logic [5:0] copy;

    aud_config_copy #(
      .WIDTH (6)
    ) u_config (
      .clk        (clk_engine),
      .rst_sync_n (rst_sync_n),
      .d          ({sink_config[16 * n + 8 +: 2], sink_config[16 * n + 4 +: 3], sink_config[16 * n]}),
      .q          (copy)
    );

    assign sequencer_config[16 * n +: 16] = {6'd0, copy[5:4], 1'b0, copy[3:1], 3'd0, copy[0]};

    // a disable seen since the last frame load, which restarts the sink at the next load. It is held on the engine
    // clock because the sequencer clock may be stopped between two loads.
    logic disabled;

    always_ff @(posedge clk_engine) begin
      if (!rst_sync_n) begin
        disabled <= 1'b1;
      end else begin
        disabled <= !copy[0] || (disabled && !(fifo_rd_en && fifo_rd_word == 3'd0));
      end
    end

    assign sequencer_disabled[n] = disabled;
  end

  // engine
  aud_sequencer #(
    .NUM_MAC_UNITS (NUM_MAC_UNITS)
  ) u_sequencer (
    .clk              (clk_seq),
    .rst_sync_n       (rst_sync_n),
    .fifo_frame_ready (fifo_frame_ready),
    .fifo_head_desc   (fifo_head_desc),
    .fifo_rd_en       (fifo_rd_en),
    .fifo_rd_word     (fifo_rd_word),
    .fifo_rd_data     (fifo_rd_data),
    .fifo_pop         (fifo_pop),
    .cycle_count      (cycle_count),
    .sink_config      (sequencer_config),
    .sink_disabled    (sequencer_disabled),
    .coef_hold        (coef_hold),
    .coef_reg_busy    (coef_reg_busy),
    .coef_rd_en       (coef_rd_en),
    .coef_rd_addr     (coef_rd_addr),
    .hist_ce          (hist_ce),
    .hist_we          (hist_we),
    .hist_addr        (hist_addr),
    .hist_wdata       (hist_wdata),
    .item_valid       (item_valid),
    .item_sink        (item_sink),
    .item_has_samples (item_has_samples),
    .item_samples     (item_samples),
    .item_packet_end  (item_packet_end),
    .item_restart     (item_restart),
    .item_channels    (item_channels),
    .item_frame_end   (item_frame_end),
    .cs_capture       (cs_capture),
    .cs_bit           (cs_bit),
    .cs_block_start   (cs_block_start),
    .frame_done       (frame_done),
    .latency_valid    (latency_valid),
    .latency_cycles   (latency_cycles),
    .seq_busy         (seq_busy),
    .unit_active      (unit_active),
    .mac_valid        (mac_valid),
    .mac_decimate     (mac_decimate),
    .mac_second       (mac_second),
    .mac_first        (mac_first),
    .mac_last         (mac_last),
    .mac_select       (mac_select),
    .mac_tap          (mac_tap),
    .mac_sample       (mac_sample),
    .result_valid     (result_valid),
    .result_decimate  (result_decimate),
    .result_channel   (result_channel),
    .result_data      (result_data),
    .unit_busy        (unit_busy)
  );

  aud_mac_array #(
    .NUM_MAC_UNITS (NUM_MAC_UNITS)
  ) u_mac_array (
    .clk_unit        (clk_unit),
    .rst_sync_n      (rst_sync_n),
    .mac_valid       (mac_valid),
    .mac_decimate    (mac_decimate),
    .mac_second      (mac_second),
    .mac_first       (mac_first),
    .mac_last        (mac_last),
    .mac_select      (mac_select),
    .mac_tap         (mac_tap),
    .mac_sample      (mac_sample),
    .hist_rdata      (hist_rdata),
    .coef_rd_data    (coef_rd_data),
    .result_valid    (result_valid),
    .result_decimate (result_decimate),
    .result_channel  (result_channel),
    .result_data     (result_data),
    .unit_busy       (unit_busy)
  );

  aud_coef_mem u_coef (
    .clk           (clk_engine),
    .rst_sync_n    (rst_sync_n),
    .coef_hold     (coef_hold),
    .coef_reg_busy (coef_reg_busy),
    .coef_rd_en    (coef_rd_en),
    .coef_rd_addr  (coef_rd_addr),
    .coef_rd_data  (coef_rd_data),
    .cm_req        (cm_req),
    .cm_we         (cm_we),
    .cm_addr       (cm_addr),
    .cm_wdata      (cm_wdata),
    .cm_ack        (cm_ack),
    .cm_rdata      (cm_rdata)
  );

  // sink histories

  aud_history_mem u_hist0 (
    .clk   (clk_seq),
    .ce    (hist_ce[0]),
    .we    (hist_we[0]),
    .addr  (hist_addr[7:0]),
    .wdata (hist_wdata[63:0]),
    .rdata (hist_rdata[63:0])
  );

  aud_history_mem u_hist1 (
    .clk   (clk_seq),
    .ce    (hist_ce[1]),
    .we    (hist_we[1]),
    .addr  (hist_addr[15:8]),
    .wdata (hist_wdata[127:64]),
    .rdata (hist_rdata[127:64])
  );

  aud_history_mem u_hist2 (
    .clk   (clk_seq),
    .ce    (hist_ce[2]),
    .we    (hist_we[2]),
    .addr  (hist_addr[23:16]),
    .wdata (hist_wdata[191:128]),
    .rdata (hist_rdata[191:128])
  );

  aud_history_mem u_hist3 (
    .clk   (clk_seq),
    .ce    (hist_ce[3]),
    .we    (hist_we[3]),
    .addr  (hist_addr[31:24]),
    .wdata (hist_wdata[255:192]),
    .rdata (hist_rdata[255:192])
  );

  aud_history_mem u_hist4 (
    .clk   (clk_seq),
    .ce    (hist_ce[4]),
    .we    (hist_we[4]),
    .addr  (hist_addr[39:32]),
    .wdata (hist_wdata[319:256]),
    .rdata (hist_rdata[319:256])
  );

  aud_history_mem u_hist5 (
    .clk   (clk_seq),
    .ce    (hist_ce[5]),
    .we    (hist_we[5]),
    .addr  (hist_addr[47:40]),
    .wdata (hist_wdata[383:320]),
    .rdata (hist_rdata[383:320])
  );

  aud_history_mem u_hist6 (
    .clk   (clk_seq),
    .ce    (hist_ce[6]),
    .we    (hist_we[6]),
    .addr  (hist_addr[55:48]),
    .wdata (hist_wdata[447:384]),
    .rdata (hist_rdata[447:384])
  );

  aud_history_mem u_hist7 (
    .clk   (clk_seq),
    .ce    (hist_ce[7]),
    .we    (hist_we[7]),
    .addr  (hist_addr[63:56]),
    .wdata (hist_wdata[511:448]),
    .rdata (hist_rdata[511:448])
  );

  // packets
  aud_packet_assembler u_assembler (
    .clk_engine       (clk_engine),
    .clk_sink         (clk_sink),
    .rst_sync_n       (rst_sync_n),
    .item_valid       (item_valid),
    .item_sink        (item_sink),
    .item_has_samples (item_has_samples),
    .item_samples     (item_samples),
    .item_packet_end  (item_packet_end),
    .item_restart     (item_restart),
    .item_channels    (item_channels),
    .item_frame_end   (item_frame_end),
    .cs_capture       (cs_capture),
    .cs_bit           (cs_bit),
    .cs_block_start   (cs_block_start),
    .sink_config      (sink_config),
    .frame_done       (frame_done),
    .pb_wr_en         (pb_wr_en),
    .pb_wr_addr       (pb_wr_addr),
    .pb_wr_data       (pb_wr_data),
    .ring_push        (ring_push),
    .sink_drop        (sink_drop),
    .sink_active      (sink_active),
    .ring_full        (ring_full),
    .ring_wr_slot     (ring_wr_slot)
  );

  aud_packet_buffer u_pktbuf (
    .clk         (clk_engine),
    .rst_sync_n  (rst_sync_n),
    .pb_wr_en    (pb_wr_en),
    .pb_wr_addr  (pb_wr_addr),
    .pb_wr_data  (pb_wr_data),
    .pb_rd_req   (pb_rd_req),
    .pb_rd_slot  (pb_rd_slot),
    .pb_rd_grant (pb_rd_grant),
    .pb_rd_data  (pb_rd_data)
  );

  // sink schedulers

  aud_sink_scheduler u_sched0 (
    .clk          (clk_sink[0]),
    .clk_engine   (clk_engine),
    .rst_sync_n   (rst_sync_n),
    .port_open    (rst_port_n),
    .sink_enable  (sink_config[0]),
    .ring_full    (ring_full[0]),
    .ring_wr_slot (ring_wr_slot[2:0]),
    .ring_push    (ring_push[0]),
    .pb_rd_req    (pb_rd_req[0]),
    .pb_rd_slot   (pb_rd_slot[2:0]),
    .pb_rd_grant  (pb_rd_grant[0]),
    .pb_rd_data   (pb_rd_data),
    .tx_data      (tx_data[0]),
    .tx_valid     (tx_valid[0]),
    .tx_last      (tx_last[0]),
    .tx_ready     (tx_ready[0]),
    .active       (sched_active[0])
  );

  aud_sink_scheduler u_sched1 (
    .clk          (clk_sink[1]),
    .clk_engine   (clk_engine),
    .rst_sync_n   (rst_sync_n),
    .port_open    (rst_port_n),
    .sink_enable  (sink_config[16]),
    .ring_full    (ring_full[1]),
    .ring_wr_slot (ring_wr_slot[5:3]),
    .ring_push    (ring_push[1]),
    .pb_rd_req    (pb_rd_req[1]),
    .pb_rd_slot   (pb_rd_slot[5:3]),
    .pb_rd_grant  (pb_rd_grant[1]),
    .pb_rd_data   (pb_rd_data),
    .tx_data      (tx_data[1]),
    .tx_valid     (tx_valid[1]),
    .tx_last      (tx_last[1]),
    .tx_ready     (tx_ready[1]),
    .active       (sched_active[1])
  );

  aud_sink_scheduler u_sched2 (
    .clk          (clk_sink[2]),
    .clk_engine   (clk_engine),
    .rst_sync_n   (rst_sync_n),
    .port_open    (rst_port_n),
    .sink_enable  (sink_config[32]),
    .ring_full    (ring_full[2]),
    .ring_wr_slot (ring_wr_slot[8:6]),
    .ring_push    (ring_push[2]),
    .pb_rd_req    (pb_rd_req[2]),
    .pb_rd_slot   (pb_rd_slot[8:6]),
    .pb_rd_grant  (pb_rd_grant[2]),
    .pb_rd_data   (pb_rd_data),
    .tx_data      (tx_data[2]),
    .tx_valid     (tx_valid[2]),
    .tx_last      (tx_last[2]),
    .tx_ready     (tx_ready[2]),
    .active       (sched_active[2])
  );

  aud_sink_scheduler u_sched3 (
    .clk          (clk_sink[3]),
    .clk_engine   (clk_engine),
    .rst_sync_n   (rst_sync_n),
    .port_open    (rst_port_n),
    .sink_enable  (sink_config[48]),
    .ring_full    (ring_full[3]),
    .ring_wr_slot (ring_wr_slot[11:9]),
    .ring_push    (ring_push[3]),
    .pb_rd_req    (pb_rd_req[3]),
    .pb_rd_slot   (pb_rd_slot[11:9]),
    .pb_rd_grant  (pb_rd_grant[3]),
    .pb_rd_data   (pb_rd_data),
    .tx_data      (tx_data[3]),
    .tx_valid     (tx_valid[3]),
    .tx_last      (tx_last[3]),
    .tx_ready     (tx_ready[3]),
    .active       (sched_active[3])
  );

  aud_sink_scheduler u_sched4 (
    .clk          (clk_sink[4]),
    .clk_engine   (clk_engine),
    .rst_sync_n   (rst_sync_n),
    .port_open    (rst_port_n),
    .sink_enable  (sink_config[64]),
    .ring_full    (ring_full[4]),
    .ring_wr_slot (ring_wr_slot[14:12]),
    .ring_push    (ring_push[4]),
    .pb_rd_req    (pb_rd_req[4]),
    .pb_rd_slot   (pb_rd_slot[14:12]),
    .pb_rd_grant  (pb_rd_grant[4]),
    .pb_rd_data   (pb_rd_data),
    .tx_data      (tx_data[4]),
    .tx_valid     (tx_valid[4]),
    .tx_last      (tx_last[4]),
    .tx_ready     (tx_ready[4]),
    .active       (sched_active[4])
  );

  aud_sink_scheduler u_sched5 (
    .clk          (clk_sink[5]),
    .clk_engine   (clk_engine),
    .rst_sync_n   (rst_sync_n),
    .port_open    (rst_port_n),
    .sink_enable  (sink_config[80]),
    .ring_full    (ring_full[5]),
    .ring_wr_slot (ring_wr_slot[17:15]),
    .ring_push    (ring_push[5]),
    .pb_rd_req    (pb_rd_req[5]),
    .pb_rd_slot   (pb_rd_slot[17:15]),
    .pb_rd_grant  (pb_rd_grant[5]),
    .pb_rd_data   (pb_rd_data),
    .tx_data      (tx_data[5]),
    .tx_valid     (tx_valid[5]),
    .tx_last      (tx_last[5]),
    .tx_ready     (tx_ready[5]),
    .active       (sched_active[5])
  );

  aud_sink_scheduler u_sched6 (
    .clk          (clk_sink[6]),
    .clk_engine   (clk_engine),
    .rst_sync_n   (rst_sync_n),
    .port_open    (rst_port_n),
    .sink_enable  (sink_config[96]),
    .ring_full    (ring_full[6]),
    .ring_wr_slot (ring_wr_slot[20:18]),
    .ring_push    (ring_push[6]),
    .pb_rd_req    (pb_rd_req[6]),
    .pb_rd_slot   (pb_rd_slot[20:18]),
    .pb_rd_grant  (pb_rd_grant[6]),
    .pb_rd_data   (pb_rd_data),
    .tx_data      (tx_data[6]),
    .tx_valid     (tx_valid[6]),
    .tx_last      (tx_last[6]),
    .tx_ready     (tx_ready[6]),
    .active       (sched_active[6])
  );

  aud_sink_scheduler u_sched7 (
    .clk          (clk_sink[7]),
    .clk_engine   (clk_engine),
    .rst_sync_n   (rst_sync_n),
    .port_open    (rst_port_n),
    .sink_enable  (sink_config[112]),
    .ring_full    (ring_full[7]),
    .ring_wr_slot (ring_wr_slot[23:21]),
    .ring_push    (ring_push[7]),
    .pb_rd_req    (pb_rd_req[7]),
    .pb_rd_slot   (pb_rd_slot[23:21]),
    .pb_rd_grant  (pb_rd_grant[7]),
    .pb_rd_data   (pb_rd_data),
    .tx_data      (tx_data[7]),
    .tx_valid     (tx_valid[7]),
    .tx_last      (tx_last[7]),
    .tx_ready     (tx_ready[7]),
    .active       (sched_active[7])
  );

  // registers
  aud_regs #(
    .NUM_MAC_UNITS (NUM_MAC_UNITS)
  ) u_regs (
    .clk            (clk),
    .clk_engine     (clk_engine),
    .rst_sync_n     (rst_sync_n),
    .sink_config    (sink_config),
    .cm_req         (cm_req),
    .cm_we          (cm_we),
    .cm_addr        (cm_addr),
    .cm_wdata       (cm_wdata),
    .cm_ack         (cm_ack),
    .cm_rdata       (cm_rdata),
    .bch_error      (bch_error),
    .frame_commit   (frame_commit),
    .latency_valid  (latency_valid),
    .latency_cycles (latency_cycles),
    .sink_drop      (sink_drop),
    .fifo_empty     (fifo_empty),
    .fifo_full      (fifo_full),
    .engine_busy    (seq_busy),
    .xreq           (xreq),
    .xwe            (xwe),
    .xaddr          (xaddr),
    .xwdata         (xwdata),
    .xack           (xack),
    .xrdata         (xrdata),
    .req_seen       (req_seen),
    .regs_busy      (regs_busy)
  );

  aud_reg_port u_reg_port (
    .clk        (reg_clk),
    .rst_sync_n (reg_rst_sync_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .xreq       (xreq),
    .xwe        (xwe),
    .xaddr      (xaddr),
    .xwdata     (xwdata),
    .xack       (xack),
    .xrdata     (xrdata)
  );

  // video
  aud_video_pipe u_video (
    .clk     (clk),
    .vid_in  (vid_in),
    .vid_out (vid_out)
  );

  // sink ports
  assign tx0_data  = tx_data[0];
  assign tx0_valid = tx_valid[0];
  assign tx0_last  = tx_last[0];
  assign tx_ready[0] = tx0_ready;

  assign tx1_data  = tx_data[1];
  assign tx1_valid = tx_valid[1];
  assign tx1_last  = tx_last[1];
  assign tx_ready[1] = tx1_ready;

  assign tx2_data  = tx_data[2];
  assign tx2_valid = tx_valid[2];
  assign tx2_last  = tx_last[2];
  assign tx_ready[2] = tx2_ready;

  assign tx3_data  = tx_data[3];
  assign tx3_valid = tx_valid[3];
  assign tx3_last  = tx_last[3];
  assign tx_ready[3] = tx3_ready;

  assign tx4_data  = tx_data[4];
  assign tx4_valid = tx_valid[4];
  assign tx4_last  = tx_last[4];
  assign tx_ready[4] = tx4_ready;

  assign tx5_data  = tx_data[5];
  assign tx5_valid = tx_valid[5];
  assign tx5_last  = tx_last[5];
  assign tx_ready[5] = tx5_ready;

  assign tx6_data  = tx_data[6];
  assign tx6_valid = tx_valid[6];
  assign tx6_last  = tx_last[6];
  assign tx_ready[6] = tx6_ready;

  assign tx7_data  = tx_data[7];
  assign tx7_valid = tx_valid[7];
  assign tx7_last  = tx_last[7];
  assign tx_ready[7] = tx7_ready;

  assign scan_out = 16'd0;

  // idle and reset checks
  idle_macros_off: assert property (@(posedge clk)
    !(!frame_waiting && !input_busy && !seq_busy && sink_active == 8'd0 && sched_active == 8'd0 && !regs_busy && !req_seen
      && (fifo_wr_en || fifo_rd_en || coef_rd_en || cm_req || hist_ce != 8'd0 || pb_wr_en || pb_rd_req != 8'd0)))
    else $error("macro enabled while the block is idle");

  // rx_ready and tx valid close with the synchronized reset, so no transfer completes at the edge that clears
  // the logic behind them
  rx_quiet_in_reset: assert property (@(posedge clk) !(!rst_sync_n && rx_valid && rx_ready))
    else $error("rx beat accepted in reset");

  tx_quiet_in_reset: assert property (@(posedge clk) !(!rst_sync_n && tx_valid != 8'd0))
    else $error("tx valid in reset");

  reg_ack_quiet_in_reset: assert property (@(posedge reg_clk) !(!reg_rst_sync_n && !$past(reg_rst_sync_n) && reg_ack))
    else $error("reg_ack in reset");

endmodule
