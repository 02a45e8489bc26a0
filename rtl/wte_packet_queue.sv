module wte_packet_queue #(
  parameter int DEPTH = 4,
  parameter int SM = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         pkt_valid,
  input  logic [159:0] pkt_data,
  input  logic [5:0]   pkt_len,
  input  logic         pkt_full,
  input  logic         pkt_stale,
  input  logic [5:0]   pkt_warp,
  input  logic         fifo_below_half,
  input  logic         link_down,

  output logic         drop_valid,
  output logic [5:0]   drop_warp,
  output logic [3:0]   queue_free,
  output logic         enq_pulse,
  output logic         drop_pulse,
  output logic         empty,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [159:0] out_data,
  output logic [5:0]   out_len
);

  localparam logic [3:0] SM_CODE   = 4'(SM);
  localparam logic [3:0] CAPACITY  = 4'(DEPTH);
  localparam logic [2:0] LAST_SLOT = 3'(DEPTH - 1);
  localparam logic [6:0] ENTRY_NIBBLES = 7'd40;

  logic [2:0]  head;
  logic [2:0]  tail;
  logic [2:0]  last;
  logic [3:0]  count;
  logic [5:0]  last_len;
  logic [15:0] dropped;

  function automatic logic [2:0] next_slot(input logic [2:0] slot);
    next_slot = (slot == LAST_SLOT) ? 3'd0 : slot + 3'd1;
  endfunction

  // an entry that the tree takes in this cycle counts as free
  logic       leaving;
  logic [3:0] free_now;
  logic [3:0] free;
  logic [3:0] remaining;

  assign out_valid  = (count != 4'd0) & ~link_down;
  assign leaving    = out_valid & out_ready;
  assign free_now   = CAPACITY - count;
  assign free       = free_now + {3'd0, leaving};
  assign remaining  = count - {3'd0, leaving};

  // append behind the head
  // A packet joins the last entry when that entry is not the head, so the decision rests on the
  // count alone and never on the tree's ready. A waiting marker must go ahead of later packets,
  // and a full packet keeps a free entry behind it, as it does when it takes one.
  logic       marker_waiting;
  logic [6:0] joined_len;
  logic       fits;
  logic       append;

  assign marker_waiting = dropped != 16'd0;
  assign joined_len     = {1'b0, last_len} + {1'b0, pkt_len};
  assign fits           = joined_len <= ENTRY_NIBBLES;
  assign append         = pkt_valid & ~link_down & ~marker_waiting & (count >= 4'd2) & fits & ~(pkt_stale & ~pkt_full)
                          & ~(pkt_full & (~fifo_below_half | (count == CAPACITY)));

  // admission to a new entry
  logic marker_write;
  logic space_refused;
  logic full_refused;
  logic stale_refused;
  logic admit_new;
  logic admit;
  logic drop;

  // a waiting marker holds one free entry back from the walk's credits
  assign queue_free = (marker_waiting && free_now != 4'd0) ? free_now - 4'd1 : free_now;
  assign marker_write   = marker_waiting & ~link_down & (free >= 4'd2);
  assign space_refused  = (free == 4'd0) | (marker_waiting & (free < 4'd2));
  // A full packet never takes the last free entry, since a full packet that fills the queue would
  // cost a synced warp its next delta.
  assign full_refused   = pkt_full & (~fifo_below_half | (free < 4'd2) | (marker_waiting & (free < 4'd3)));
  assign stale_refused  = pkt_stale & ~pkt_full;
  assign admit_new      = pkt_valid & ~link_down & ~append & ~space_refused & ~full_refused & ~stale_refused;
  assign admit          = append | admit_new;
  assign drop           = pkt_valid & ~admit;

  // a stale packet was computed before its warp lost sync, and every packet after that loss is
  // built on a newer full packet, so its drop leaves the warp alone to avoid a chain of resyncs
  assign drop_valid = drop & ~stale_refused;
  assign drop_warp  = pkt_warp;
  assign empty      = (count == 4'd0) & ~marker_waiting;

  // the counter pulses leave a cycle late to keep the tree's ready off the 48-bit counter increments
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enq_pulse  <= 1'b0;
      drop_pulse <= 1'b0;
    end else begin
      enq_pulse  <= admit;
      drop_pulse <= drop;
    end
  end

  // the marker carries a drop of the same cycle, since no packet can enter between them
  // A refused full packet is left out of the marker, whether it met the FIFO or the queue limit. Its
  // warp is unsynced anyway, and a marker for each refusal would take the link bandwidth that the
  // resync needs.
  logic         admission_drop;
  logic         marked_drop;
  logic [15:0]  dropped_total;
  logic [159:0] marker;
  logic [2:0]   packet_slot;

  assign admission_drop = pkt_valid & ~link_down & full_refused;
  assign marked_drop    = drop & ~admission_drop;
  assign dropped_total  = (dropped == 16'hffff) ? dropped : dropped + {15'd0, marked_drop};
  assign marker        = {136'd0, dropped_total, SM_CODE, 4'h1};
  assign packet_slot   = marker_write ? next_slot(tail) : tail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped <= 16'd0;
    end else if (marker_write) begin
      dropped <= 16'd0;
    end else begin
      dropped <= dropped_total;
    end
  end

  // pointers, a link going down empties the queue without counting
  always_ff @(posedge clk) begin
    if (!rst_n || link_down) begin
      head  <= 3'd0;
      tail  <= 3'd0;
      count <= 4'd0;
    end else begin
      if (leaving)
        head <= next_slot(head);
      if (marker_write && admit_new)
        tail <= next_slot(next_slot(tail));
      else if (marker_write || admit_new)
        tail <= next_slot(tail);
      count <= remaining + {3'd0, marker_write} + {3'd0, admit_new};
    end
  end

  // last written entry and its length
  always_ff @(posedge clk) begin
    if (!rst_n || link_down) begin
      last     <= 3'd0;
      last_len <= 6'd0;
    end else if (admit_new) begin
      last     <= packet_slot;
      last_len <= pkt_len;
    end else if (marker_write) begin
      last     <= tail;
      last_len <= 6'd6;
    end else if (append) begin
      last_len <= joined_len[5:0];
    end
  end

  // the appended packet starts right after the last entry's packets
  logic [159:0] appended;

  assign appended = pkt_data << {last_len, 2'b00};

  // entries, each on its own gated clock
  logic [165:0] entry_word [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         marker_here;
    logic         packet_here;
    logic         append_here;
    logic         gated_clk;
    logic [165:0] word;

    assign marker_here = marker_write & (tail == 3'(i));
    assign packet_here = admit_new & (packet_slot == 3'(i));
    assign append_here = append & (last == 3'(i));

    wte_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (marker_here | packet_here | append_here),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (append_here)
        word <= {joined_len[5:0], word[159:0] | appended};
      else if (marker_here)
        word <= {6'd6, marker};
      else
        word <= {pkt_len, pkt_data};
    end

    assign entry_word[i] = word;
  end

  always_comb begin
    out_data = 160'd0;
    out_len  = 6'd0;
    for (int i = 0; i < DEPTH; i++) begin
      if (head == 3'(i)) begin
        out_data = entry_word[i][159:0];
        out_len  = entry_word[i][165:160];
      end
    end
  end

endmodule
