module wte_pack_root (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         link_down,
  input  logic         a_valid,
  output logic         a_ready,
  input  logic [319:0] a_data,
  input  logic [6:0]   a_len,
  input  logic         b_valid,
  output logic         b_ready,
  input  logic [319:0] b_data,
  input  logic [6:0]   b_len,
  input  logic         sync_request,
  input  logic [15:0]  sync_interval,
  input  logic         pad_request,
  output logic         empty,
  output logic         wr_valid,
  input  logic         wr_ready,
  output logic [127:0] wr_data,
  output logic         wr_last,
  output logic         beat_written
);

  localparam int AccNibbles = 191;

  logic         clear;
  logic         merge_valid;
  logic         merge_ready;
  logic         merge_load;
  logic         merge_clk;
  logic [319:0] a_group;
  logic [319:0] b_group;
  logic [6:0]   a_offset;
  logic [6:0]   b_length;
  logic [639:0] merged_data;
  logic [7:0]   merged_len;
  logic [639:0] merge_data;
  logic [7:0]   merge_len;

  logic [7:0]   fill;
  logic [7:0]   kept_fill;
  logic [7:0]   fill_next;
  logic [AccNibbles*4-1:0] acc;
  logic [AccNibbles*4-1:0] acc_shifted;
  logic [AccNibbles*4-1:0] aligned;
  logic [AccNibbles*4-1:0] keep_bits;
  logic [AccNibbles-1:0]   keep;

  logic         full_beat;
  logic         partial_beat;
  logic         room;
  logic         accept;
  logic         pad_beat;
  logic         sync_beat;
  logic         emit;
  logic         sync_pending;
  logic         sync_taking;
  logic         interval_reached;
  logic [15:0]  beat_count;
  logic [15:0]  beat_count_next;
  logic [4:0]   idle_count;

  assign clear = !rst_n || link_down;

  // merge stage, group b right after group a
  assign a_group = a_valid ? a_data : '0;
  assign b_group = b_valid ? b_data : '0;
  assign a_offset = a_valid ? a_len : '0;
  assign b_length = b_valid ? b_len : '0;
  assign merged_data = {320'b0, a_group} | ({320'b0, b_group} << {a_offset, 2'b00});
  assign merged_len = {1'b0, a_offset} + {1'b0, b_length};

  assign merge_ready = !merge_valid || accept;
  assign merge_load = merge_ready && (a_valid || b_valid);
  assign a_ready = merge_ready;
  assign b_ready = merge_ready;

  wte_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (merge_load),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_data <= merged_data;
    merge_len <= merged_len;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      merge_valid <= 1'b0;
    end else if (merge_ready) begin
      merge_valid <= a_valid || b_valid;
    end
  end

  // beat selection
  assign full_beat = fill >= 8'd32;
  assign partial_beat = fill != 8'd0 && !full_beat;
  assign sync_beat = sync_pending && fill == 8'd0;
  assign pad_beat = partial_beat && (sync_pending
                                     || (idle_count[4] && !merge_valid)
                                     || (pad_request && !merge_valid && !a_valid && !b_valid));
  assign wr_valid = !clear && (full_beat || pad_beat || sync_beat);
  assign emit = wr_valid && wr_ready;

  // the sync beat goes out with an empty accumulator, so only bit 2 needs setting
  assign wr_data = acc[127:0] | {125'b0, sync_beat, 2'b00};
  assign wr_last = sync_beat;

  // accumulator append
  // A group is taken in the sync beat's own cycle, since the accumulator is empty then and the
  // sync beat is a constant, so the group follows it.
  assign room = fill < 8'd32 || (fill < 8'd64 && wr_ready);
  assign sync_taking = sync_beat && wr_ready;
  assign accept = merge_valid && room && (!sync_pending || sync_taking) && !sync_request && !clear;

  always_comb begin
    if (clear) begin
      kept_fill = 8'd0;
    end else if (!emit) begin
      kept_fill = fill;
    end else if (full_beat) begin
      kept_fill = fill - 8'd32;
    end else begin
      kept_fill = 8'd0;
    end
  end

  assign fill_next = kept_fill + (accept ? merge_len : 8'd0);

  always_comb begin
    for (int i = 0; i < AccNibbles; i++) begin
      keep[i] = i < int'(kept_fill);
      keep_bits[4*i +: 4] = {4{keep[i]}};
    end
  end

  // an append only happens with fewer than 32 nibbles kept, so fill[4:0] is the offset
  assign aligned = {124'b0, merge_data} << {fill[4:0], 2'b00};
  assign acc_shifted = emit ? {128'b0, acc[AccNibbles*4-1:128]} : acc;

  always_ff @(posedge clk) begin
    acc <= (acc_shifted & keep_bits) | (accept ? aligned : '0);
  end

  always_ff @(posedge clk) begin
    fill <= fill_next;
  end

  // padding after 16 cycles without a new packet
  always_ff @(posedge clk) begin
    if (clear || accept) begin
      idle_count <= 5'd0;
    end else if (!idle_count[4]) begin
      idle_count <= idle_count + 5'd1;
    end
  end

  // sync beats
  // The interval is found from the count after this cycle's beat, so sync_pending is set at the
  // end of the beat that reaches it, and no cycle is lost to the comparison.
  always_comb begin
    if (emit && sync_beat) begin
      beat_count_next = 16'd0;
    end else if (emit && beat_count != 16'hffff) begin
      beat_count_next = beat_count + 16'd1;
    end else begin
      beat_count_next = beat_count;
    end
  end

  assign interval_reached = sync_interval != 16'd0 && beat_count_next >= sync_interval;

  always_ff @(posedge clk) begin
    if (clear) begin
      beat_count <= 16'd0;
    end else begin
      beat_count <= beat_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      sync_pending <= 1'b1;
    end else if (emit && sync_beat) begin
      sync_pending <= sync_request;
    end else begin
      sync_pending <= sync_pending || sync_request || interval_reached;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_written <= 1'b0;
    end else begin
      beat_written <= emit;
    end
  end

  assign empty = fill == 8'd0 && !merge_valid && !sync_pending;

endmodule
