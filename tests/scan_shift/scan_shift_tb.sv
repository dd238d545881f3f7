// Scan shift flush testbench

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int ChainCount = 16;
  localparam int PatternBits = 256;
  localparam int MaxLength = 8192;

  logic clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  wire  [255:0] pack_out_data;
  wire  [255:0] grad_out_data;
  wire  [31:0] s_axi_rdata;
  wire  [1:0] s_axi_bresp;
  wire  [1:0] s_axi_rresp;
  wire  emb_in_ready;
  wire  grad_in_ready;
  wire  pack_out_valid;
  wire  pack_out_last;
  wire  grad_out_valid;
  wire  grad_out_last;
  wire  s_axi_awready;
  wire  s_axi_wready;
  wire  s_axi_bvalid;
  wire  s_axi_arready;
  wire  s_axi_rvalid;

  int lengths [ChainCount];
  logic [PatternBits-1:0] patterns [ChainCount];
  int errors [ChainCount];
  int checked [ChainCount];
  int first_error [ChainCount];
  int cycles;
  int failed;

  // Hold the tile in shift, functional inputs quiet
  dit_tile dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .axi_clk        (1'b0),
    .axi_aresetn    (1'b1),
    .emb_in_valid   (1'b0),
    .emb_in_ready   (emb_in_ready),
    .emb_in_data    (256'd0),
    .emb_in_last    (1'b0),
    .grad_in_valid  (1'b0),
    .grad_in_ready  (grad_in_ready),
    .grad_in_data   (256'd0),
    .grad_in_last   (1'b0),
    .pack_out_valid (pack_out_valid),
    .pack_out_ready (1'b0),
    .pack_out_data  (pack_out_data),
    .pack_out_last  (pack_out_last),
    .grad_out_valid (grad_out_valid),
    .grad_out_ready (1'b0),
    .grad_out_data  (grad_out_data),
    .grad_out_last  (grad_out_last),
    .s_axi_awaddr   (12'd0),
    .s_axi_awvalid  (1'b0),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (32'd0),
    .s_axi_wstrb    (4'd0),
    .s_axi_wvalid   (1'b0),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (1'b0),
    .s_axi_araddr   (12'd0),
    .s_axi_arvalid  (1'b0),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (1'b0),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Scan clock, 10 ns
  always #5 clk = ~clk;

  // Bit of a chain's pattern entering at a cycle, 0 before and after the pattern
  function automatic logic pattern_bit(int chain, int cycle);
    if (cycle < 0 || cycle >= PatternBits) begin
      return 1'b0;
    end
    return patterns[chain][cycle];
  endfunction

  initial begin
    string lengths_file;
    int longest;

    // Read the chain lengths
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $display("scan_shift_tb: FAIL no +lengths= file");
      $finish;
    end
    for (int chain = 0; chain < ChainCount; chain++) begin
      lengths[chain] = 0;
    end
    $readmemh(lengths_file, lengths);
    longest = 0;
    for (int chain = 0; chain < ChainCount; chain++) begin
      if (lengths[chain] < 1 || lengths[chain] > MaxLength) begin
        $display("scan_shift_tb: FAIL chain %0d has length %0d in %s", chain, lengths[chain], lengths_file);
        $finish;
      end
      if (lengths[chain] > longest) begin
        longest = lengths[chain];
      end
    end

    // Draw a distinct pseudo-random pattern for each chain
    // The pattern has no period, so a chain one stage short or long shows up as mismatches.
    for (int chain = 0; chain < ChainCount; chain++) begin
      logic [31:0] state;
      state = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
      for (int bit_index = 0; bit_index < PatternBits; bit_index++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        patterns[chain][bit_index] = state[0];
      end
      errors[chain] = 0;
      checked[chain] = 0;
      first_error[chain] = -1;
    end
    cycles = longest + PatternBits;
    $display("scan_shift_tb: flushing %0d bits through %0d chains, %0d cycles", PatternBits, ChainCount, cycles);

    // Shift, comparing and driving on each falling edge
    // A bit driven at one falling edge reaches scan_out a chain length of edges later, inverted once by each stage.
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < ChainCount; chain++) begin
        int entered;
        entered = cycle - lengths[chain];
        if (entered >= 0 && entered < PatternBits) begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern_bit(chain, entered) ^ lengths[chain][0])) begin
            if (errors[chain] == 0) begin
              first_error[chain] = entered;
            end
            errors[chain]++;
          end
        end
        scan_in[chain] = pattern_bit(chain, cycle);
      end
      if (cycle % 1000 == 0) begin
        $display("scan_shift_tb: cycle %0d of %0d", cycle, cycles);
      end
    end

    // Report each chain
    failed = 0;
    for (int chain = 0; chain < ChainCount; chain++) begin
      if (errors[chain] == 0 && checked[chain] == PatternBits) begin
        $display("scan_shift_tb: chain %0d length %0d returned all %0d bits", chain, lengths[chain], PatternBits);
      end else begin
        $display("scan_shift_tb: chain %0d length %0d FAIL, %0d of %0d bits wrong, first at pattern bit %0d",
                 chain, lengths[chain], errors[chain], checked[chain], first_error[chain]);
        failed++;
      end
    end
    if (failed == 0) begin
      $display("scan_shift_tb: PASS all %0d chains flushed", ChainCount);
    end else begin
      $display("scan_shift_tb: FAIL %0d of %0d chains", failed, ChainCount);
    end
    $finish;
  end

endmodule
