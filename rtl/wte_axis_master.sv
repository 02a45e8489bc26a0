module wte_axis_master (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic         in_last,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tlast
);

  // read-ahead and skid registers sit in the fifo read side, because the reset handshake empties
  // them while the offered beat here stays
  assign in_ready = rst_n && (!m_axis_tvalid || m_axis_tready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
    end else if (in_ready) begin
      m_axis_tvalid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tlast <= 1'b0;
    end else if (in_ready && in_valid) begin
      m_axis_tlast <= in_last;
    end
  end

  always_ff @(posedge clk) begin
    if (in_ready && in_valid) begin
      m_axis_tdata <= in_data;
    end
  end

endmodule
