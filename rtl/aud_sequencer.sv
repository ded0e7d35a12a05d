module aud_sequencer #(
  parameter int NUM_MAC_UNITS = 6
) (
  input  logic                        clk,
  input  logic                        rst_sync_n,

  input  logic                        fifo_frame_ready,
  input  logic [20:0]                 fifo_head_desc,
  output logic                        fifo_rd_en,
  output logic [2:0]                  fifo_rd_word,
  input  logic [63:0]                 fifo_rd_data,
  output logic                        fifo_pop,
  output logic [15:0]                 cycle_count,

  input  logic [127:0]                sink_config,
  input  logic [7:0]                  sink_disabled,

  output logic                        coef_hold,
  input  logic                        coef_reg_busy,
  output logic                        coef_rd_en,
  output logic [7:0]                  coef_rd_addr,
  output logic [7:0]                  hist_ce,
  output logic [7:0]                  hist_we,
  output logic [63:0]                 hist_addr,
  output logic [511:0]                hist_wdata,

  output logic                        item_valid,
  output logic [2:0]                  item_sink,
  output logic                        item_has_samples,
  output logic [191:0]                item_samples,
  output logic                        item_packet_end,
  output logic                        item_restart,
  output logic [2:0]                  item_channels,
  output logic                        item_frame_end,
  output logic                        cs_capture,
  output logic                        cs_bit,
  output logic                        cs_block_start,
  input  logic                        frame_done,

  output logic                        latency_valid,
  output logic [15:0]                 latency_cycles,
  output logic                        seq_busy,
  output logic [NUM_MAC_UNITS-1:0]    unit_active,

  output logic [NUM_MAC_UNITS-1:0]    mac_valid,
  output logic [NUM_MAC_UNITS-1:0]    mac_decimate,
  output logic [NUM_MAC_UNITS-1:0]    mac_second,
  output logic [NUM_MAC_UNITS-1:0]    mac_first,
  output logic [NUM_MAC_UNITS-1:0]    mac_last,
  output logic [8*NUM_MAC_UNITS-1:0]  mac_select,
  output logic [5*NUM_MAC_UNITS-1:0]  mac_tap,
  output logic [23:0]                 mac_sample,
  input  logic [NUM_MAC_UNITS-1:0]    result_valid,
  input  logic [NUM_MAC_UNITS-1:0]    result_decimate,
  input  logic [NUM_MAC_UNITS-1:0]    result_channel,
  input  logic [24*NUM_MAC_UNITS-1:0] result_data,
  input  logic [NUM_MAC_UNITS-1:0]    unit_busy
);

  localparam int UNITS = NUM_MAC_UNITS;
  localparam int STAMP_DEPTH = 8;

  localparam logic [1:0] SLOT_EMPTY = 2'd0;
  localparam logic [1:0] SLOT_ACTIVE = 2'd1;
  localparam logic [1:0] SLOT_READY = 2'd2;
  localparam logic [1:0] SLOT_HELD = 2'd3;

  // configuration snapshot
  logic [7:0]            config_enable;
  logic [7:0][2:0]       config_channels;
  logic [7:0][1:0]       config_ratio;
  logic [7:0]            config_restart;
  logic [7:0]            previous_enable;
  logic [7:0][2:0]       previous_channels;
  logic [7:0][1:0]       previous_ratio;

  // loader and sample bank
  logic                  stamp_room;
  logic                  load_start;
  logic                  load_active;
  logic                  load_data_valid;
  logic [2:0]            load_data_word;
  logic                  sample_full;
  logic [15:0][23:0]     sample_bank;
  logic [5:0]            frame_count;
  logic [2:0]            load_pairs;
  logic                  load_packet_end;
  logic                  load_block_start;
  logic [5:0]            load_frame;
  logic [7:0]            load_enable;
  logic [7:0][2:0]       load_channels;
  logic [7:0][1:0]       load_ratio;
  logic [7:0]            load_restart;
  logic                  load_any_sink;

  // stamps of frames in flight
  logic [STAMP_DEPTH-1:0][15:0] stamp_queue;

  // channel status of frames in flight
  logic [STAMP_DEPTH-1:0][1:0] status_queue;
  logic [2:0]            status_write;
  logic [2:0]            status_read;
  logic                  status_push;
  logic                  first_item;
  logic [2:0]            stamp_write;
  logic [2:0]            stamp_read;
  logic [3:0]            stamp_count;
  logic                  stamp_pop;
  logic                  latency_capture;
  logic [15:0]           latency_end;
  logic [15:0]           latency_start;

  // downmix
  logic [1:0]            downmix_slot;
  logic                  bank_open;
  logic                  units_clear;
  logic                  downmix_waiting;
  logic                  downmix_claim;
  logic                  downmix_start;
  logic                  downmix_running;
  logic [7:0]            downmix_todo;
  logic [2:0]            downmix_sink;
  logic                  downmix_half;
  logic [3:0]            downmix_input;
  logic                  downmix_row_end;
  logic                  downmix_last_issue;
  logic                  coef_want;
  logic                  coef_owned;
  logic [2:0]            downmix_pairs;
  logic                  downmix_packet_end;
  logic [5:0]            downmix_frame;
  logic [7:0]            downmix_enable;
  logic [7:0][2:0]       downmix_channels;
  logic [7:0][1:0]       downmix_ratio;
  logic [7:0]            downmix_restart;
  logic                  downmix_result;
  logic                  downmix_result_last;
  logic [7:0]            downmix_result_todo;
  logic [2:0]            downmix_result_sink;
  logic                  downmix_result_half;
  logic [7:0][191:0]     downmix_row;

  // decimation stage
  logic                  record_start;
  logic                  record_valid;
  logic                  record_busy;
  logic [1:0]            record_pair;
  logic [7:0]            record_sinks;
  logic [7:0][1:0]       record_left;
  logic                  record_packet_end;
  logic [5:0]            record_frame;
  logic [7:0]            record_enable;
  logic [7:0][2:0]       record_channels;
  logic [7:0][1:0]       record_ratio;
  logic [7:0]            record_restart;
  logic [7:0]            record_output;
  logic [7:0]            record_pending;
  logic [7:0][5:0]       record_fill;
  logic [7:0]            record_from_downmix;
  logic [7:0][7:0]       record_mask;
  logic [7:0]            holder_items;
  logic                  stage_start;
  logic                  stage_active;
  logic                  stage_packet_end;
  logic [5:0]            stage_frame;
  logic [7:0]            stage_enable;
  logic [7:0][2:0]       stage_channels;
  logic [7:0][1:0]       stage_ratio;
  logic [7:0]            stage_output;
  logic [7:0]            stage_pending;
  logic [7:0][5:0]       stage_fill;
  logic [7:0]            stage_from_downmix;
  logic [7:0]            stage_has_samples;
  logic [7:0][7:0]       stage_mask;
  logic [7:0][5:0]       fill;
  logic [7:0]            restart_pending;
  logic [7:0]            start_decimate;
  logic [7:0]            start_from_downmix;
  logic [7:0]            start_output;
  logic [7:0]            start_pending;
  logic [7:0][5:0]       start_fill;
  logic [7:0][1:0]       start_last_pair;
  logic                  bank_read_done;

  // history port
  logic [7:0]            write_ce;
  logic [7:0]            read_ce;
  logic [7:0][7:0]       read_addr_sink;
  logic [7:0][7:0]       hist_addr_sink;

  // jobs
  logic [UNITS-1:0]      job_active;
  logic [UNITS-1:0][2:0] job_sink;
  logic [UNITS-1:0][1:0] job_pair;
  logic [UNITS-1:0][4:0] job_tap;
  logic [UNITS-1:0]      job_second;
  logic [UNITS-1:0]      job_go;
  logic [UNITS-1:0]      job_last_read;
  logic [UNITS-1:0][5:0] read_age;
  logic [UNITS-1:0][7:0] read_addr;
  logic [UNITS-1:0]      read_zero;
  logic [UNITS-1:0][2:0] tag_sink;
  logic [UNITS-1:0][1:0] tag_pair;
  logic [UNITS-1:0]      unit_free;
  logic                  dispatch;
  logic [2:0]            dispatch_unit;
  logic [2:0]            dispatch_sink;
  logic [7:0]            dispatch_onehot;
  logic [1:0]            dispatch_pair;
  logic [7:0]            sink_reading;
  logic [7:0]            sink_finishing;
  logic [UNITS-1:0]      job_final;
  logic [7:0]            candidate;
  logic [7:0]            level_mask;
  logic [7:0]            chosen_level;
  logic [7:0][1:0]       next_pair;
  logic [7:0][2:0]       pairs_left;
  logic [7:0][2:0]       results_left;

  // decimation results
  logic [7:0]            result_hit;
  logic [7:0]            result_second;
  logic [7:0][2:0]       result_index;
  logic [7:0][23:0]      result_sample;
  logic [7:0][191:0]     decimation_row;

  // items
  logic [7:0]            item_ready;
  logic [7:0]            item_choice;
  logic [2:0]            item_pick;
  logic                  item_last;
  logic                  item_issue;
  logic                  marker_issue;
  logic [7:0]            item_onehot;
  logic                  choice_valid;
  logic [2:0]            choice_sink;
  logic [7:0]            choice_onehot;
  logic                  choice_has_samples;
  logic                  choice_packet_end;
  logic                  choice_restart;
  logic [2:0]            choice_channels;
  logic                  choice_frame_end;
  logic [191:0]          item_row;
  logic [7:0]            item_mask;
  logic [191:0]          item_masked;

  // unit control, issue stage
  logic [UNITS-1:0]      issue_next_valid;
  logic [UNITS-1:0]      issue_next_decimate;
  logic [UNITS-1:0]      issue_next_second;
  logic [UNITS-1:0]      issue_next_first;
  logic [UNITS-1:0]      issue_next_last;
  logic [UNITS-1:0][7:0] issue_next_select;
  logic [UNITS-1:0]      issue_valid;
  logic [UNITS-1:0]      issue_decimate;
  logic [UNITS-1:0]      issue_second;
  logic [UNITS-1:0]      issue_first;
  logic [UNITS-1:0]      issue_last;
  logic [UNITS-1:0][7:0] issue_select;
  logic [UNITS-1:0][4:0] issue_tap;

  // cycle counter, running whenever the sequencer clock does
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      cycle_count <= 16'd0;
    end else begin
      cycle_count <= cycle_count + 16'd1;
    end
  end

  // configuration fields and restart against the previous frame
  always_comb begin
    for (int sink = 0; sink < 8; sink++) begin
      config_enable[sink] = sink_config[16*sink];
      config_channels[sink] = sink_config[16*sink+4 +: 3];
      config_ratio[sink] = sink_config[16*sink+9] ? 2'd2 : sink_config[16*sink+8 +: 2];
      config_restart[sink] = config_enable[sink]
                           && (!previous_enable[sink] || sink_disabled[sink]
                               || config_channels[sink] != previous_channels[sink]
                               || config_ratio[sink] != previous_ratio[sink]);
    end
  end

  // frame load
  assign stamp_room = stamp_count != 4'(STAMP_DEPTH);
  assign load_start = fifo_frame_ready && !load_active && !sample_full && stamp_room;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      load_active <= 1'b0;
      fifo_rd_en <= 1'b0;
      fifo_rd_word <= 3'd0;
      load_data_valid <= 1'b0;
      fifo_pop <= 1'b0;
      frame_count <= 6'd0;
      previous_enable <= '0;
      previous_channels <= '0;
      previous_ratio <= '0;
    end else begin
      load_data_valid <= fifo_rd_en;
      fifo_pop <= fifo_rd_en && fifo_rd_word == load_pairs;
      if (load_start) begin
        load_active <= 1'b1;
        fifo_rd_en <= 1'b1;
        fifo_rd_word <= 3'd0;
        frame_count <= frame_count + 6'd1;
        previous_enable <= config_enable;
        previous_channels <= config_channels;
        previous_ratio <= config_ratio;
      end else if (fifo_rd_en) begin
        if (fifo_rd_word == load_pairs) begin
          fifo_rd_en <= 1'b0;
        end else begin
          fifo_rd_word <= fifo_rd_word + 3'd1;
        end
      end
      if (fifo_pop) begin
        load_active <= 1'b0;
      end
    end
  end

  // a frame in flight at a disable loses its restart, so that the lane drops its items
  always_ff @(posedge clk) begin
    load_restart <= load_restart & config_enable;
    if (load_start) begin
      load_pairs <= fifo_head_desc[2:0];
      load_packet_end <= fifo_head_desc[3];
      load_block_start <= fifo_head_desc[4];
      load_frame <= frame_count;
      load_enable <= config_enable;
      load_channels <= config_channels;
      load_ratio <= config_ratio;
      load_restart <= config_restart;
    end
    if (fifo_rd_en) begin
      load_data_word <= fifo_rd_word;
    end
    if (load_data_valid) begin
      sample_bank[2*load_data_word] <= fifo_rd_data[23:0];
      sample_bank[2*load_data_word+1] <= fifo_rd_data[51:28];
    end
    if (status_push) begin
      status_queue[status_write] <= {load_block_start, fifo_rd_data[26]};
    end
  end

  // channel status capture
  // a frame's status bit reaches the assembler with the frame's first item, so
  // that every packet of frame n is built from the block captured up to frame n
  // and no later, however far the loads run ahead of the items
  assign status_push = load_data_valid && load_data_word == 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      status_write <= 3'd0;
      status_read <= 3'd0;
      first_item <= 1'b1;
      cs_capture <= 1'b0;
    end else begin
      if (status_push) begin
        status_write <= status_write + 3'd1;
      end
      if (choice_valid && first_item) begin
        status_read <= status_read + 3'd1;
      end
      if (choice_valid) begin
        first_item <= choice_frame_end;
      end
      cs_capture <= choice_valid && first_item;
    end
  end

  always_ff @(posedge clk) begin
    if (choice_valid && first_item) begin
      cs_bit <= status_queue[status_read][0];
      cs_block_start <= status_queue[status_read][1];
    end
  end

  assign load_any_sink = load_enable != 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      sample_full <= 1'b0;
    end else if (fifo_pop) begin
      sample_full <= 1'b1;
    end else if (downmix_last_issue || (downmix_start && !load_any_sink)) begin
      sample_full <= 1'b0;
    end
  end

  // stamps and latency
  assign stamp_pop = frame_done && stamp_count != 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      stamp_write <= 3'd0;
      stamp_read <= 3'd0;
      stamp_count <= 4'd0;
      latency_capture <= 1'b0;
      latency_valid <= 1'b0;
    end else begin
      if (load_start) begin
        stamp_write <= stamp_write + 3'd1;
      end
      if (stamp_pop) begin
        stamp_read <= stamp_read + 3'd1;
      end
      stamp_count <= stamp_count + {3'd0, load_start} - {3'd0, stamp_pop};
      latency_capture <= stamp_pop;
      latency_valid <= latency_capture;
    end
  end

  always_ff @(posedge clk) begin
    if (load_start) begin
      stamp_queue[stamp_write] <= fifo_head_desc[20:5];
    end
    if (stamp_pop) begin
      latency_end <= cycle_count;
      latency_start <= stamp_queue[stamp_read];
    end
    if (latency_capture) begin
      latency_cycles <= latency_end - latency_start;
    end
  end

  // downmix bank ownership
  // the next downmix may start as soon as the write step holds the bank for a
  // frame without 1:1 items, because its first result lands at least ten
  // cycles later, after the history writes have read the bank
  assign bank_open = downmix_slot == SLOT_EMPTY || (downmix_slot == SLOT_HELD && holder_items == 8'd0);

  always_comb begin
    units_clear = 1'b1;
    for (int unit = 0; unit < 4; unit++) begin
      if (job_active[unit] || (issue_valid[unit] && issue_decimate[unit])) begin
        units_clear = 1'b0;
      end
    end
  end

  // units 0 to 3 take no new job while a downmix waits for them
  assign downmix_waiting = bank_open
                         && (((sample_full || load_active) && load_any_sink)
                             || (fifo_frame_ready && !load_active && !sample_full && stamp_room && config_enable != 8'd0));
  assign downmix_claim = downmix_waiting || downmix_running;
  assign downmix_start = sample_full && !downmix_running && bank_open
                       && (!load_any_sink || (coef_owned && units_clear));

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      downmix_slot <= SLOT_EMPTY;
    end else if (downmix_start) begin
      downmix_slot <= load_any_sink ? SLOT_ACTIVE : SLOT_READY;
    end else if (downmix_result_last) begin
      downmix_slot <= SLOT_READY;
    end else if (record_start) begin
      downmix_slot <= SLOT_HELD;
    end else if (downmix_slot == SLOT_HELD && bank_read_done) begin
      downmix_slot <= SLOT_EMPTY;
    end
  end

  always_ff @(posedge clk) begin
    downmix_restart <= downmix_restart & config_enable;
    if (downmix_start) begin
      downmix_pairs <= load_pairs;
      downmix_packet_end <= load_packet_end;
      downmix_frame <= load_frame;
      downmix_enable <= load_enable;
      downmix_channels <= load_channels;
      downmix_ratio <= load_ratio;
      downmix_restart <= load_restart;
    end
  end

  // coefficient memory hold, raised as the bank is about to open
  assign coef_want = sample_full && !downmix_running && load_any_sink
                   && (bank_open || (record_start && (start_pending & start_from_downmix) == 8'd0));

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      coef_hold <= 1'b0;
      coef_owned <= 1'b0;
    end else begin
      coef_hold <= coef_hold ? !downmix_last_issue : coef_want;
      coef_owned <= coef_hold && !downmix_last_issue && (coef_owned || !coef_reg_busy);
    end
  end

  // downmix issue, one coefficient word a cycle, two rows for each enabled sink
  always_comb begin
    downmix_sink = 3'd0;
    downmix_result_sink = 3'd0;
    for (int sink = 7; sink >= 0; sink--) begin
      if (downmix_todo[sink]) begin
        downmix_sink = 3'(sink);
      end
      if (downmix_result_todo[sink]) begin
        downmix_result_sink = 3'(sink);
      end
    end
  end

  assign downmix_row_end = downmix_input == {downmix_pairs, 1'b1};
  assign downmix_last_issue = downmix_running && downmix_row_end && downmix_half
                            && (downmix_todo & (downmix_todo - 8'd1)) == 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      downmix_running <= 1'b0;
      coef_rd_en <= 1'b0;
    end else begin
      coef_rd_en <= downmix_running;
      if (downmix_start) begin
        downmix_running <= load_any_sink;
      end else if (downmix_last_issue) begin
        downmix_running <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (downmix_start) begin
      downmix_todo <= load_enable;
      downmix_half <= 1'b0;
      downmix_input <= 4'd0;
    end else if (downmix_running) begin
      if (downmix_row_end) begin
        downmix_input <= 4'd0;
        downmix_half <= !downmix_half;
        if (downmix_half) begin
          downmix_todo[downmix_sink] <= 1'b0;
        end
      end else begin
        downmix_input <= downmix_input + 4'd1;
      end
    end
    if (downmix_running) begin
      coef_rd_addr <= {downmix_sink, downmix_half, downmix_input};
    end
    if (coef_rd_en) begin
      mac_sample <= sample_bank[coef_rd_addr[3:0]];
    end
  end

  // downmix results, units 0 to 3 in step, one row of four output channels at a time
  assign downmix_result = (result_valid[3:0] & ~result_decimate[3:0]) != 4'd0;
  assign downmix_result_last = downmix_result && downmix_result_half
                             && (downmix_result_todo & (downmix_result_todo - 8'd1)) == 8'd0;

  always_ff @(posedge clk) begin
    if (downmix_start) begin
      downmix_result_todo <= load_enable;
      downmix_result_half <= 1'b0;
    end else if (downmix_result) begin
      downmix_result_half <= !downmix_result_half;
      if (downmix_result_half) begin
        downmix_result_todo[downmix_result_sink] <= 1'b0;
      end
    end
  end

  // history write step, which may run one frame ahead of the decimation jobs
  assign record_start = !record_valid && downmix_slot == SLOT_READY;

  always_comb begin
    for (int sink = 0; sink < 8; sink++) begin
      logic [2:0] channels;
      channels = downmix_channels[sink];
      start_decimate[sink] = downmix_enable[sink] && downmix_ratio[sink] != 2'd0;
      start_from_downmix[sink] = downmix_enable[sink] && downmix_ratio[sink] == 2'd0;
      start_output[sink] = start_decimate[sink]
                         && (downmix_ratio[sink] == 2'd1 ? downmix_frame[0] : downmix_frame[1:0] == 2'd3);
      start_pending[sink] = downmix_enable[sink]
                          && (downmix_ratio[sink] == 2'd0 || start_output[sink] || downmix_packet_end);
      start_fill[sink] = downmix_restart[sink] ? 6'd0 : fill[sink];
      if (start_decimate[sink] && start_fill[sink] != 6'd48) begin
        start_fill[sink] = start_fill[sink] + 6'd1;
      end
      start_last_pair[sink] = channels[2:1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      record_valid <= 1'b0;
      record_sinks <= 8'd0;
      fill <= '0;
    end else begin
      if (record_start) begin
        record_valid <= 1'b1;
        record_sinks <= start_decimate;
        fill <= start_fill;
      end else begin
        if (stage_start) begin
          record_valid <= 1'b0;
        end
        for (int sink = 0; sink < 8; sink++) begin
          if (record_left[sink] == 2'd0) begin
            record_sinks[sink] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    record_restart <= record_restart & config_enable;
    if (record_start) begin
      record_pair <= 2'd0;
      record_left <= start_last_pair;
      record_packet_end <= downmix_packet_end;
      record_frame <= downmix_frame;
      record_enable <= downmix_enable;
      record_channels <= downmix_channels;
      record_ratio <= downmix_ratio;
      record_restart <= downmix_restart;
      record_output <= start_output;
      record_pending <= start_pending;
      record_fill <= start_fill;
    end else if (record_busy) begin
      record_pair <= record_pair + 2'd1;
      for (int sink = 0; sink < 8; sink++) begin
        record_left[sink] <= record_left[sink] - 2'd1;
      end
    end
  end

  always_comb begin
    for (int sink = 0; sink < 8; sink++) begin
      logic [7:0] mask;
      for (int channel = 0; channel < 8; channel++) begin
        mask[channel] = 3'(channel) <= record_channels[sink];
      end
      record_from_downmix[sink] = record_enable[sink] && record_ratio[sink] == 2'd0;
      record_mask[sink] = mask;
    end
  end

  // pair p of every decimating sink in cycle p, ahead of any job read of that sink
  assign write_ce = record_sinks;
  assign record_busy = record_sinks != 8'd0;

  // the bank is read by the history writes and by the 1:1 items of the frame
  // that holds it, which is in the write step or, once that is empty, in the
  // decimation stage
  assign holder_items = record_valid ? record_pending & record_from_downmix : stage_pending & stage_from_downmix;
  assign bank_read_done = !record_busy && holder_items == 8'd0;

  // decimation stage, jobs and items in frame order
  assign stage_start = !stage_active && record_valid && !record_busy;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      stage_active <= 1'b0;
      stage_pending <= '0;
      restart_pending <= '0;
    end else begin
      restart_pending <= restart_pending & config_enable;
      if (stage_start) begin
        stage_active <= 1'b1;
        stage_pending <= record_pending;
        restart_pending <= restart_pending | record_restart;
      end else begin
        if ((item_issue && item_last) || marker_issue) begin
          stage_active <= 1'b0;
        end
        if (item_issue) begin
          stage_pending[item_pick] <= 1'b0;
          restart_pending[item_pick] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_start) begin
      stage_packet_end <= record_packet_end;
      stage_frame <= record_frame;
      stage_enable <= record_enable;
      stage_channels <= record_channels;
      stage_ratio <= record_ratio;
      stage_output <= record_output;
      stage_fill <= record_fill;
      stage_mask <= record_mask;
    end
  end

  always_comb begin
    for (int sink = 0; sink < 8; sink++) begin
      stage_from_downmix[sink] = stage_enable[sink] && stage_ratio[sink] == 2'd0;
      stage_has_samples[sink] = stage_from_downmix[sink] || stage_output[sink];
    end
  end

  // history reads of the running jobs
  always_comb begin
    for (int unit = 0; unit < UNITS; unit++) begin
      read_age[unit] = job_second[unit] ? 6'd47 - {1'b0, job_tap[unit]} : {1'b0, job_tap[unit]};
      read_addr[unit] = {job_pair[unit], stage_frame - read_age[unit]};
      read_zero[unit] = read_age[unit] >= stage_fill[job_sink[unit]];
      job_go[unit] = job_active[unit] && !write_ce[job_sink[unit]];
      job_last_read[unit] = job_go[unit] && job_final[unit];
    end
  end

  always_comb begin
    for (int sink = 0; sink < 8; sink++) begin
      read_ce[sink] = 1'b0;
      read_addr_sink[sink] = 8'd0;
      sink_finishing[sink] = 1'b0;
      for (int unit = 0; unit < UNITS; unit++) begin
        if (job_active[unit] && job_sink[unit] == 3'(sink)) begin
          read_ce[sink] = read_ce[sink] | (job_go[unit] && !read_zero[unit]);
          read_addr_sink[sink] = read_addr_sink[sink] | read_addr[unit];
          sink_finishing[sink] = sink_finishing[sink] | job_last_read[unit];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      hist_ce <= 8'd0;
      hist_we <= 8'd0;
    end else begin
      hist_ce <= write_ce | read_ce;
      hist_we <= write_ce;
    end
  end

  always_ff @(posedge clk) begin
    for (int sink = 0; sink < 8; sink++) begin
      if (write_ce[sink]) begin
        hist_addr_sink[sink] <= {record_pair, record_frame};
      end else if (read_ce[sink]) begin
        hist_addr_sink[sink] <= read_addr_sink[sink];
      end
    end
  end

  // write data comes straight from the bank, selected by the pair in the address
  always_comb begin
    for (int sink = 0; sink < 8; sink++) begin
      logic [7:0]   address;
      logic [191:0] row;
      address = hist_addr_sink[sink];
      row = downmix_row[sink];
      hist_addr[8*sink +: 8] = address;
      hist_wdata[64*sink +: 64] = {16'd0, row[48*address[7:6] +: 48]};
    end
  end

  // job dispatch, one a cycle, sink with the most pairs left first
  always_comb begin
    for (int unit = 0; unit < UNITS; unit++) begin
      unit_free[unit] = (!job_active[unit] || job_last_read[unit]) && (unit >= 4 || !downmix_claim);
    end
    dispatch_unit = 3'd0;
    for (int unit = UNITS - 1; unit >= 0; unit--) begin
      if (unit_free[unit]) begin
        dispatch_unit = 3'(unit);
      end
    end

    for (int sink = 0; sink < 8; sink++) begin
      candidate[sink] = pairs_left[sink] != 3'd0 && !sink_reading[sink];
    end
    chosen_level = 8'd0;
    for (int level = 1; level <= 4; level++) begin
      for (int sink = 0; sink < 8; sink++) begin
        level_mask[sink] = candidate[sink] && pairs_left[sink] == 3'(level);
      end
      if (level_mask != 8'd0) begin
        chosen_level = level_mask;
      end
    end
    dispatch_onehot = chosen_level & ~(chosen_level - 8'd1);
    dispatch_sink = 3'd0;
    dispatch_pair = 2'd0;
    for (int sink = 0; sink < 8; sink++) begin
      if (dispatch_onehot[sink]) begin
        dispatch_sink = dispatch_sink | 3'(sink);
        dispatch_pair = dispatch_pair | next_pair[sink];
      end
    end
    dispatch = unit_free != '0 && candidate != 8'd0;
  end

  // a sink is read by one job at a time, from its dispatch to its last read
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      sink_reading <= 8'd0;
    end else begin
      for (int sink = 0; sink < 8; sink++) begin
        if (dispatch && dispatch_onehot[sink]) begin
          sink_reading[sink] <= 1'b1;
        end else if (sink_finishing[sink]) begin
          sink_reading[sink] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      job_active <= '0;
    end else begin
      for (int unit = 0; unit < UNITS; unit++) begin
        if (dispatch && dispatch_unit == 3'(unit)) begin
          job_active[unit] <= 1'b1;
        end else if (job_last_read[unit]) begin
          job_active[unit] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int unit = 0; unit < UNITS; unit++) begin
      if (dispatch && dispatch_unit == 3'(unit)) begin
        job_sink[unit] <= dispatch_sink;
        job_pair[unit] <= dispatch_pair;
        job_tap[unit] <= 5'd0;
        job_second[unit] <= 1'b0;
        job_final[unit] <= 1'b0;
      end else if (job_go[unit]) begin
        job_second[unit] <= !job_second[unit];
        job_final[unit] <= !job_second[unit] && job_tap[unit] == 5'd23;
        if (job_second[unit]) begin
          job_tap[unit] <= job_tap[unit] + 5'd1;
        end
      end
      if (job_last_read[unit]) begin
        tag_sink[unit] <= job_sink[unit];
        tag_pair[unit] <= job_pair[unit];
      end
    end
    for (int sink = 0; sink < 8; sink++) begin
      if (stage_start) begin
        next_pair[sink] <= 2'd0;
      end else if (dispatch && dispatch_onehot[sink]) begin
        next_pair[sink] <= next_pair[sink] + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      pairs_left <= '0;
    end else begin
      for (int sink = 0; sink < 8; sink++) begin
        logic [2:0] channels;
        channels = record_channels[sink];
        if (stage_start) begin
          pairs_left[sink] <= record_output[sink] ? {1'b0, channels[2:1]} + 3'd1 : 3'd0;
        end else if (dispatch && dispatch_onehot[sink]) begin
          pairs_left[sink] <= pairs_left[sink] - 3'd1;
        end
      end
    end
  end

  // decimation results, at most one unit a sink in any cycle
  always_comb begin
    for (int sink = 0; sink < 8; sink++) begin
      result_hit[sink] = 1'b0;
      result_second[sink] = 1'b0;
      result_index[sink] = 3'd0;
      result_sample[sink] = 24'd0;
      for (int unit = 0; unit < UNITS; unit++) begin
        if (result_valid[unit] && result_decimate[unit] && tag_sink[unit] == 3'(sink)) begin
          result_hit[sink] = 1'b1;
          result_second[sink] = result_second[sink] | result_channel[unit];
          result_index[sink] = result_index[sink] | {tag_pair[unit], result_channel[unit]};
          result_sample[sink] = result_sample[sink] | result_data[24*unit +: 24];
        end
      end
    end
  end

  // downmix and decimation banks, channel c of the downmix fed by unit c mod 4
  for (genvar sink = 0; sink < 8; sink++) begin : g_bank
    for (genvar channel = 0; channel < 8; channel++) begin : g_channel
      logic [23:0] downmix_value;
      logic [23:0] decimation_value;

      always_ff @(posedge clk) begin
        if (downmix_result && downmix_result_sink == 3'(sink) && downmix_result_half == 1'(channel / 4)) begin
          downmix_value <= result_data[24*(channel%4) +: 24];
        end
        if (result_hit[sink] && result_index[sink] == 3'(channel)) begin
          decimation_value <= result_sample[sink];
        end
      end

      assign downmix_row[sink][24*channel +: 24] = downmix_value;
      assign decimation_row[sink][24*channel +: 24] = decimation_value;
    end
  end

  always_ff @(posedge clk) begin
    for (int sink = 0; sink < 8; sink++) begin
      logic [2:0] channels;
      channels = record_channels[sink];
      if (stage_start) begin
        results_left[sink] <= record_output[sink] ? {1'b0, channels[2:1]} + 3'd1 : 3'd0;
      end else if (result_hit[sink] && result_second[sink]) begin
        results_left[sink] <= results_left[sink] - 3'd1;
      end
    end
  end

  // items, 1:1 sinks first, then in order of completion
  always_comb begin
    for (int sink = 0; sink < 8; sink++) begin
      item_ready[sink] = stage_pending[sink] && results_left[sink] == 3'd0;
    end
    item_choice = (item_ready & stage_from_downmix) != 8'd0 ? item_ready & stage_from_downmix : item_ready;
    item_pick = 3'd0;
    item_onehot = 8'd0;
    for (int sink = 7; sink >= 0; sink--) begin
      if (item_choice[sink]) begin
        item_pick = 3'(sink);
        item_onehot = 8'd1 << sink;
      end
    end
    item_last = (stage_pending & ~(8'd1 << item_pick)) == 8'd0;
    item_issue = stage_active && item_ready != 8'd0;
    marker_issue = stage_active && stage_pending == 8'd0;
  end

  // the choice is registered and the sample select follows a cycle later
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      choice_valid <= 1'b0;
      item_valid <= 1'b0;
    end else begin
      choice_valid <= item_issue || marker_issue;
      item_valid <= choice_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (item_issue) begin
      choice_sink <= item_pick;
      choice_onehot <= item_onehot;
      choice_has_samples <= stage_has_samples[item_pick];
      choice_packet_end <= stage_packet_end;
      choice_restart <= restart_pending[item_pick];
      choice_channels <= stage_channels[item_pick];
      choice_frame_end <= item_last;
    end else if (marker_issue) begin
      choice_sink <= 3'd0;
      choice_onehot <= 8'd0;
      choice_has_samples <= 1'b0;
      choice_packet_end <= 1'b0;
      choice_restart <= 1'b0;
      choice_channels <= 3'd0;
      choice_frame_end <= 1'b1;
    end
  end

  always_comb begin
    item_row = 192'd0;
    item_mask = 8'd0;
    for (int sink = 0; sink < 8; sink++) begin
      item_row = item_row | ({192{choice_onehot[sink]}} & (stage_from_downmix[sink] ? downmix_row[sink] : decimation_row[sink]));
      item_mask = item_mask | ({8{choice_onehot[sink]}} & stage_mask[sink]);
    end
    for (int channel = 0; channel < 8; channel++) begin
      item_masked[24*channel +: 24] = {24{item_mask[channel]}} & item_row[24*channel +: 24];
    end
  end

  // samples are loaded only for items that carry them
  always_ff @(posedge clk) begin
    if (choice_valid) begin
      item_sink <= choice_sink;
      item_has_samples <= choice_has_samples;
      item_packet_end <= choice_packet_end;
      item_restart <= choice_restart;
      item_channels <= choice_channels;
      item_frame_end <= choice_frame_end;
    end
    if (choice_valid && choice_has_samples) begin
      item_samples <= item_masked;
    end
  end

  // unit control, issue stage then the cycle of the memory data
  always_comb begin
    for (int unit = 0; unit < UNITS; unit++) begin
      if (unit < 4 && downmix_running) begin
        issue_next_valid[unit] = 1'b1;
        issue_next_decimate[unit] = 1'b0;
        issue_next_second[unit] = 1'b0;
        issue_next_first[unit] = downmix_input == 4'd0;
        issue_next_last[unit] = downmix_row_end;
        issue_next_select[unit] = 8'd0;
      end else begin
        issue_next_valid[unit] = job_go[unit];
        issue_next_decimate[unit] = 1'b1;
        issue_next_second[unit] = job_second[unit];
        issue_next_first[unit] = job_tap[unit] == 5'd0;
        issue_next_last[unit] = job_tap[unit] == 5'd23;
        issue_next_select[unit] = read_zero[unit] ? 8'd0 : 8'd1 << job_sink[unit];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      issue_valid <= '0;
      mac_valid <= '0;
    end else begin
      issue_valid <= issue_next_valid;
      mac_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int unit = 0; unit < UNITS; unit++) begin
      if (issue_next_valid[unit]) begin
        issue_decimate[unit] <= issue_next_decimate[unit];
        issue_second[unit] <= issue_next_second[unit];
        issue_first[unit] <= issue_next_first[unit];
        issue_last[unit] <= issue_next_last[unit];
        issue_select[unit] <= issue_next_select[unit];
        issue_tap[unit] <= job_tap[unit];
      end
      if (issue_valid[unit]) begin
        mac_decimate[unit] <= issue_decimate[unit];
        mac_second[unit] <= issue_second[unit];
        mac_first[unit] <= issue_first[unit];
        mac_last[unit] <= issue_last[unit];
        mac_select[8*unit +: 8] <= issue_select[unit];
        mac_tap[5*unit +: 5] <= issue_tap[unit];
      end
    end
  end

  // activity
  assign seq_busy = load_active || sample_full || downmix_slot != SLOT_EMPTY || downmix_running
                 || coef_hold || coef_owned || coef_rd_en || record_valid || stage_active || stamp_count != 4'd0
                 || choice_valid || item_valid || cs_capture || latency_capture || latency_valid || hist_ce != 8'd0
                 || issue_valid != '0 || mac_valid != '0 || unit_busy != '0 || job_active != '0;

  assign unit_active = mac_valid | unit_busy;

endmodule
