module wte_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  // the output is a synchronous reset, because the kit's scan flops have no asynchronous clear
  logic sync_stage1;
  logic sync_stage2;

  always_ff @(posedge clk) begin
    sync_stage1 <= rst_n_in;
    sync_stage2 <= sync_stage1;
  end

  assign rst_n_out = sync_stage2;

endmodule
