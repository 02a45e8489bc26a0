module wte_out_fifo (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [127:0] wr_data,
  input  logic         wr_last,
  output logic         below_half,
  output logic         link_down,
  input  logic         trace_clk,
  input  logic         trace_rst_n,
  output logic         rd_valid,
  input  logic         rd_ready,
  output logic [127:0] rd_data,
  output logic         rd_last
);

  function automatic logic [7:0] to_gray(input logic [7:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [7:0] from_gray(input logic [7:0] value);
    logic [7:0] result;
    result[7] = value[7];
    for (int i = 6; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  // core side
  logic         write;
  logic [7:0]   wr_bin;
  logic [7:0]   wr_bin_next;
  logic [7:0]   wr_gray;
  logic [7:0]   rd_gray_core;
  logic [7:0]   used_next;
  logic [127:0] last_flags;
  logic         core_req;
  logic         core_req_next;
  logic [1:0]   clear_step;
  logic [1:0]   clear_step_next;
  logic         clear_write;
  logic         link_down_next;
  logic         ack_core;
  logic         trace_req_core;

  // trace side
  logic         trace_req;
  logic         trace_ack;
  logic         req_trace;
  logic         clear_read;
  logic         read_enabled;
  logic [7:0]   wr_gray_trace;
  logic [7:0]   rd_bin;
  logic [7:0]   rd_gray;
  logic         rd_en;
  logic         pop;
  logic         macro_valid;
  logic         macro_last;
  logic [127:0] macro_data;
  logic         skid_valid;
  logic         skid_last;
  logic [127:0] skid_data;
  logic         skid_load;

  // macros
  wte_sram_128x64 u_sram_lo (
    .wr_clk  (core_clk),
    .wr_en   (write),
    .wr_addr (wr_bin[6:0]),
    .wr_data (wr_data[63:0]),
    .rd_clk  (trace_clk),
    .rd_en   (rd_en),
    .rd_addr (rd_bin[6:0]),
    .rd_data (macro_data[63:0])
  );

  wte_sram_128x64 u_sram_hi (
    .wr_clk  (core_clk),
    .wr_en   (write),
    .wr_addr (wr_bin[6:0]),
    .wr_data (wr_data[127:64]),
    .rd_clk  (trace_clk),
    .rd_en   (rd_en),
    .rd_addr (rd_bin[6:0]),
    .rd_data (macro_data[127:64])
  );

  // crossings
  wte_sync #(.WIDTH(8)) u_sync_wr_gray (
    .clk (trace_clk),
    .d   (wr_gray),
    .q   (wr_gray_trace)
  );

  wte_sync #(.WIDTH(1)) u_sync_req (
    .clk (trace_clk),
    .d   (core_req),
    .q   (req_trace)
  );

  wte_sync #(.WIDTH(8)) u_sync_rd_gray (
    .clk (core_clk),
    .d   (rd_gray),
    .q   (rd_gray_core)
  );

  wte_sync #(.WIDTH(1)) u_sync_ack (
    .clk (core_clk),
    .d   (trace_ack),
    .q   (ack_core)
  );

  wte_sync #(.WIDTH(1)) u_sync_trace_req (
    .clk (core_clk),
    .d   (trace_req),
    .q   (trace_req_core)
  );

  // reset handshake, core side
  always_comb begin
    core_req_next = core_req;
    clear_step_next = clear_step;
    clear_write = 1'b0;
    if (core_req) begin
      if (!ack_core) begin
        clear_step_next = 2'd0;
      end else if (clear_step == 2'd0) begin
        clear_write = 1'b1;
        clear_step_next = 2'd1;
      end else if (clear_step == 2'd1) begin
        clear_step_next = 2'd2;
      end else begin
        core_req_next = 1'b0;
        clear_step_next = 2'd0;
      end
    end else if (trace_req_core && !ack_core) begin
      core_req_next = 1'b1;
    end
  end

  assign link_down_next = core_req_next || ack_core || trace_req_core;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_req <= 1'b1;
      clear_step <= 2'd0;
      link_down <= 1'b1;
    end else begin
      core_req <= core_req_next;
      clear_step <= clear_step_next;
      link_down <= link_down_next;
    end
  end

  // write pointer
  // the pointer has no reset and is cleared only while the trace side holds its acknowledge, so the
  // trace side never samples a jump to zero mid-change
  assign write = wr_valid && wr_ready;
  assign wr_bin_next = clear_write ? 8'd0 : wr_bin + {7'd0, write};

  always_ff @(posedge core_clk) begin
    if (core_rst_n && (clear_write || write)) begin
      wr_bin <= wr_bin_next;
      wr_gray <= to_gray(wr_bin_next);
    end
  end

  always_ff @(posedge core_clk) begin
    if (write) begin
      last_flags[wr_bin[6:0]] <= wr_last;
    end
  end

  // fill level
  assign used_next = wr_bin_next - from_gray(rd_gray_core);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      wr_ready <= 1'b0;
      below_half <= 1'b0;
    end else begin
      wr_ready <= !link_down_next && used_next < 8'd128;
      below_half <= !link_down_next && used_next < 8'd64;
    end
  end

  // reset handshake, trace side
  assign clear_read = req_trace && !trace_ack;
  assign read_enabled = !trace_req && !req_trace && !trace_ack;

  always_ff @(posedge trace_clk) begin
    if (!trace_rst_n) begin
      trace_req <= 1'b1;
      trace_ack <= 1'b0;
    end else if (clear_read) begin
      trace_req <= 1'b0;
      trace_ack <= 1'b1;
    end else if (!req_trace) begin
      trace_ack <= 1'b0;
    end
  end

  // read pointer, cleared like the write pointer
  assign rd_en = trace_rst_n && read_enabled && wr_gray_trace != rd_gray && !(macro_valid && skid_valid);

  always_ff @(posedge trace_clk) begin
    if (trace_rst_n && clear_read) begin
      rd_bin <= 8'd0;
      rd_gray <= 8'd0;
    end else if (rd_en) begin
      rd_bin <= rd_bin + 8'd1;
      rd_gray <= to_gray(rd_bin + 8'd1);
    end
  end

  // last_flags is written in the core domain and read here at least two trace cycles after the
  // synchronized write pointer covers the entry, so its paths into macro_last take the gray pointers' bound
  always_ff @(posedge trace_clk) begin
    if (rd_en) begin
      macro_last <= last_flags[rd_bin[6:0]];
    end
  end

  // read-ahead in the macro output, then the skid register
  assign rd_valid = read_enabled && (macro_valid || skid_valid);
  assign rd_data = skid_valid ? skid_data : macro_data;
  assign rd_last = skid_valid ? skid_last : macro_last;
  assign pop = rd_valid && rd_ready;
  assign skid_load = !skid_valid && macro_valid && rd_en && !pop;

  always_ff @(posedge trace_clk) begin
    if (!trace_rst_n || !read_enabled) begin
      macro_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      macro_valid <= rd_en || (macro_valid && !(pop && !skid_valid));
      skid_valid <= skid_valid ? !pop : skid_load;
    end
  end

  always_ff @(posedge trace_clk) begin
    if (skid_load) begin
      skid_data <= macro_data;
      skid_last <= macro_last;
    end
  end

endmodule
