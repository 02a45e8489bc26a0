module wte_pack_node (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         link_down,
  input  logic         a_valid,
  output logic         a_ready,
  input  logic [159:0] a_data,
  input  logic [5:0]   a_len,
  input  logic         b_valid,
  output logic         b_ready,
  input  logic [159:0] b_data,
  input  logic [5:0]   b_len,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [319:0] out_data,
  output logic [6:0]   out_len,
  output logic         empty
);

  logic         load;
  logic         both;
  logic         b_first;
  logic         take_b_first;
  logic [159:0] first_data;
  logic [5:0]   first_len;
  logic [159:0] second_data;
  logic [5:0]   second_len;
  logic [319:0] group_data;
  logic [6:0]   group_len;

  assign load = !out_valid || out_ready;
  assign a_ready = load;
  assign b_ready = load;

  // round-robin order
  assign both = a_valid && b_valid;
  assign take_b_first = b_valid && (!a_valid || b_first);

  assign first_data = take_b_first ? b_data : a_data;
  assign first_len = take_b_first ? b_len : a_len;
  assign second_data = !both ? '0 : take_b_first ? a_data : b_data;
  assign second_len = !both ? '0 : take_b_first ? a_len : b_len;

  // second packet starts right after the first
  assign group_data = {160'b0, first_data} | ({160'b0, second_data} << {first_len, 2'b00});
  assign group_len = {1'b0, first_len} + {1'b0, second_len};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_first <= 1'b0;
    end else if (load && both) begin
      b_first <= !b_first;
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n || link_down) begin
      out_valid <= 1'b0;
    end else if (load) begin
      out_valid <= a_valid || b_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      out_data <= group_data;
      out_len <= group_len;
    end
  end

  assign empty = !out_valid;

  // the shift above relies on every nibble above a packet's length being zero
  // The checks wait for a first reset, because flops start unknown or at random in simulation.
  // reset_seen feeds only the checks, so synthesis drops it.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  a_clean: assert property (@(posedge clk) !(reset_seen === 1'b1 && rst_n === 1'b1 && a_valid === 1'b1) || (a_data >> {a_len, 2'b00}) == '0);
  b_clean: assert property (@(posedge clk) !(reset_seen === 1'b1 && rst_n === 1'b1 && b_valid === 1'b1) || (b_data >> {b_len, 2'b00}) == '0);

endmodule
