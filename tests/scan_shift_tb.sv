`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;
  localparam int EXTRA_BITS = 64;

  logic scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  wte dut (
    .core_clk       (1'b0),
    .core_rst_n     (1'b0),
    .cfg_clk        (1'b0),
    .cfg_rst_n      (1'b0),
    .trace_clk      (1'b0),
    .trace_rst_n    (1'b0),
    .scan_clk       (scan_clk),
    .scan_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .sm0_ev_valid   (1'b0),
    .sm1_ev_valid   (1'b0),
    .sm2_ev_valid   (1'b0),
    .sm3_ev_valid   (1'b0),
    .m_axis_tready  (1'b0),
    .s_axil_awvalid (1'b0),
    .s_axil_wvalid  (1'b0),
    .s_axil_bready  (1'b0),
    .s_axil_arvalid (1'b0),
    .s_axil_rready  (1'b0)
  );

  // expected length and polarity of each chain, from the layout database
  int length [CHAINS];
  bit inverted [CHAINS];
  int longest = 0;
  int spares = 0;

  // spare flops are listed after the chains and stay out of the shift
  initial begin
    string table_file;
    string text;
    string word;
    string spare_name;
    int file;
    int chain;
    int chain_length;
    int chain_inverted;
    int lines = 0;
    if (!$value$plusargs("chains=%s", table_file)) begin
      $fatal(1, "scan_shift: no +chains=FILE");
    end
    file = $fopen(table_file, "r");
    if (file == 0) begin
      $fatal(1, "scan_shift: cannot open %s", table_file);
    end
    while ($fgets(text, file) != 0) begin
      if (text.len() > 0 && text[text.len() - 1] == "\n") begin
        text = text.substr(0, text.len() - 2);
      end
      if ($sscanf(text, "%s %s", word, spare_name) == 2 && word == "spare") begin
        spares++;
        continue;
      end
      if ($sscanf(text, "%d %d %d", chain, chain_length, chain_inverted) != 3) begin
        $fatal(1, "scan_shift: cannot read line '%s' of %s", text, table_file);
      end
      if (chain < 0 || chain >= CHAINS || chain_length < 1 || chain_length > MAX_LENGTH) begin
        $fatal(1, "scan_shift: bad line for chain %0d in %s", chain, table_file);
      end
      length[chain] = chain_length;
      inverted[chain] = chain_inverted[0];
      longest = (chain_length > longest) ? chain_length : longest;
      lines++;
    end
    $fclose(file);
    if (lines != CHAINS) begin
      $fatal(1, "scan_shift: %0d chains in %s, expected %0d", lines, table_file, CHAINS);
    end
  end

  // a different pseudo-random sequence per chain, so that a chain one flop short or long,
  // or two chains crossed, cannot match
  bit pattern [CHAINS][MAX_LENGTH + EXTRA_BITS];
  initial begin
    logic [15:0] lfsr;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 16'hace1 ^ (16'(chain) * 16'h1f3b);
      for (int bit_index = 0; bit_index < MAX_LENGTH + EXTRA_BITS; bit_index++) begin
        pattern[chain][bit_index] = lfsr[0];
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
    end
  end

  // shift
  int checked [CHAINS];
  int mismatches [CHAINS];
  int failures = 0;
  initial begin
    int cycles;
    int source;
    #1;
    cycles = longest + EXTRA_BITS;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #4 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
      #1;
      // after each edge the last flop holds the bit shifted in length - 1 edges earlier
      for (int chain = 0; chain < CHAINS; chain++) begin
        source = cycle - length[chain] + 1;
        if (source < 0) begin
          continue;
        end
        checked[chain]++;
        if (scan_out[chain] !== (pattern[chain][source] ^ inverted[chain])) begin
          if (mismatches[chain] < 3) begin
            $display("scan_shift: chain %0d cycle %0d scan_out %b, expected %b", chain, cycle,
                     scan_out[chain], pattern[chain][source] ^ inverted[chain]);
          end
          mismatches[chain]++;
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d, %0d flops, %s, %0d bits checked, %0d wrong", chain,
               length[chain], inverted[chain] ? "inverting" : "not inverting", checked[chain],
               mismatches[chain]);
      if (mismatches[chain] > 0 || checked[chain] < EXTRA_BITS) begin
        failures++;
      end
    end
    if (failures > 0) begin
      $fatal(1, "scan_shift: FAIL, %0d of %0d chains", failures, CHAINS);
    end
    $display("scan_shift: PASS, %0d chains, longest %0d flops, %0d spare flops outside the chains", CHAINS,
             longest, spares);
    $finish;
  end

endmodule
