// Counts the cycles in which the engine and sequencer gates are open inside a window, by the sequencer work that
// holds them open. A second top beside devonport_aud_tb, built by tools/open_cycles.sh; it reads the design by
// hierarchical names and drives nothing. Each open cycle goes to the first class that holds in it.
module open_cycles;

  localparam int CLASSES = 9;

  string  class_name [CLASSES] = '{"downmix", "decimation", "frame load", "history and items", "units draining",
                                   "coefficient port", "stamp wait", "input busy", "none of these"};
  longint sequencer_open [CLASSES];
  longint engine_open [CLASSES];
  longint window_cycles;
  bit     in_window;
  real    from_ns;
  real    to_ns;
  int     work;

  initial begin
    foreach (sequencer_open[i]) begin
      sequencer_open[i] = 0;
      engine_open[i] = 0;
    end
    window_cycles = 0;
    in_window = 1'b0;
    if (!$value$plusargs("open_from_ns=%f", from_ns) || !$value$plusargs("open_to_ns=%f", to_ns)) begin
      $display("OPEN CYCLES FAIL open_from_ns and open_to_ns are needed");
      $finish;
    end
    #(from_ns);
    in_window = 1'b1;
    #(to_ns - from_ns);
    in_window = 1'b0;
  end

  always @(posedge devonport_aud_tb.dut.clk) begin
    if (in_window) begin
      window_cycles++;
      if (devonport_aud_tb.dut.u_sequencer.downmix_running)
        work = 0;
      else if (devonport_aud_tb.dut.u_sequencer.job_active != '0)
        work = 1;
      else if (devonport_aud_tb.dut.u_sequencer.load_active || devonport_aud_tb.dut.u_sequencer.sample_full)
        work = 2;
      else if (devonport_aud_tb.dut.u_sequencer.record_valid || devonport_aud_tb.dut.u_sequencer.stage_active
               || devonport_aud_tb.dut.u_sequencer.item_valid || devonport_aud_tb.dut.u_sequencer.choice_valid
               || devonport_aud_tb.dut.u_sequencer.hist_ce != '0)
        work = 3;
      else if (devonport_aud_tb.dut.u_sequencer.unit_busy != '0 || devonport_aud_tb.dut.u_sequencer.mac_valid != '0
               || devonport_aud_tb.dut.u_sequencer.issue_valid != '0)
        work = 4;
      else if (devonport_aud_tb.dut.u_sequencer.coef_hold || devonport_aud_tb.dut.u_sequencer.coef_owned
               || devonport_aud_tb.dut.u_sequencer.coef_rd_en || devonport_aud_tb.dut.u_sequencer.downmix_slot != '0)
        work = 5;
      else if (devonport_aud_tb.dut.u_sequencer.stamp_count != '0)
        work = 6;
      else if (devonport_aud_tb.dut.input_busy)
        work = 7;
      else
        work = 8;
      // the gates pass the edge after a cycle in which their enables are high
      if (devonport_aud_tb.dut.u_cg_seq.enable)
        sequencer_open[work]++;
      if (devonport_aud_tb.dut.u_cg_engine.enable)
        engine_open[work]++;
    end
  end

  final begin
    longint sequencer_total;
    longint engine_total;
    sequencer_total = 0;
    engine_total = 0;
    foreach (class_name[i]) begin
      sequencer_total += sequencer_open[i];
      engine_total += engine_open[i];
    end
    $display("OPEN CYCLES window %0d sequencer %0d engine %0d", window_cycles, sequencer_total, engine_total);
    foreach (class_name[i])
      $display("OPEN CYCLES %-18s sequencer %7d engine %7d", class_name[i], sequencer_open[i], engine_open[i]);
  end

endmodule
