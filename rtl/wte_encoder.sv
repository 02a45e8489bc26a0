module wte_encoder #(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         update_valid,
  input  logic [3:0]   update_type,
  input  logic [5:0]   update_warp,
  input  logic         update_walk,
  input  logic         update_stale,
  input  logic [19:0]  update_timestamp,
  input  logic [19:0]  update_time_delta,
  input  logic [15:0]  update_atoms,
  input  logic [4:0]   update_atom_count,
  input  logic [44:0]  update_addr,
  input  logic [44:0]  update_addr_old,
  input  logic [31:0]  update_mask,
  input  logic [31:0]  update_mask_old,

  input  logic         drop_valid,
  input  logic [5:0]   drop_warp,
  output logic [1:0]   pending,

  output logic         pkt_valid,
  output logic [159:0] pkt_data,
  output logic [5:0]   pkt_len,
  output logic         pkt_full,
  output logic         pkt_stale,
  output logic [5:0]   pkt_warp
);

  localparam logic [1:0] SM_INDEX = 2'(LANE);

  // stage valids stay on the free clock, so the gate only has to open for data
  logic p3_valid;
  logic p4_valid;
  logic p3_stale;
  logic p4_stale;
  logic gate_enable;
  logic gated_clk;

  assign gate_enable = update_valid | p3_valid | p4_valid;

  wte_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // P3 timestamp and atom fields, address difference and mask XOR
  logic        full;
  logic [44:0] addr_value;
  logic [31:0] mask_value;
  logic [2:0]  timestamp_length;
  logic [25:0] timestamp_code;
  logic [16:0] atom_bits;
  logic [2:0]  atom_length;
  logic [21:0] atom_code;

  assign full           = update_type[3:1] == 3'b001;
  assign addr_value     = full ? update_addr : update_addr - update_addr_old;
  assign mask_value     = full ? update_mask : update_mask ^ update_mask_old;

  always_comb begin
    timestamp_length = 3'd1;
    for (int i = 3; i < 20; i++)
      if (update_time_delta[i])
        timestamp_length = 3'(i / 3 + 1);
  end

  always_comb begin
    timestamp_code = 26'd0;
    if (full) begin
      timestamp_code[19:0] = update_timestamp;
    end else begin
      for (int n = 0; n < 6; n++) begin
        timestamp_code[4*n +: 3] = update_time_delta[3*n +: 3];
        timestamp_code[4*n + 3]  = 3'(n) < timestamp_length - 3'd1;
      end
      timestamp_code[25:24] = update_time_delta[19:18];
    end
  end

  // atoms oldest first, then the stop bit
  always_comb begin
    for (int i = 0; i < 16; i++)
      atom_bits[i] = (5'(i) < update_atom_count) ? update_atoms[i] : (5'(i) == update_atom_count);
    atom_bits[16] = update_atom_count == 5'd16;
  end

  always_comb begin
    case (update_atom_count)
      5'd0:                         atom_length = 3'd0;
      5'd1, 5'd2:                   atom_length = 3'd1;
      5'd3, 5'd4, 5'd5:             atom_length = 3'd2;
      5'd6, 5'd7, 5'd8:             atom_length = 3'd3;
      5'd9, 5'd10, 5'd11:           atom_length = 3'd4;
      5'd12, 5'd13, 5'd14:          atom_length = 3'd5;
      default:                      atom_length = 3'd6;
    endcase
  end

  always_comb begin
    atom_code = 22'd0;
    for (int n = 0; n < 5; n++) begin
      if (3'(n) < atom_length) begin
        atom_code[4*n +: 3] = atom_bits[3*n +: 3];
        atom_code[4*n + 3]  = 3'(n) < atom_length - 3'd1;
      end
    end
    atom_code[21:20] = atom_bits[16:15];
  end

  logic        p3_full;
  logic [3:0]  p3_type;
  logic [5:0]  p3_warp;
  logic        p3_walk;
  logic [44:0] p3_addr_value;
  logic [31:0] p3_mask_value;
  logic [25:0] p3_timestamp_code;
  logic [2:0]  p3_timestamp_length;
  logic [21:0] p3_atom_code;
  logic [2:0]  p3_atom_length;

  always_ff @(posedge gated_clk) begin
    p3_full             <= full;
    p3_type             <= update_type;
    p3_warp             <= update_warp;
    p3_walk             <= update_walk;
    p3_addr_value       <= addr_value;
    p3_mask_value       <= mask_value;
    p3_timestamp_code   <= timestamp_code;
    p3_timestamp_length <= timestamp_length;
    p3_atom_code        <= atom_code;
    p3_atom_length      <= atom_length;
  end

  // P4 address and mask fields, field positions in nibbles
  logic        has_addr;
  logic        has_mask;
  logic [3:0]  addr_length;
  logic [58:0] addr_code;
  logic [3:0]  mask_top;
  logic [35:0] mask_code;
  logic [4:0]  atom_position;
  logic [4:0]  addr_position;
  logic [4:0]  mask_position;
  logic [5:0]  total_length;

  assign has_addr = p3_type[3] & p3_type[1];
  assign has_mask = p3_type[3] & p3_type[2];

  // signed length: the value must sign-extend from the top data bit of its last nibble
  logic [43:0] sign_change;

  assign sign_change = p3_addr_value[43:0] ^ p3_addr_value[44:1];

  always_comb begin
    addr_length = 4'd1;
    for (int i = 2; i < 44; i++)
      if (sign_change[i])
        addr_length = 4'((i + 4) / 3);
  end

  always_comb begin
    addr_code = 59'd0;
    if (p3_full) begin
      addr_code[44:0] = p3_addr_value;
    end else if (has_addr) begin
      for (int n = 0; n < 14; n++) begin
        if (4'(n) < addr_length) begin
          addr_code[4*n +: 3] = p3_addr_value[3*n +: 3];
          addr_code[4*n + 3]  = 4'(n) < addr_length - 4'd1;
        end
      end
      if (addr_length == 4'd15)
        addr_code[58:56] = p3_addr_value[44:42];
    end
  end

  always_comb begin
    mask_top = 4'd0;
    for (int n = 1; n < 8; n++)
      if (p3_mask_value[4*n +: 4] != 4'd0)
        mask_top = 4'(n);
  end

  always_comb begin
    if (p3_full)
      mask_code = {4'd0, p3_mask_value};
    else if (has_mask)
      mask_code = {p3_mask_value, 1'b0, mask_top[2:0]};
    else
      mask_code = 36'd0;
  end

  always_comb begin
    if (p3_full) begin
      atom_position = 5'd28;
      addr_position = 5'd8;
      mask_position = 5'd20;
      total_length  = 6'd28 + {3'd0, p3_atom_length};
    end else begin
      atom_position = 5'd3 + {2'd0, p3_timestamp_length};
      addr_position = atom_position + {2'd0, p3_atom_length};
      mask_position = addr_position + (has_addr ? {1'b0, addr_length} : 5'd0);
      total_length  = {1'b0, mask_position} + (has_mask ? {2'd0, mask_top} + 6'd2 : 6'd0);
    end
  end

  logic [3:0]  p4_type;
  logic [5:0]  p4_warp;
  logic        p4_walk;
  logic        p4_full;
  logic [25:0] p4_timestamp_code;
  logic [21:0] p4_atom_code;
  logic [58:0] p4_addr_code;
  logic [35:0] p4_mask_code;
  logic [4:0]  p4_atom_position;
  logic [4:0]  p4_addr_position;
  logic [4:0]  p4_mask_position;
  logic [5:0]  p4_length;

  always_ff @(posedge gated_clk) begin
    p4_type           <= p3_type;
    p4_warp           <= p3_warp;
    p4_walk           <= p3_walk;
    p4_full           <= p3_full;
    p4_timestamp_code <= p3_timestamp_code;
    p4_atom_code      <= p3_atom_code;
    p4_addr_code      <= addr_code;
    p4_mask_code      <= mask_code;
    p4_atom_position  <= atom_position;
    p4_addr_position  <= addr_position;
    p4_mask_position  <= mask_position;
    p4_length         <= total_length;
  end

  // P5 assembly
  logic [159:0] head;
  logic [159:0] atom_field;
  logic [159:0] addr_field;
  logic [159:0] mask_field;

  assign head       = {122'd0, p4_timestamp_code, SM_INDEX, p4_warp, p4_type};
  assign atom_field = {138'd0, p4_atom_code} << {p4_atom_position, 2'b00};
  assign addr_field = {101'd0, p4_addr_code} << {p4_addr_position, 2'b00};
  assign mask_field = {124'd0, p4_mask_code} << {p4_mask_position, 2'b00};

  // a walk packet holds queue entries reserved by the walk, so the full-packet admission rule must not drop it
  always_ff @(posedge gated_clk) begin
    pkt_data <= head | atom_field | addr_field | mask_field;
    pkt_len  <= p4_length;
    pkt_full <= p4_full & ~p4_walk;
    pkt_warp <= p4_warp;
  end

  // valids and stale flags, a drop marks every later packet of its warp still in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p3_valid  <= 1'b0;
      p4_valid  <= 1'b0;
      pkt_valid <= 1'b0;
    end else begin
      p3_valid  <= update_valid;
      p4_valid  <= p3_valid;
      pkt_valid <= p4_valid;
    end
  end

  always_ff @(posedge clk) begin
    p3_stale  <= update_stale | (drop_valid & (drop_warp == update_warp));
    p4_stale  <= p3_stale | (drop_valid & (drop_warp == p3_warp));
    pkt_stale <= p4_stale | (drop_valid & (drop_warp == p4_warp));
  end

  assign pending = {1'b0, p3_valid} + {1'b0, p4_valid} + {1'b0, pkt_valid};

endmodule
