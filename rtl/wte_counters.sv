module wte_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        counter_clear,
  input  logic [3:0]  event_taken,
  input  logic [3:0]  enq_pulse,
  input  logic [3:0]  drop_pulse,
  input  logic        beat_written,
  input  logic [3:0]  read_select,
  output logic [47:0] read_value,
  output logic [3:0]  dropped
);

  logic [47:0] beats_q;
  logic [47:0] events_q [4];
  logic [47:0] packets_q [4];
  logic [47:0] drops_q [4];

  // a clear wins over a count in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n || counter_clear) begin
      beats_q <= '0;
      for (int sm = 0; sm < 4; sm++) begin
        events_q[sm] <= '0;
        packets_q[sm] <= '0;
        drops_q[sm] <= '0;
      end
    end else begin
      beats_q <= beats_q + 48'(beat_written);
      for (int sm = 0; sm < 4; sm++) begin
        events_q[sm] <= events_q[sm] + 48'(event_taken[sm]);
        packets_q[sm] <= packets_q[sm] + 48'(enq_pulse[sm]);
        drops_q[sm] <= drops_q[sm] + 48'(drop_pulse[sm]);
      end
    end
  end

  // drop flags, added in release 1.1: a flag is set while its drop counter is not zero
  always_comb begin
    for (int sm = 0; sm < 4; sm++) begin
      dropped[sm] = |drops_q[sm];
    end
  end

  // read port
  always_comb begin
    case (read_select[1:0])
      2'd0: read_value = events_q[read_select[3:2]];
      2'd1: read_value = packets_q[read_select[3:2]];
      2'd2: read_value = drops_q[read_select[3:2]];
      default: read_value = beats_q;
    endcase
  end

endmodule
