// deliberately wrong model: edge times are compared in whole ns, so separate edges within one ns collide
module fakeregfile_128x64 (
  input         rclk,
  input         ren_in,
  input  [6:0]  raddr_in,
  output [63:0] rdata_out,
  input         wclk,
  input         wen_in,
  input  [6:0]  waddr_in,
  input  [63:0] wdata_in,
  input  [63:0] wmask_in
);

  // contents start unknown, as in the macro
  reg [63:0] memory [0:127];
  reg [63:0] read_word;

  // a read and a write of one address on coinciding edges return X, whichever edge is seen first
  time          read_time = {64{1'b1}};
  reg   [6:0]  read_addr = 0;
  integer       read_serial = 0;
  reg           read_collided = 1'b0;
  time          write_time = {64{1'b1}};
  reg   [6:0]  write_addr = 0;
  integer       collided_serial = -1;

  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      write_time = $time;
      write_addr = waddr_in;
      if (read_time == $time && read_addr == waddr_in)
        collided_serial <= read_serial + 1;
    end
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      read_word <= memory[raddr_in];
      read_collided <= write_time == $time && write_addr == raddr_in;
      read_serial <= read_serial + 1;
      read_time = $time;
      read_addr = raddr_in;
    end
  end

  assign rdata_out = (read_collided || collided_serial == read_serial) ? {64{1'bx}} : read_word;

endmodule
