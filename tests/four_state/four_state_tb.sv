// Four-state reset testbench

module four_state_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real HalfPeriod = 0.5555;
  localparam real Quarter = 0.27775;
  localparam int CoreResetCycles = 8;
  localparam int AxiResetCycles = 16;
  localparam int SettleCycles = 200;
  localparam int RunCycles = 3000;
  localparam int WaitLimit = 2000;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_aresetn = 1'b0;
  logic emb_in_valid = 1'b0;
  logic [255:0] emb_in_data = '0;
  logic emb_in_last = 1'b0;
  logic grad_in_valid = 1'b0;
  logic [255:0] grad_in_data = '0;
  logic grad_in_last = 1'b0;
  logic pack_out_ready = 1'b1;
  logic grad_out_ready = 1'b1;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_rready = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;

  wire emb_in_ready;
  wire grad_in_ready;
  wire pack_out_valid;
  wire [255:0] pack_out_data;
  wire pack_out_last;
  wire grad_out_valid;
  wire [255:0] grad_out_data;
  wire grad_out_last;
  wire s_axi_awready;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  wire [15:0] scan_out;

  int cycle = 0;
  int checks = 0;
  int unknowns = 0;
  int faults = 0;
  int pack_beats = 0;
  bit check_core = 1'b0;
  bit check_axi = 1'b0;

  dit_tile dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axi_clk        (axi_clk),
    .axi_aresetn    (axi_aresetn),
    .emb_in_valid   (emb_in_valid),
    .emb_in_ready   (emb_in_ready),
    .emb_in_data    (emb_in_data),
    .emb_in_last    (emb_in_last),
    .grad_in_valid  (grad_in_valid),
    .grad_in_ready  (grad_in_ready),
    .grad_in_data   (grad_in_data),
    .grad_in_last   (grad_in_last),
    .pack_out_valid (pack_out_valid),
    .pack_out_ready (pack_out_ready),
    .pack_out_data  (pack_out_data),
    .pack_out_last  (pack_out_last),
    .grad_out_valid (grad_out_valid),
    .grad_out_ready (grad_out_ready),
    .grad_out_data  (grad_out_data),
    .grad_out_last  (grad_out_last),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Clocks from one process, so that every rising edge of axi_clk meets one of clk
  always begin
    #(HalfPeriod);
    clk = 1'b1;
    axi_clk = ~axi_clk;
    cycle++;
    #(HalfPeriod);
    clk = 1'b0;
  end

  // Report an unknown output, the first few in full
  task automatic expect_known(string name, logic [1:0] value, int width = 1);
    checks++;
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= 10 && width == 1) begin
        $display("four_state_tb: FAIL %s is %b at cycle %0d (%0t ps)", name, value[0], cycle, $realtime);
      end else if (unknowns <= 10) begin
        $display("four_state_tb: FAIL %s is %b at cycle %0d (%0t ps)", name, value, cycle, $realtime);
      end
    end
  endtask

  // Check the control outputs in the middle of every clk cycle
  always @(negedge clk) begin
    if (check_core) begin
      expect_known("emb_in_ready", {1'b0, emb_in_ready});
      expect_known("grad_in_ready", {1'b0, grad_in_ready});
      expect_known("pack_out_valid", {1'b0, pack_out_valid});
      expect_known("pack_out_last", {1'b0, pack_out_last});
      expect_known("grad_out_valid", {1'b0, grad_out_valid});
      expect_known("grad_out_last", {1'b0, grad_out_last});
    end
    if (check_axi) begin
      expect_known("s_axi_awready", {1'b0, s_axi_awready});
      expect_known("s_axi_wready", {1'b0, s_axi_wready});
      expect_known("s_axi_bvalid", {1'b0, s_axi_bvalid});
      expect_known("s_axi_bresp", s_axi_bresp, 2);
      expect_known("s_axi_arready", {1'b0, s_axi_arready});
      expect_known("s_axi_rvalid", {1'b0, s_axi_rvalid});
      expect_known("s_axi_rresp", s_axi_rresp, 2);
    end
  end

  // Count packed beats
  always @(posedge clk) begin
    if (pack_out_valid === 1'b1 && pack_out_ready === 1'b1) begin
      pack_beats++;
    end
  end

  // Wait for a handshake output on axi_clk, giving up after a bound
  typedef enum int {AwReady, BValid, ArReady, RValid} handshake_t;

  function automatic logic axi_handshake(handshake_t which);
    case (which)
      AwReady: return s_axi_awready;
      BValid: return s_axi_bvalid;
      ArReady: return s_axi_arready;
      default: return s_axi_rvalid;
    endcase
  endfunction

  task automatic wait_axi(handshake_t which, string name);
    int waited;
    waited = 0;
    do begin
      @(posedge axi_clk);
      waited++;
      if (waited > WaitLimit) begin
        $display("four_state_tb: FAIL no %s after %0d axi_clk cycles", name, WaitLimit);
        faults++;
        finish();
      end
    end while (axi_handshake(which) !== 1'b1);
  endtask

  // Write a register through AXI4-Lite
  task automatic axi_write(logic [11:0] address, logic [31:0] value);
    @(posedge axi_clk);
    #(Quarter);
    s_axi_awaddr = address;
    s_axi_wdata = value;
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    wait_axi(AwReady, "awready");
    #(Quarter);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    wait_axi(BValid, "bvalid");
    $display("four_state_tb: wrote 0x%08h to 0x%03h, bresp %b", value, address, s_axi_bresp);
    #(Quarter);
    s_axi_bready = 1'b0;
  endtask

  // Read a register through AXI4-Lite
  task automatic axi_read(logic [11:0] address);
    @(posedge axi_clk);
    #(Quarter);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    wait_axi(ArReady, "arready");
    #(Quarter);
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    wait_axi(RValid, "rvalid");
    $display("four_state_tb: read 0x%08h from 0x%03h, rresp %b", s_axi_rdata, address, s_axi_rresp);
    #(Quarter);
    s_axi_rready = 1'b0;
  endtask

  // Send one embedding sample of 256 beats
  task automatic send_sample();
    int waited;
    for (int beat = 0; beat < 256; beat++) begin
      @(posedge clk);
      #(Quarter);
      emb_in_valid = 1'b1;
      emb_in_last = (beat == 255);
      for (int lane = 0; lane < 16; lane++) begin
        emb_in_data[16 * lane +: 16] = 16'h3f80 + 16'(beat) + 16'(lane);
      end
      waited = 0;
      do begin
        @(posedge clk);
        waited++;
        if (waited > WaitLimit) begin
          $display("four_state_tb: FAIL emb_in_ready stayed low at beat %0d", beat);
          faults++;
          finish();
        end
      end while (emb_in_ready !== 1'b1);
      #(Quarter);
      emb_in_valid = 1'b0;
      emb_in_last = 1'b0;
    end
  endtask

  // Close the run with its verdict
  task automatic finish();
    if (unknowns == 0 && faults == 0 && checks > 0) begin
      $display("four_state_tb: PASS %0d checks over %0d cycles, no control output unknown", checks, cycle);
    end else begin
      $display("four_state_tb: FAIL %0d of %0d checks unknown, %0d other faults", unknowns, checks, faults);
    end
    $finish;
  endtask

  initial begin
    $display("four_state_tb: both resets low, valid inputs low");

    // Release rst_n after 8 clk cycles and axi_aresetn after 8 axi_clk cycles, between edges
    repeat (CoreResetCycles) @(posedge clk);
    #(Quarter);
    rst_n = 1'b1;
    check_core = 1'b1;
    $display("four_state_tb: rst_n released at cycle %0d, checking the core outputs", cycle);
    repeat (AxiResetCycles - CoreResetCycles) @(posedge clk);
    #(Quarter);
    axi_aresetn = 1'b1;
    check_axi = 1'b1;
    $display("four_state_tb: axi_aresetn released at cycle %0d, checking the AXI outputs", cycle);
    repeat (SettleCycles) @(posedge clk);

    // Read the ID, clear core_reset_seen and enable the tile
    axi_read(12'h000);
    axi_write(12'h008, 32'h0001_0000);
    axi_write(12'h004, 32'h0000_0001);
    axi_read(12'h008);

    // Push one sample and let the forward job start
    send_sample();
    $display("four_state_tb: sent one embedding sample at cycle %0d", cycle);
    repeat (RunCycles) @(posedge clk);
    axi_read(12'h008);
    $display("four_state_tb: %0d packed beats taken", pack_beats);
    finish();
  end

  // Stop a hung run
  initial begin
    #(2.0 * HalfPeriod * 20000);
    $display("four_state_tb: FAIL watchdog at cycle %0d", cycle);
    faults++;
    finish();
  end

endmodule
