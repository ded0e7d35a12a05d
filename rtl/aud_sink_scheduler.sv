module aud_sink_scheduler
  import aud_bch_pkg::*;
(
  input  logic         clk,
  input  logic         clk_engine,
  input  logic         rst_sync_n,
  input  logic         port_open,
  input  logic         sink_enable,

  output logic         ring_full,
  output logic [2:0]   ring_wr_slot,
  input  logic         ring_push,

  output logic         pb_rd_req,
  output logic [2:0]   pb_rd_slot,
  input  logic         pb_rd_grant,
  input  logic [255:0] pb_rd_data,

  output logic [63:0]  tx_data,
  output logic         tx_valid,
  output logic         tx_last,
  input  logic         tx_ready,

  output logic         active
);

  logic         enable;
  logic [3:0]   write_pointer;
  logic [3:0]   read_pointer;
  logic [3:0]   occupancy;
  logic         ring_empty;
  logic         read_in_flight;
  logic         packet_held;
  logic [2:0]   beat;
  logic         enable_q;
  logic [247:0] held_packet;

  // enable copy
  // the register file is across the die, so the enable is copied here on the engine clock, which runs at the
  // edge after every configuration write
  aud_config_copy u_config (
    .clk        (clk_engine),
    .rst_sync_n (rst_sync_n),
    .d          (sink_enable),
    .q          (enable)
  );

  // ring pointers
  // the assembler decides one cycle ahead of its write, so full and the
  // next slot already count a push that is in progress
  assign occupancy = write_pointer - read_pointer;
  assign ring_empty = (write_pointer == read_pointer);
  assign ring_full = occupancy[3] | ((occupancy == 4'd7) & ring_push);
  assign ring_wr_slot = write_pointer[2:0] + {2'b00, ring_push};

  assign pb_rd_req = enable & !ring_empty & !packet_held & !read_in_flight;
  assign pb_rd_slot = read_pointer[2:0];

  // beat word
  logic [23:0] header;
  logic [55:0] subpacket;
  logic [63:0] beat_word;

  assign header = held_packet[247:224];

  assign subpacket = (beat == 3'd1) ? held_packet[55:0]
                   : (beat == 3'd2) ? held_packet[111:56]
                   : (beat == 3'd3) ? held_packet[167:112]
                   : held_packet[223:168];

  // the code is linear, so each parity bit is built as one balanced xor tree
  // over the data bits whose column has that bit set
  function automatic logic [191:0] header_masks();
    logic [191:0] masks;
    for (int i = 0; i < 24; i++) begin
      logic [7:0] column;
      column = bch_parity24(24'd1 << i);
      for (int j = 0; j < 8; j++) begin
        masks[24 * j + i] = column[j];
      end
    end
    return masks;
  endfunction

  function automatic logic [447:0] subpacket_masks();
    logic [447:0] masks;
    for (int i = 0; i < 56; i++) begin
      logic [7:0] column;
      column = bch_parity56(56'd1 << i);
      for (int j = 0; j < 8; j++) begin
        masks[56 * j + i] = column[j];
      end
    end
    return masks;
  endfunction

  localparam logic [191:0] HEADER_MASK = header_masks();
  localparam logic [447:0] SUBPACKET_MASK = subpacket_masks();

  logic [7:0] header_parity;
  logic [7:0] subpacket_parity;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      header_parity[j] = ^(header & HEADER_MASK[24 * j +: 24]);
      subpacket_parity[j] = ^(subpacket & SUBPACKET_MASK[56 * j +: 56]);
    end
  end

  assign beat_word = (beat == 3'd0) ? {32'd0, header_parity, header}
                                    : {subpacket_parity, subpacket};

  // beat hand-off
  logic beat_load;
  logic valid_q;

  assign beat_load = packet_held & (!valid_q | tx_ready);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      read_in_flight <= 1'b0;
      packet_held <= 1'b0;
      beat <= 3'd0;
      valid_q <= 1'b0;
      tx_last <= 1'b0;
      enable_q <= 1'b0;
    end else begin
      enable_q <= enable;
      if (!enable) begin
        write_pointer <= 4'd0;
        read_pointer <= 4'd0;
        read_in_flight <= 1'b0;
        packet_held <= 1'b0;
        beat <= 3'd0;
        valid_q <= 1'b0;
        tx_last <= 1'b0;
      end else begin
        if (ring_push) begin
          write_pointer <= write_pointer + 4'd1;
        end
        if (pb_rd_grant) begin
          read_pointer <= read_pointer + 4'd1;
        end
        read_in_flight <= pb_rd_grant;

        if (read_in_flight) begin
          packet_held <= 1'b1;
          beat <= 3'd0;
        end else if (beat_load) begin
          packet_held <= (beat != 3'd4);
          beat <= beat + 3'd1;
        end

        if (beat_load) begin
          valid_q <= 1'b1;
          tx_last <= (beat == 3'd4);
        end else if (tx_ready) begin
          valid_q <= 1'b0;
          tx_last <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_in_flight) begin
      held_packet <= pb_rd_data[247:0];
    end
  end

  always_ff @(posedge clk) begin
    if (beat_load) begin
      tx_data <= beat_word;
    end
  end

  // the port closes with the synchronizer's last stage, an edge before the
  // synchronized reset clears the scheduler, so the link takes no beat at the
  // clearing edge
  assign tx_valid = valid_q & port_open;

  assign active = !ring_empty | read_in_flight | packet_held | valid_q | (enable ^ enable_q);

endmodule
