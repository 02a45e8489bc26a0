module wte_state_stage (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        port_valid,
  input  logic [5:0]  port_warp,
  input  logic [44:0] port_pc,
  input  logic [31:0] port_mask,
  input  logic [2:0]  port_kind,
  input  logic        port_taken,
  input  logic [44:0] port_target,
  input  logic [19:0] port_timestamp,
  input  logic        filter_pass,

  input  logic        capture_start,
  input  logic        link_down,
  input  logic        flush_start,
  output logic        walk_busy,
  output logic        walk_done,
  input  logic [3:0]  queue_free,
  input  logic [1:0]  encoder_pending,
  input  logic        drop_valid,
  input  logic [5:0]  drop_warp,

  output logic        update_valid,
  output logic [3:0]  update_type,
  output logic [5:0]  update_warp,
  output logic        update_walk,
  output logic        update_stale,
  output logic [19:0] update_timestamp,
  output logic [19:0] update_time_delta,
  output logic [15:0] update_atoms,
  output logic [4:0]  update_atom_count,
  output logic [44:0] update_addr,
  output logic [44:0] update_addr_old,
  output logic [31:0] update_mask,
  output logic [31:0] update_mask_old
);

  localparam int STATE_BITS = 118;

  localparam logic [1:0] WALK_IDLE  = 2'd0;
  localparam logic [1:0] WALK_DRAIN = 2'd1;
  localparam logic [1:0] WALK_ISSUE = 2'd2;

  // P1 slot: an event, or a walk read when the port is empty
  logic        walk_issue;
  logic [6:0]  walk_pointer;
  logic [5:0]  slot_warp;
  logic        slot_read;
  logic        port_indirect;
  logic [44:0] port_resume;

  assign slot_warp     = walk_issue ? walk_pointer[5:0] : port_warp;
  assign slot_read     = port_valid | walk_issue;
  assign port_indirect = (port_kind == 3'd2) | (port_kind == 3'd3) | (port_kind == 3'd4);
  assign port_resume   = (port_indirect | port_taken) ? port_target : port_pc;

  // state macros
  logic                  p2_write;
  logic [5:0]            p2_warp;
  logic [STATE_BITS-1:0] p2_state;
  logic [127:0]          write_word;
  // bits 127:118 of the word are written as zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0]          read_word;
  /* verilator lint_on UNUSEDSIGNAL */

  assign write_word = {{(128 - STATE_BITS){1'b0}}, p2_state};

  wte_sram_64x64 u_sram_lo (
    .clk     (clk),
    .rd_en   (slot_read),
    .rd_addr (slot_warp),
    .rd_data (read_word[63:0]),
    .wr_en   (p2_write),
    .wr_addr (p2_warp),
    .wr_data (write_word[63:0])
  );

  wte_sram_64x64 u_sram_hi (
    .clk     (clk),
    .rd_en   (slot_read),
    .rd_addr (slot_warp),
    .rd_data (read_word[127:64]),
    .wr_en   (p2_write),
    .wr_addr (p2_warp),
    .wr_data (write_word[127:64])
  );

  // P1 registers
  logic        p1_event;
  logic        p1_walk;
  logic        p1_write;
  logic        p1_pass;
  logic [5:0]  p1_warp;
  logic        p1_indirect;
  logic        p1_taken;
  logic [44:0] p1_resume;
  logic [31:0] p1_mask;
  logic [19:0] p1_timestamp;
  logic        p1_forward_p3;
  logic        p1_forward_p4;

  assign p1_write = (p1_event & p1_pass) | p1_walk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_event <= 1'b0;
      p1_walk  <= 1'b0;
    end else begin
      p1_event <= port_valid;
      p1_walk  <= walk_issue;
    end
  end

  // the warp compare against the two slots ahead keeps the forwarding select off the loop
  always_ff @(posedge clk) begin
    p1_pass       <= filter_pass;
    p1_warp       <= slot_warp;
    p1_indirect   <= port_indirect;
    p1_taken      <= port_taken;
    p1_resume     <= port_resume;
    p1_mask       <= port_mask;
    p1_timestamp  <= port_timestamp;
    p1_forward_p3 <= p1_write & (p1_warp == slot_warp);
    p1_forward_p4 <= p2_write & (p2_warp == slot_warp);
  end

  // P2 forwarding, the P4 copy covers the read that meets its write on one edge
  logic [STATE_BITS-1:0] p3_state;
  logic [STATE_BITS-1:0] current;
  logic [44:0]           current_addr;
  logic [31:0]           current_mask;
  logic [19:0]           current_timestamp;
  logic [4:0]            current_count;
  logic [15:0]           current_atoms;

  always_comb begin
    if (p1_forward_p3)
      current = p2_state;
    else if (p1_forward_p4)
      current = p3_state;
    else
      current = read_word[STATE_BITS-1:0];
  end

  assign current_addr      = current[44:0];
  assign current_mask      = current[76:45];
  assign current_timestamp = current[96:77];
  assign current_count     = current[101:97];
  assign current_atoms     = current[117:102];

  // synced and age vectors
  logic [63:0] synced;
  logic [63:0] seen_current;
  logic [63:0] seen_previous;
  logic        previous_msb;
  logic        rotate;
  logic        warp_synced;
  logic        warp_recent;

  assign rotate      = p1_timestamp[19] ^ previous_msb;
  assign warp_synced = synced[p1_warp];
  assign warp_recent = seen_current[p1_warp] | (seen_previous[p1_warp] & ~rotate);

  // atoms
  logic [4:0]  pending_count;
  logic        pending_nonzero;
  logic [15:0] appended_atoms;
  logic [4:0]  appended_count;

  assign pending_count   = warp_synced ? current_count : 5'd0;
  assign pending_nonzero = pending_count != 5'd0;
  assign appended_count  = pending_count + {4'd0, ~p1_indirect};

  always_comb begin
    for (int i = 0; i < 16; i++)
      appended_atoms[i] = current_atoms[i] | (~p1_indirect & p1_taken & (pending_count == 5'(i)));
  end

  // decision
  logic pass_event;
  logic reject_event;
  logic full_case;
  logic delta_case;
  logic address_flag;
  logic mask_flag;
  logic delta_packet;
  logic atoms_packet;
  logic drain_slot;
  logic drain_packet;
  logic drain_aged;
  logic packet_valid;
  logic packet_stale;
  logic [3:0] packet_type;

  assign pass_event   = p1_event & p1_pass;
  assign reject_event = p1_event & ~p1_pass;
  assign full_case    = pass_event & ~(warp_synced & warp_recent);
  assign delta_case   = pass_event & warp_synced & warp_recent;
  assign address_flag = delta_case & p1_indirect;
  assign mask_flag    = delta_case & (p1_mask != current_mask);
  assign delta_packet = address_flag | mask_flag;
  assign atoms_packet = delta_case & ~delta_packet & appended_count[4];
  assign drain_slot   = reject_event | p1_walk;
  assign drain_packet = drain_slot & pending_nonzero;
  assign drain_aged   = drain_slot & warp_synced & ~warp_recent;
  assign packet_valid = full_case | delta_packet | atoms_packet | drain_packet;
  assign packet_stale = drop_valid & (drop_warp == p1_warp);

  // pending atoms of a warp that is not recent leave in a full packet, since their delta could alias
  always_comb begin
    if (full_case)
      packet_type = {3'b001, pending_nonzero};
    else if (drain_aged)
      packet_type = 4'h3;
    else if (delta_packet)
      packet_type = {1'b1, mask_flag, address_flag, appended_count != 5'd0};
    else
      packet_type = 4'h9;
  end

  // new state
  logic [44:0] next_addr;
  logic [31:0] next_mask;
  logic [19:0] next_timestamp;
  logic [4:0]  next_count;
  logic [15:0] next_atoms;

  assign next_addr      = (full_case | address_flag) ? p1_resume : current_addr;
  assign next_mask      = pass_event ? p1_mask : current_mask;
  assign next_timestamp = packet_valid ? p1_timestamp : current_timestamp;

  always_comb begin
    if (packet_valid) begin
      next_count = 5'd0;
      next_atoms = 16'd0;
    end else if (delta_case) begin
      next_count = appended_count;
      next_atoms = appended_atoms;
    end else begin
      next_count = current_count;
      next_atoms = current_atoms;
    end
  end

  // P2 registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      p2_write     <= 1'b0;
    end else begin
      update_valid <= packet_valid;
      p2_write     <= p1_write;
    end
  end

  always_ff @(posedge clk) begin
    p2_warp           <= p1_warp;
    p2_state          <= {next_atoms, next_count, next_timestamp, next_mask, next_addr};
    p3_state          <= p2_state;
    previous_msb      <= p1_timestamp[19];
    update_type       <= packet_type;
    update_walk       <= p1_walk;
    update_stale      <= packet_stale;
    update_time_delta <= p1_timestamp - current_timestamp;
    update_atoms      <= delta_case ? appended_atoms : current_atoms;
    update_atom_count <= delta_case ? appended_count : pending_count;
    update_addr_old   <= current_addr;
    update_mask_old   <= current_mask;
  end

  assign update_warp = p2_warp;
  // a packet always leaves the event's timestamp in the state, so full packets take it from there
  // and the full-packet decision stays off the subtractor
  assign update_timestamp = p2_state[96:77];
  assign update_addr      = p2_state[44:0];
  assign update_mask      = p2_state[76:45];

  // a full packet sets its warp, which wins over a drop of an older packet in the same cycle
  logic [63:0] warp_select;
  logic [63:0] drop_select;
  logic [63:0] synced_set;
  logic [63:0] synced_clear;
  logic [63:0] seen_mark;

  always_comb begin
    for (int w = 0; w < 64; w++) begin
      warp_select[w] = p1_warp == 6'(w);
      drop_select[w] = drop_valid & (drop_warp == 6'(w));
    end
  end

  assign synced_set   = {64{full_case}} & warp_select;
  assign synced_clear = ({64{reject_event}} & warp_select) | drop_select;
  assign seen_mark    = {64{packet_valid}} & warp_select;

  always_ff @(posedge clk) begin
    if (!rst_n || capture_start || link_down) begin
      synced        <= 64'd0;
      seen_current  <= 64'd0;
      seen_previous <= 64'd0;
    end else begin
      synced <= (synced & ~synced_clear) | synced_set;
      if (rotate) begin
        seen_previous <= seen_current;
        seen_current  <= seen_mark;
      end else begin
        seen_current  <= seen_current | seen_mark;
      end
    end
  end

  // flush walk
  // the walk starts once every event packet has reached the queue, so no drop can make a walk packet
  // stale, and it reads only when the queue has room for this packet and every walk slot still in flight
  logic [1:0] walk_phase;
  logic [2:0] in_flight;
  logic [3:0] credit_need;
  logic       pipeline_quiet;
  logic       walk_drained;

  assign in_flight      = {2'd0, p1_walk} + {2'd0, update_valid} + {1'd0, encoder_pending};
  assign credit_need    = {1'b0, in_flight} + 4'd1;
  assign pipeline_quiet = ~port_valid & ~p1_event & ~p1_walk & ~p2_write & ~update_valid & (encoder_pending == 2'd0);
  assign walk_drained   = walk_pointer[6] & ~p1_walk & ~update_valid & (encoder_pending == 2'd0);
  assign walk_issue     = (walk_phase == WALK_ISSUE) & ~walk_pointer[6] & ~port_valid & (queue_free >= credit_need);
  assign walk_busy      = walk_phase != WALK_IDLE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_phase   <= WALK_IDLE;
      walk_pointer <= 7'd0;
      walk_done    <= 1'b0;
    end else if (flush_start) begin
      walk_phase   <= WALK_DRAIN;
      walk_pointer <= 7'd0;
      walk_done    <= 1'b0;
    end else begin
      case (walk_phase)
        WALK_DRAIN: begin
          if (pipeline_quiet)
            walk_phase <= WALK_ISSUE;
        end
        WALK_ISSUE: begin
          if (walk_issue)
            walk_pointer <= walk_pointer + 7'd1;
          if (walk_drained) begin
            walk_phase <= WALK_IDLE;
            walk_done  <= 1'b1;
          end
        end
        default: begin
          walk_phase <= WALK_IDLE;
        end
      endcase
    end
  end

endmodule
