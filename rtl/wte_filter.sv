module wte_filter (
  input  logic [5:0]  warp,
  input  logic [44:0] pc,
  input  logic        sm_enable,
  input  logic [63:0] warp_mask,
  input  logic        addr_filter,
  input  logic [44:0] addr_low,
  input  logic [44:0] addr_high,
  output logic        pass
);

  logic above_low;
  logic below_high;
  logic in_range;

  assign above_low  = pc >= addr_low;
  assign below_high = pc <= addr_high;
  assign in_range   = above_low & below_high;
  assign pass       = sm_enable & warp_mask[warp] & (~addr_filter | in_range);

endmodule
