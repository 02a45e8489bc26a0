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

  // The range compares are trees of two-bit merges, six deep, because the ripple compare that
  // synthesis builds from a relational operator misses the fast grade's core period.
  // compare(a, b) returns {a > b, a == b}.
  function automatic logic [1:0] compare(input logic [44:0] a, input logic [44:0] b);
    logic [63:0] greater;
    logic [63:0] equal;
    greater = '0;
    equal = '1;
    for (int bit_index = 0; bit_index < 45; bit_index++) begin
      greater[bit_index] = a[bit_index] & ~b[bit_index];
      equal[bit_index] = a[bit_index] ~^ b[bit_index];
    end
    for (int width = 64; width > 1; width /= 2) begin
      for (int pair = 0; pair < width / 2; pair++) begin
        greater[pair] = greater[2 * pair + 1] | (equal[2 * pair + 1] & greater[2 * pair]);
        equal[pair] = equal[2 * pair + 1] & equal[2 * pair];
      end
    end
    return {greater[0], equal[0]};
  endfunction

  logic [1:0] low_compare;
  logic [1:0] high_compare;
  logic above_low;
  logic below_high;
  logic in_range;

  assign low_compare  = compare(pc, addr_low);
  assign high_compare = compare(pc, addr_high);
  assign above_low    = |low_compare;
  assign below_high   = ~high_compare[1];
  assign in_range   = above_low & below_high;
  assign pass       = sm_enable & warp_mask[warp] & (~addr_filter | in_range);

endmodule
