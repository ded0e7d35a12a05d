`timescale 1ns/1ps

// a second top beside devonport_aud_tb that reads the gate enables inside dut. signoff's bench may not reach
// inside the design and its mutants run on a flattened netlist, so this file stays out of design.json.
module aud_gate_monitor;
  parameter int MAC_UNITS = 6;
  parameter int RESET_OPEN = 4;
  parameter int RESET_SETTLE = 8;
  parameter int INPUT_CLOSE = 8;
  parameter int BRANCH_CLOSE = 2;
  parameter int UNIT_CLOSE = 4;
  parameter int SINK_CLOSE = 8;
  parameter int REGISTER_CLOSE = 8;
  parameter int REPORTED = 4;

  typedef enum int {
    RESET_OPEN_RULE, INPUT_OPEN_RULE, INPUT_CLOSE_RULE, SEQUENCER_OPEN_RULE, SEQUENCER_CLOSE_RULE,
    UNIT_CLOSE_RULE, SINK_OPEN_RULE, SINK_CLOSE_RULE, DISABLED_SINK_RULE, ENGINE_OPEN_RULE, ENGINE_CLOSE_RULE,
    IDLE_RULE, RULES
  } rule_t;

  string rule_name [RULES] = '{"reset_open", "input_open", "input_close", "sequencer_open", "sequencer_close",
                               "unit_close", "sink_open", "sink_close", "disabled_sink_closed", "engine_open",
                               "engine_close", "idle_closed"};
  longint armed [RULES];
  longint failed [RULES];

  // gate enables
  logic                 input_on;
  logic                 engine_on;
  logic                 sequencer_on;
  logic [MAC_UNITS-1:0] unit_on;
  logic [7:0]           sink_on;

  assign input_on     = devonport_aud_tb.dut.u_cg_input.enable;
  assign engine_on    = devonport_aud_tb.dut.u_cg_engine.enable;
  assign sequencer_on = devonport_aud_tb.dut.u_cg_seq.enable;
  assign sink_on[0]   = devonport_aud_tb.dut.u_cg_sink0.enable;
  assign sink_on[1]   = devonport_aud_tb.dut.u_cg_sink1.enable;
  assign sink_on[2]   = devonport_aud_tb.dut.u_cg_sink2.enable;
  assign sink_on[3]   = devonport_aud_tb.dut.u_cg_sink3.enable;
  assign sink_on[4]   = devonport_aud_tb.dut.u_cg_sink4.enable;
  assign sink_on[5]   = devonport_aud_tb.dut.u_cg_sink5.enable;
  assign sink_on[6]   = devonport_aud_tb.dut.u_cg_sink6.enable;
  assign sink_on[7]   = devonport_aud_tb.dut.u_cg_sink7.enable;

  for (genvar unit = 0; unit < MAC_UNITS; unit++) begin : g_unit
    assign unit_on[unit] = devonport_aud_tb.dut.g_cg_unit[unit].u_cg_unit.enable;
  end

  // conditions at the ports and the unit interfaces
  logic         rst_n;
  logic         rx_taken;
  logic         rx_valid;
  logic         rx_last;
  logic         rx_ready;
  logic [7:0]   tx_valid;
  logic         register_busy;
  logic         frame_in_fifo;
  logic         engine_busy;
  logic         item_valid;
  logic [2:0]   item_sink;
  logic [127:0] sink_config;
  logic [7:0]   ring_push;
  logic [7:0]   ring_read;

  assign rst_n         = devonport_aud_tb.io.rst_n;
  assign rx_valid      = devonport_aud_tb.io.rx_valid;
  assign rx_last       = devonport_aud_tb.io.rx_last;
  assign rx_ready      = devonport_aud_tb.io.rx_ready;
  assign rx_taken      = rx_valid && rx_ready;
  assign tx_valid      = devonport_aud_tb.io.tx_valid;
  assign register_busy = devonport_aud_tb.io.reg_req || devonport_aud_tb.io.reg_ack || !devonport_aud_tb.io.reg_rst_n;
  assign frame_in_fifo = !devonport_aud_tb.dut.u_regs.fifo_empty || devonport_aud_tb.dut.u_sequencer.fifo_frame_ready;
  assign engine_busy   = devonport_aud_tb.dut.u_regs.engine_busy;
  assign item_valid    = devonport_aud_tb.dut.u_sequencer.item_valid;
  assign item_sink     = devonport_aud_tb.dut.u_sequencer.item_sink;
  assign sink_config   = devonport_aud_tb.dut.u_regs.sink_config;
  assign ring_push     = devonport_aud_tb.dut.u_assembler.ring_push;
  assign ring_read     = devonport_aud_tb.dut.u_pktbuf.pb_rd_req | devonport_aud_tb.dut.u_pktbuf.pb_rd_grant;

  // cycle counts since each kind of work, saturating
  localparam int LONG_AGO = 1 << 20;

  int   edges_in_reset = 0;
  int   since_reset = 0;
  int   since_beat = LONG_AGO;
  int   since_sequencer_work = LONG_AGO;
  int   since_engine_work = LONG_AGO;
  int   since_register = LONG_AGO;
  int   since_ready_low = LONG_AGO;
  int   since_item [8];
  int   since_sink_work [8];
  int   since_enable_change [8];
  bit   in_packet = 0;
  bit   sequencer_wanted = 0;
  bit   branch_was_on = 0;
  logic [7:0] enable_seen = '0;

  // longest closing delay seen, for the record
  int   longest_input = 0;
  int   longest_sequencer = 0;
  int   longest_unit = 0;
  int   longest_sink = 0;
  int   longest_engine = 0;

  initial
    for (int s = 0; s < 8; s++) begin
      since_item[s] = LONG_AGO;
      since_sink_work[s] = LONG_AGO;
      since_enable_change[s] = LONG_AGO;
    end

  function automatic int later(input int count);
    return (count >= LONG_AGO) ? LONG_AGO : count + 1;
  endfunction

  function automatic void judge(input rule_t rule, input bit holds, input string what);
    armed[rule]++;
    if (holds)
      return;
    failed[rule]++;
    if (failed[rule] <= REPORTED)
      $display("GATE FAIL %s at %0.3f ns: %s", rule_name[rule], $realtime, what);
  endfunction

  initial
    if (devonport_aud_tb.dut.NUM_MAC_UNITS != MAC_UNITS)
      $display("GATE FAIL setup: the design has %0d MAC units, the monitor %0d", devonport_aud_tb.dut.NUM_MAC_UNITS,
               MAC_UNITS);

  always @(posedge devonport_aud_tb.io.clk) begin
    bit           settled;
    bit           sink_work;
    bit           child_on;
    bit           sinks_quiet;
    logic [7:0]   enable_now;

    // reset, a condition of every gate
    if (!rst_n) begin
      edges_in_reset++;
      since_reset = 0;
      since_beat = 0;
      since_sequencer_work = 0;
      since_engine_work = 0;
      since_register = 0;
      for (int s = 0; s < 8; s++) begin
        since_item[s] = 0;
        since_sink_work[s] = 0;
        since_enable_change[s] = 0;
      end
    end else begin
      edges_in_reset = 0;
      since_reset = later(since_reset);
    end
    settled = rst_n && since_reset >= RESET_SETTLE;
    if (edges_in_reset >= RESET_OPEN)
      judge(RESET_OPEN_RULE, input_on && engine_on && sequencer_on && (&unit_on) && (&sink_on),
            $sformatf("gate closed in reset (input %b engine %b sequencer %b units %b sinks %b)", input_on,
                      engine_on, sequencer_on, unit_on, sink_on));

    // work seen up to this edge
    since_beat = rx_taken ? 0 : later(since_beat);
    since_register = register_busy ? 0 : later(since_register);
    since_ready_low = (rx_ready !== 1'b1) ? 0 : later(since_ready_low);
    enable_now = '0;
    for (int s = 0; s < 8; s++)
      enable_now[s] = sink_config[16 * s];
    for (int s = 0; s < 8; s++) begin
      since_item[s] = (item_valid && item_sink == 3'(s)) ? 0 : later(since_item[s]);
      since_enable_change[s] = (enable_now[s] != enable_seen[s]) ? 0 : later(since_enable_change[s]);
      sink_work = tx_valid[s] || ring_push[s] || ring_read[s] || since_item[s] == 0 || since_enable_change[s] == 0;
      since_sink_work[s] = sink_work ? 0 : later(since_sink_work[s]);
    end
    sinks_quiet = 1;
    for (int s = 0; s < 8; s++)
      if (since_sink_work[s] < SINK_CLOSE)
        sinks_quiet = 0;
    since_sequencer_work = (frame_in_fifo || engine_busy || in_packet || since_beat < INPUT_CLOSE) ? 0 :
                           later(since_sequencer_work);
    child_on = sequencer_on || (unit_on != '0) || (sink_on != 8'd0);
    since_engine_work = (child_on || since_sequencer_work == 0 || since_register < REGISTER_CLOSE) ? 0 :
                        later(since_engine_work);

    if (settled) begin
      // open while work is pending
      if (rx_valid || in_packet)
        judge(INPUT_OPEN_RULE, input_on, in_packet ? "input gate closed inside a packet" :
              "input gate closed with rx_valid high");
      if (sequencer_wanted)
        judge(SEQUENCER_OPEN_RULE, sequencer_on, "sequencer gate closed a cycle after a frame, packet or work");
      for (int s = 0; s < 8; s++)
        if (tx_valid[s])
          judge(SINK_OPEN_RULE, sink_on[s], $sformatf("sink %0d gate closed with tx%0d_valid high", s, s));
      // the sequencer's enable is registered like the engine's, the others are not
      if (sequencer_on)
        judge(ENGINE_OPEN_RULE, engine_on, "engine gate closed with the sequencer gate open");
      if (branch_was_on)
        judge(ENGINE_OPEN_RULE, engine_on, "engine gate closed a cycle after a unit or sink gate opened");

      // closed after the last work
      if (!rx_valid && !in_packet && since_beat >= INPUT_CLOSE && since_ready_low >= BRANCH_CLOSE)
        judge(INPUT_CLOSE_RULE, !input_on, $sformatf("input gate open %0d cycles after the last beat or reset",
                                                     since_beat));
      if (since_sequencer_work >= BRANCH_CLOSE)
        judge(SEQUENCER_CLOSE_RULE, !sequencer_on, $sformatf("sequencer gate open %0d cycles after its last work",
                                                              since_sequencer_work));
      if (since_sequencer_work >= UNIT_CLOSE)
        judge(UNIT_CLOSE_RULE, unit_on == '0, $sformatf("unit gates %b open %0d cycles after the sequencer's work",
                                                        unit_on, since_sequencer_work));
      for (int s = 0; s < 8; s++) begin
        if (since_sink_work[s] >= SINK_CLOSE)
          judge(SINK_CLOSE_RULE, !sink_on[s], $sformatf("sink %0d gate open %0d cycles after its last work", s,
                                                        since_sink_work[s]));
        if (!enable_now[s] && since_enable_change[s] >= SINK_CLOSE && since_item[s] >= SINK_CLOSE)
          judge(DISABLED_SINK_RULE, !sink_on[s], $sformatf("gate of disabled sink %0d open", s));
      end
      if (since_engine_work >= BRANCH_CLOSE)
        judge(ENGINE_CLOSE_RULE, !engine_on, $sformatf("engine gate open %0d cycles after the last work below it",
                                                       since_engine_work));

      // idle: no audio, no register access
      if (!rx_valid && !in_packet && since_beat >= INPUT_CLOSE && since_ready_low >= BRANCH_CLOSE &&
          since_sequencer_work >= UNIT_CLOSE && sinks_quiet && since_register >= REGISTER_CLOSE + BRANCH_CLOSE)
        judge(IDLE_RULE, !input_on && !engine_on && !sequencer_on && unit_on == '0 && sink_on == 8'd0,
              $sformatf("gate open in idle (input %b engine %b sequencer %b units %b sinks %b)", input_on,
                        engine_on, sequencer_on, unit_on, sink_on));

      // longest closing delays
      if (input_on && !rx_valid && !in_packet && since_ready_low >= BRANCH_CLOSE && since_beat < LONG_AGO &&
          since_beat > longest_input)
        longest_input = since_beat;
      if (sequencer_on && since_sequencer_work < LONG_AGO && since_sequencer_work > longest_sequencer)
        longest_sequencer = since_sequencer_work;
      if (unit_on != '0 && since_sequencer_work < LONG_AGO && since_sequencer_work > longest_unit)
        longest_unit = since_sequencer_work;
      for (int s = 0; s < 8; s++)
        if (sink_on[s] && since_sink_work[s] < LONG_AGO && since_sink_work[s] > longest_sink)
          longest_sink = since_sink_work[s];
      if (engine_on && since_engine_work < LONG_AGO && since_engine_work > longest_engine)
        longest_engine = since_engine_work;
    end

    // state for the next edge
    sequencer_wanted = frame_in_fifo || engine_busy || in_packet;
    if (!rst_n)
      in_packet = 0;
    else if (rx_taken)
      in_packet = !rx_last;
    branch_was_on = (unit_on != '0) || (sink_on != 8'd0);
    enable_seen = enable_now;
  end

  final begin
    longint failures;
    failures = 0;
    for (int rule = 0; rule < RULES; rule++) begin
      $display("GATE RULE %s checked %0d failed %0d", rule_name[rule], armed[rule], failed[rule]);
      failures += failed[rule];
    end
    $display("GATE LONGEST input %0d sequencer %0d unit %0d sink %0d engine %0d", longest_input, longest_sequencer,
             longest_unit, longest_sink, longest_engine);
    if (failures == 0)
      $display("GATE PASS");
    else
      $display("GATE FAIL %0d cycles broke a rule", failures);
  end

endmodule
