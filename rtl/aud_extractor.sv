module aud_extractor (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        port_open,
  input  logic [63:0] rx_data,
  input  logic        rx_valid,
  input  logic        rx_last,
  output logic        rx_ready,
  input  logic [15:0] cycle_count,
  input  logic [3:0]  fifo_wr_slot,
  input  logic [4:0]  fifo_free_slots,
  output logic        fifo_wr_en,
  output logic [6:0]  fifo_wr_addr,
  output logic [63:0] fifo_wr_data,
  output logic [2:0]  fifo_commit_frames,
  output logic [2:0]  fifo_commit_pairs,
  output logic [3:0]  fifo_commit_block,
  output logic [15:0] fifo_commit_stamp,
  output logic        input_busy,
  output logic        bch_error,
  output logic [2:0]  frame_commit
);

  localparam logic [2:0] LAST_BEAT = 3'd4;
  localparam logic [2:0] BEAT_OVERFLOW = 3'd5;
  localparam logic [7:0] TYPE_AUDIO = 8'h02;
  localparam logic [7:0] TYPE_3D_AUDIO = 8'h0B;

  logic        rx_ready_q;
  logic        accept;
  logic        keep_next;
  logic [2:0]  position_q;
  logic [2:0]  position_next;
  logic        beat_valid_q;
  logic        beat_last_q;
  logic [2:0]  beat_index_q;
  logic [63:0] beat_q;
  logic        beat_keep_q;

  logic        hdr_audio_q;
  logic        hdr_layout0_q;
  logic        hdr_3d_first_q;
  logic        hdr_3d_second_q;
  logic        hdr_any_present_q;
  logic [3:0]  hdr_present_q;
  logic [3:0]  hdr_keep_q;
  logic [3:0]  hdr_write_mask_q;
  logic [2:0]  hdr_frames_q;
  logic [2:0]  hdr_claim_q;
  logic [2:0]  hdr_pairs_q;
  logic [3:0]  hdr_frame_block_q;
  logic        claim_active_q;
  logic        parity_fail_q;
  logic        end_q;
  logic        length_ok_q;
  logic        pending_q;
  logic        pending_block_q;
  logic        bch_error_q;
  logic [1:0]  errors_owed_q;

  // beat capture
  assign accept = rx_valid && rx_ready;

  always_comb begin
    position_next = position_q;
    if (accept) begin
      if (rx_last) begin
        position_next = 3'd0;
      end else if (position_q != BEAT_OVERFLOW) begin
        position_next = position_q + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      position_q <= 3'd0;
      beat_valid_q <= 1'b0;
      beat_last_q <= 1'b0;
      beat_index_q <= 3'd0;
    end else begin
      position_q <= position_next;
      beat_valid_q <= accept;
      if (accept) begin
        beat_last_q <= rx_last;
        beat_index_q <= position_q;
      end
    end
  end

  // A beat offered without rx_ready is held by the sender, so loading it on
  // rx_valid alone is harmless and keeps rx_ready off the enable path.
  always_ff @(posedge clk) begin
    if (rx_valid) begin
      beat_q <= rx_data;
      beat_keep_q <= keep_next;
    end
  end

  // parity of the registered beat
  logic header_beat;
  logic subpacket_beat;
  logic header_parity_ok;
  logic subpacket_parity_ok;

  assign header_beat = beat_valid_q && (beat_index_q == 3'd0);
  assign subpacket_beat = beat_valid_q && (beat_index_q != 3'd0) && (beat_index_q != BEAT_OVERFLOW);
  assign header_parity_ok = aud_bch_pkg::bch_parity24(beat_q[23:0]) == beat_q[31:24];
  assign subpacket_parity_ok = aud_bch_pkg::bch_parity56(beat_q[55:0]) == beat_q[63:56];

  // header decode
  logic [7:0] header_type;
  logic [3:0] header_present;
  logic       header_mode;
  logic [3:0] header_flat;
  logic [3:0] header_block;
  logic       type_audio;
  logic       type_3d;
  logic       layout0;
  logic       layout1;
  logic       start_3d;
  logic       second_3d;
  logic       any_present;
  logic [1:0] highest_pair;
  logic [3:0] pairs_up_to_highest;
  logic [2:0] present_count;
  logic [3:0] compact_block;
  logic [1:0] compact_index;
  logic [3:0] write_mask;
  logic [2:0] frames;
  logic [2:0] claim;
  logic [2:0] pairs_minus_one;

  assign header_type = beat_q[7:0];
  assign header_present = beat_q[11:8];
  assign header_mode = beat_q[12];
  assign header_flat = beat_q[19:16];
  assign header_block = beat_q[23:20];

  assign type_audio = header_type == TYPE_AUDIO;
  assign type_3d = header_type == TYPE_3D_AUDIO;
  assign layout0 = type_audio && !header_mode;
  assign layout1 = type_audio && header_mode;
  assign start_3d = type_3d && header_mode;
  assign second_3d = type_3d && !header_mode;
  assign any_present = |header_present;

  assign pairs_up_to_highest[0] = |header_present[3:0];
  assign pairs_up_to_highest[1] = |header_present[3:1];
  assign pairs_up_to_highest[2] = |header_present[3:2];
  assign pairs_up_to_highest[3] = header_present[3];
  assign present_count = 3'(header_present[0]) + 3'(header_present[1]) + 3'(header_present[2]) + 3'(header_present[3]);

  assign highest_pair[1] = |header_present[3:2];
  assign highest_pair[0] = header_present[3] || (header_present[1] && !header_present[2]);

  // block starts in frame order
  always_comb begin
    compact_block = 4'b0000;
    compact_index = 2'd0;
    for (int subpacket = 0; subpacket < 4; subpacket++) begin
      if (header_present[subpacket]) begin
        compact_block[compact_index] = header_block[subpacket];
        compact_index = compact_index + 2'd1;
      end
    end
  end

  always_comb begin
    write_mask = 4'b0000;
    frames = 3'd0;
    claim = 3'd0;
    pairs_minus_one = 3'd0;
    if (layout0) begin
      write_mask = header_present;
      frames = present_count;
      claim = present_count;
    end else if (layout1) begin
      write_mask = pairs_up_to_highest;
      frames = 3'd1;
      claim = {2'b00, any_present};
      pairs_minus_one = {1'b0, highest_pair};
    end else if (start_3d) begin
      write_mask = {4{any_present}};
      claim = {2'b00, any_present};
    end else if (second_3d) begin
      write_mask = pairs_up_to_highest;
      frames = 3'd1;
      pairs_minus_one = {1'b1, highest_pair};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      hdr_audio_q <= 1'b0;
      hdr_layout0_q <= 1'b0;
      hdr_3d_first_q <= 1'b0;
      hdr_3d_second_q <= 1'b0;
      hdr_any_present_q <= 1'b0;
      hdr_present_q <= 4'b0000;
      hdr_keep_q <= 4'b0000;
      hdr_write_mask_q <= 4'b0000;
      hdr_frames_q <= 3'd0;
      hdr_claim_q <= 3'd0;
      hdr_pairs_q <= 3'd0;
      hdr_frame_block_q <= 4'b0000;
    end else if (header_beat) begin
      hdr_audio_q <= type_audio || type_3d;
      hdr_layout0_q <= layout0;
      hdr_3d_first_q <= start_3d;
      hdr_3d_second_q <= second_3d;
      hdr_any_present_q <= any_present;
      hdr_present_q <= header_present;
      hdr_keep_q <= header_present & ~header_flat;
      hdr_write_mask_q <= write_mask;
      hdr_frames_q <= frames;
      hdr_claim_q <= header_parity_ok ? claim : 3'd0;
      hdr_pairs_q <= pairs_minus_one;
      hdr_frame_block_q <= layout0 ? compact_block : {3'b000, header_block[0]};
    end
  end

  // keep flag of the next subpacket
  // Subpacket 0 may arrive while its header is still in this stage, so its
  // flag is then taken from the header beat itself.
  assign keep_next = header_beat ? (header_present[0] && !header_flat[0]) : hdr_keep_q[2'(position_q - 3'd1)];

  // frame words into the fifo
  logic [1:0] subpacket;
  logic [1:0] slot_offset;
  logic [2:0] word_index;

  assign subpacket = 2'(beat_index_q - 3'd1);

  always_comb begin
    slot_offset = 2'd0;
    for (int earlier = 0; earlier < 3; earlier++) begin
      if (earlier < int'(subpacket) && hdr_present_q[earlier]) begin
        slot_offset = slot_offset + 2'd1;
      end
    end
  end

  assign word_index = hdr_layout0_q ? 3'd0 : {hdr_3d_second_q, subpacket};
  assign fifo_wr_en = subpacket_beat && hdr_write_mask_q[subpacket] && !parity_fail_q && (pending_q || !hdr_3d_second_q);
  assign fifo_wr_addr = {fifo_wr_slot + {2'b00, (hdr_layout0_q ? slot_offset : 2'd0)}, word_index};
  assign fifo_wr_data = beat_keep_q ? {8'h00, beat_q[55:52], beat_q[47:24], beat_q[51:48], beat_q[23:0]} : 64'h0;

  // packet checks
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      parity_fail_q <= 1'b0;
      end_q <= 1'b0;
      length_ok_q <= 1'b0;
    end else begin
      end_q <= beat_valid_q && beat_last_q;
      if (beat_valid_q) begin
        length_ok_q <= beat_index_q == LAST_BEAT;
      end
      if (header_beat) begin
        parity_fail_q <= !header_parity_ok;
      end else if (subpacket_beat && !subpacket_parity_ok) begin
        parity_fail_q <= 1'b1;
      end
    end
  end

  // verdict and commit
  logic       packet_good;
  logic       commit_3d_start;
  logic       commit_3d_frame;
  logic       own_discard;
  logic       pending_discard;
  logic [2:0] errors_total;
  logic       error_now;

  assign packet_good = end_q && length_ok_q && !parity_fail_q && hdr_audio_q && hdr_any_present_q && (pending_q || !hdr_3d_second_q);
  assign commit_3d_start = packet_good && hdr_3d_first_q;
  assign commit_3d_frame = packet_good && hdr_3d_second_q;
  assign own_discard = end_q && hdr_audio_q && !packet_good;
  assign pending_discard = end_q && pending_q && !commit_3d_frame;

  assign fifo_commit_frames = packet_good ? hdr_frames_q : 3'd0;
  assign fifo_commit_pairs = hdr_pairs_q;
  assign fifo_commit_block = hdr_3d_second_q ? {3'b000, pending_block_q} : hdr_frame_block_q;
  assign fifo_commit_stamp = cycle_count;
  assign frame_commit = fifo_commit_frames;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      pending_q <= 1'b0;
      pending_block_q <= 1'b0;
      claim_active_q <= 1'b0;
    end else begin
      if (end_q) begin
        pending_q <= commit_3d_start;
      end
      if (commit_3d_start) begin
        pending_block_q <= hdr_frame_block_q[0];
      end
      if (header_beat) begin
        claim_active_q <= 1'b1;
      end else if (end_q) begin
        claim_active_q <= 1'b0;
      end
    end
  end

  // discard pulses
  // A bad second half of a 3D frame discards two packets at once, so the
  // second pulse is owed and sent in a following cycle.
  assign errors_total = 3'(errors_owed_q) + 3'(own_discard) + 3'(pending_discard);
  assign error_now = errors_total != 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      bch_error_q <= 1'b0;
      errors_owed_q <= 2'd0;
    end else begin
      bch_error_q <= error_now;
      errors_owed_q <= 2'(errors_total - 3'(error_now));
    end
  end

  assign bch_error = bch_error_q;

  // input flow control
  // A pending first half and the packet after it start at the same slot, so
  // the slots held are the larger of the two.
  logic [2:0] claim_held;
  logic [2:0] slots_held;
  logic       space_ok;
  logic       ready_wanted;
  logic       ready_idle;

  assign claim_held = claim_active_q ? hdr_claim_q : 3'd0;
  assign slots_held = (claim_held == 3'd0) ? {2'b00, pending_q} : claim_held;
  assign space_ok = fifo_free_slots >= (5'd4 + {2'b00, slots_held});
  assign ready_wanted = (position_next != 3'd0) || space_ok;
  assign ready_idle = (position_q != 3'd0) || space_ok;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      rx_ready_q <= 1'b0;
    end else begin
      rx_ready_q <= ready_wanted;
    end
  end

  // the port closes with the synchronizer's last stage, an edge before the
  // synchronized reset clears the logic behind it, so no beat is taken at
  // the clearing edge
  assign rx_ready = rx_ready_q & port_open;

  // activity
  // rx_ready follows the free count while no beat is offered, so a change of
  // it keeps the input branch clocked for one cycle. A beat offered opens the
  // gate through rx_valid, which is left out here to keep the port off this
  // path.
  assign input_busy = (position_q != 3'd0) || beat_valid_q || end_q || bch_error_q || (errors_owed_q != 2'd0) || (rst_sync_n && (ready_idle != rx_ready_q));

endmodule
