// Feature bank pair

module dit_bank_pair #(
  parameter int SLOT = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // Ingest write, both banks
  input  logic         write_enable,
  input  logic [7:0]   write_address,
  input  logic [255:0] write_data,
  // Sequencer read, one bank
  input  logic         read_enable,
  input  logic         read_odd,
  input  logic [7:0]   read_address,
  output logic [127:0] read_data
);

  logic [1:0]        access;
  logic [1:0]        bank_ce;
  logic [1:0]        bank_we;
  logic [1:0][7:0]   bank_address;
  logic [1:0][127:0] bank_write_data;
  logic [1:0][127:0] bank_read_data;
  logic [1:0]        pair_select;
  logic              write_gate_enable;
  logic              write_clk;

  // Decode bank access
  assign access[0] = write_enable | (read_enable & ~read_odd);
  assign access[1] = write_enable | (read_enable & read_odd);

  // Register bank access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ce <= '0;
      bank_we <= '0;
    end else begin
      bank_ce <= access;
      bank_we <= {2{write_enable}};
    end
  end

  always_ff @(posedge clk) begin
    bank_address[0] <= write_enable ? write_address : read_address;
    bank_address[1] <= write_enable ? write_address : read_address;
  end

  // Register write data
  assign write_gate_enable = write_enable | ~rst_n;

  dit_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    bank_write_data[0] <= write_data[127:0];
    bank_write_data[1] <= write_data[255:128];
  end

  // Connect the two banks
  // Each branch names its wrappers after the global bank numbers 2 * SLOT and 2 * SLOT + 1,
  // so that every macro path contains u_bank_0 .. u_bank_7.
  if (SLOT == 0) begin : g_banks
    dit_sram_256x128 u_bank_0 (
      .clk        (clk),
      .scan_en    (scan_en),
      .rst_n      (rst_n),
      .ce         (bank_ce[0]),
      .we         (bank_we[0]),
      .addr       (bank_address[0]),
      .write_data (bank_write_data[0]),
      .read_data  (bank_read_data[0])
    );

    dit_sram_256x128 u_bank_1 (
      .clk        (clk),
      .scan_en    (scan_en),
      .rst_n      (rst_n),
      .ce         (bank_ce[1]),
      .we         (bank_we[1]),
      .addr       (bank_address[1]),
      .write_data (bank_write_data[1]),
      .read_data  (bank_read_data[1])
    );
  end else if (SLOT == 1) begin : g_banks
    dit_sram_256x128 u_bank_2 (
      .clk        (clk),
      .scan_en    (scan_en),
      .rst_n      (rst_n),
      .ce         (bank_ce[0]),
      .we         (bank_we[0]),
      .addr       (bank_address[0]),
      .write_data (bank_write_data[0]),
      .read_data  (bank_read_data[0])
    );

    dit_sram_256x128 u_bank_3 (
      .clk        (clk),
      .scan_en    (scan_en),
      .rst_n      (rst_n),
      .ce         (bank_ce[1]),
      .we         (bank_we[1]),
      .addr       (bank_address[1]),
      .write_data (bank_write_data[1]),
      .read_data  (bank_read_data[1])
    );
  end else if (SLOT == 2) begin : g_banks
    dit_sram_256x128 u_bank_4 (
      .clk        (clk),
      .scan_en    (scan_en),
      .rst_n      (rst_n),
      .ce         (bank_ce[0]),
      .we         (bank_we[0]),
      .addr       (bank_address[0]),
      .write_data (bank_write_data[0]),
      .read_data  (bank_read_data[0])
    );

    dit_sram_256x128 u_bank_5 (
      .clk        (clk),
      .scan_en    (scan_en),
      .rst_n      (rst_n),
      .ce         (bank_ce[1]),
      .we         (bank_we[1]),
      .addr       (bank_address[1]),
      .write_data (bank_write_data[1]),
      .read_data  (bank_read_data[1])
    );
  end else if (SLOT == 3) begin : g_banks
    dit_sram_256x128 u_bank_6 (
      .clk        (clk),
      .scan_en    (scan_en),
      .rst_n      (rst_n),
      .ce         (bank_ce[0]),
      .we         (bank_we[0]),
      .addr       (bank_address[0]),
      .write_data (bank_write_data[0]),
      .read_data  (bank_read_data[0])
    );

    dit_sram_256x128 u_bank_7 (
      .clk        (clk),
      .scan_en    (scan_en),
      .rst_n      (rst_n),
      .ce         (bank_ce[1]),
      .we         (bank_we[1]),
      .addr       (bank_address[1]),
      .write_data (bank_write_data[1]),
      .read_data  (bank_read_data[1])
    );
  end

  // Select the bank that was read
  // The select is registered from the access of the cycle before, so it is one-hot (or zero)
  // while the macro output of that access is valid.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_select <= '0;
    end else begin
      pair_select <= bank_ce & ~bank_we;
    end
  end

  // Arm the checks after the first reset cycle
  // The flop starts at 0 in simulation, so the checks stay off until reset has reached the
  // logic, even when the synchronizer output powers up high. Only the checks read it, so
  // synthesis removes it.
  /* verilator lint_off PROCASSINIT */
  logic checks_armed = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Check port use
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(write_enable && read_enable));
    end
  end

  assign read_data = ({128{pair_select[0]}} & bank_read_data[0]) | ({128{pair_select[1]}} & bank_read_data[1]);

endmodule
