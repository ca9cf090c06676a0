module bse_window_buffer (
  input  logic        clk,
  input  logic        search_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        search_start,
  output logic        fill_select,
  input  logic        write_enable,
  input  logic        write_buffer,
  input  logic [9:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [9:0]  read_addr,
  output logic [63:0] read_data
);

  logic [1:0] sram_write;
  logic [1:0] sram_read;
  logic [1:0] sram_enable;
  logic [9:0] sram_addr [2];
  logic [63:0] sram_rdata [2];
  logic [1:0] capture_enable;
  logic [1:0] capture_clk;
  logic [63:0] capture0;
  logic [63:0] capture1;
  logic capture_select;

  // ping-pong control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_select <= 1'b0;
    end else if (search_start) begin
      fill_select <= ~fill_select;
    end
  end

  // write select
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      sram_write[i] = write_enable && (write_buffer == i[0]);
      sram_read[i] = read_enable && (fill_select != i[0]);
      sram_enable[i] = sram_write[i] || sram_read[i];
      sram_addr[i] = sram_write[i] ? write_addr : read_addr;
    end
  end

  bse_sram_1p1024x64 u_sram0 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (sram_enable[0]),
    .write   (sram_write[0]),
    .addr    (sram_addr[0]),
    .wdata   (write_data),
    .rdata   (sram_rdata[0])
  );

  bse_sram_1p1024x64 u_sram1 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (sram_enable[1]),
    .write   (sram_write[1]),
    .addr    (sram_addr[1]),
    .wdata   (write_data),
    .rdata   (sram_rdata[1])
  );

  // read capture, placed at the macro pins with nothing in front
  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_enable <= 2'b00;
      capture_select <= 1'b0;
    end else begin
      capture_enable <= sram_read;
      if (read_enable) begin
        capture_select <= ~fill_select;
      end
    end
  end

  // The capture gates stay on clk, because the flow clocks each window SRAM from the branch
  // of its gate. Their enables come from search_clk registers and are 0 while it is stopped.
  bse_clock_gate u_capture_gate0 (
    .clk         (clk),
    .enable      (capture_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (capture_clk[0])
  );

  bse_clock_gate u_capture_gate1 (
    .clk         (clk),
    .enable      (capture_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (capture_clk[1])
  );

  always_ff @(posedge capture_clk[0]) begin
    capture0 <= sram_rdata[0];
  end

  always_ff @(posedge capture_clk[1]) begin
    capture1 <= sram_rdata[1];
  end

  assign read_data = capture_select ? capture1 : capture0;

  // the searched buffer takes no write while it is read
  // the check starts one edge after rst_n was seen low, because the enables come from registers
  // that hold their power-up values until the reset reaches them. the initial value only serves
  // simulation, since synthesis drops this register with the assertions.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (!(sram_read[0] && sram_write[0]));
      assert (!(sram_read[1] && sram_write[1]));
    end
  end

endmodule
