// PE array testbench

module tb_dit_pe_array;

  localparam int Rows = 4;
  localparam int Latency = 24;
  localparam int MaxVectors = 65536;
  localparam int MaxCycles = 16384;
  localparam int MaxBlocks = 256;

  logic [31:0]  counts [5];
  logic [63:0]  mul_vectors [MaxVectors];
  logic [95:0]  add_vectors [MaxVectors];
  logic [47:0]  round_vectors [MaxVectors];
  logic [103:0] array_in [MaxCycles];
  logic [31:0]  array_out [MaxBlocks * 16];

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   sections_passed = 0;
  int   sections_failed = 0;
  int   errors = 0;

  always #5 clk = ~clk;

  // instantiate the arithmetic units on their own
  logic [15:0] mul_a;
  logic [15:0] mul_b;
  logic [31:0] mul_product;
  logic [31:0] add_x;
  logic [31:0] add_y;
  logic [31:0] add_sum;
  logic [31:0] round_value;
  logic [15:0] round_rounded;

  dit_bf16_mul u_mul (
    .clk     (clk),
    .a       (mul_a),
    .b       (mul_b),
    .product (mul_product)
  );

  dit_fp32_add u_add (
    .clk    (clk),
    .augend (add_x),
    .addend (add_y),
    .clear  (1'b0),
    .sum    (add_sum)
  );

  dit_bf16_round u_round (
    .value   (round_value),
    .rounded (round_rounded)
  );

  // instantiate the array
  logic                     in_valid;
  logic                     in_phase;
  logic                     in_first;
  logic                     in_last;
  logic [Rows-1:0][15:0]    in_row;
  logic [Rows-1:0]          in_row_acc_en;
  logic [1:0][15:0]         in_col;
  logic                     drain_valid;
  logic [1:0]               drain_row;
  logic [1:0]               drain_col;
  logic [31:0]              drain_data;
  logic                     busy;

  dit_pe_array #(
    .PE_ROWS (Rows)
  ) u_array (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .in_valid      (in_valid),
    .in_phase      (in_phase),
    .in_first      (in_first),
    .in_last       (in_last),
    .in_row        (in_row),
    .in_row_acc_en (in_row_acc_en),
    .in_col        (in_col),
    .drain_valid   (drain_valid),
    .drain_row     (drain_row),
    .drain_col     (drain_col),
    .drain_data    (drain_data),
    .busy          (busy)
  );

  task automatic close_section(input string name, input int checked);
    if (errors == 0) begin
      sections_passed++;
      $display("%s: %0d checks passed", name, checked);
    end else begin
      sections_failed++;
      $display("%s: %0d of %0d checks FAILED", name, errors, checked);
    end
    errors = 0;
  endtask

  task automatic report(input string what, input int index, input logic [127:0] got, input logic [127:0] want);
    if (errors < 10) begin
      $display("  %s %0d: got %h, expected %h", what, index, got, want);
    end
    errors++;
  endtask

  // check the multiplier, one cycle behind its inputs
  task automatic test_mul();
    for (int i = 0; i < counts[0] + 1; i++) begin
      @(negedge clk);
      if (i >= 1 && mul_product !== mul_vectors[i-1][31:0]) begin
        report("mul", i - 1, {mul_vectors[i-1][63:32], mul_product}, mul_vectors[i-1]);
      end
      if (i < counts[0]) begin
        {mul_a, mul_b} = mul_vectors[i][63:32];
      end
    end
    close_section("mul", counts[0]);
  endtask

  // check the adder, two cycles behind its inputs
  task automatic test_add();
    for (int i = 0; i < counts[1] + 2; i++) begin
      @(negedge clk);
      if (i >= 2 && add_sum !== add_vectors[i-2][31:0]) begin
        report("add", i - 2, {add_vectors[i-2][95:32], add_sum}, add_vectors[i-2]);
      end
      if (i < counts[1]) begin
        {add_x, add_y} = add_vectors[i][95:32];
      end
    end
    close_section("add", counts[1]);
  endtask

  // check BF16 rounding
  task automatic test_round();
    for (int i = 0; i < counts[2]; i++) begin
      round_value = round_vectors[i][47:16];
      #1;
      if (round_rounded !== round_vectors[i][15:0]) begin
        report("round", i, {round_value, round_rounded}, round_vectors[i]);
      end
    end
    close_section("round", counts[2]);
  endtask

  // run the array program and check every drain output
  task automatic test_array();
    int last_input [MaxBlocks];
    bit seen [MaxBlocks * 16];
    int started;
    int outputs;
    int pending;
    int index;
    int block;
    int latency;

    started = 0;
    outputs = 0;
    latency = -1;
    for (int i = 0; i < counts[3] + 64; i++) begin
      @(negedge clk);
      {in_valid, in_phase, in_first, in_last, in_row_acc_en, in_row, in_col} = (i < counts[3]) ? array_in[i] : '0;
      #1;
      pending = started * 16 - outputs;
      if (in_valid && in_first && !in_phase) begin
        started++;
      end
      if (in_valid && in_last && in_phase) begin
        last_input[started - 1] = i;
      end
      if (pending > 0 && !busy && !in_valid) begin
        report("busy low with results pending, cycle", i, 0, pending);
      end
      if (pending == 0 && busy) begin
        report("busy high with nothing pending, cycle", i, busy, 0);
      end
      if (drain_valid) begin
        block = outputs / 16;
        index = block * 16 + drain_row * 4 + drain_col;
        if (pending <= 0) begin
          report("drain output without a block, cycle", i, drain_data, 0);
        end else if (seen[index]) begin
          report("repeated drain tag, block", block, {drain_row, drain_col}, 0);
        end else if (drain_data !== array_out[index]) begin
          report("drain row*4+col of block", index, drain_data, array_out[index]);
        end
        seen[index] = 1'b1;
        outputs++;
        if (outputs % 16 == 0) begin
          latency = i - last_input[block];
          if (latency != Latency) begin
            report("drain latency, block", block, latency, Latency);
          end
        end
      end
    end
    if (outputs != counts[4] * 16) begin
      report("drain outputs", outputs, outputs, counts[4] * 16);
    end
    if (busy) begin
      report("busy still high at the end", 0, busy, 0);
    end
    $display("array: last drain output %0d cycles after the last input cycle", latency);
    close_section("array", outputs);
  endtask

  initial begin
    string vectors;

    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "no +vectors=DIR given");
    end
    $readmemh({vectors, "/counts.hex"}, counts);
    $readmemh({vectors, "/mul.hex"}, mul_vectors, 0, counts[0] - 1);
    $readmemh({vectors, "/add.hex"}, add_vectors, 0, counts[1] - 1);
    $readmemh({vectors, "/round.hex"}, round_vectors, 0, counts[2] - 1);
    $readmemh({vectors, "/array_in.hex"}, array_in, 0, counts[3] - 1);
    $readmemh({vectors, "/array_out.hex"}, array_out, 0, counts[4] * 16 - 1);
    if (counts[3] > MaxCycles || counts[4] > MaxBlocks || counts[0] > MaxVectors || counts[1] > MaxVectors) begin
      $fatal(1, "vector files exceed the bench memories");
    end

    in_valid = 1'b0;
    in_phase = 1'b0;
    in_first = 1'b0;
    in_last = 1'b0;
    in_row = '0;
    in_row_acc_en = '0;
    in_col = '0;
    add_x = '0;
    add_y = '0;

    test_mul();
    test_round();
    test_add();

    // reset the array
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    test_array();

    $display("%0d passed, %0d failed", sections_passed, sections_failed);
    if (sections_failed != 0) begin
      $fatal(1, "PE array unit test failed");
    end
    $finish;
  end

endmodule
