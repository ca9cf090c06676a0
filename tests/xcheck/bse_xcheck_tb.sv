`timescale 1ns / 1ps

module bse_xcheck_tb;

  localparam real CLK_HALF = 4.8875;
  localparam real HCLK_HALF = 10.0;
  localparam real RESET_LENGTH = 100.0;
  localparam int RUN_CLK_CYCLES = 3000;

  reg clk = 1'b0;
  reg hclk = 1'b0;
  reg rst_n;
  reg hresetn;

  wire        res_valid;
  wire        res_last;
  wire [63:0] res_data;
  wire        hreadyout;
  wire        hresp;
  wire [31:0] hrdata;
  wire [19:0] scan_out;

  always #(CLK_HALF) clk = ~clk;

  initial begin
    #3;
    forever #(HCLK_HALF) hclk = ~hclk;
  end

  // inputs idle, resets left unknown until asserted
  bse_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .sum_valid (1'b0),
    .sum_epoch (1'b0),
    .sum_beat  (4'd0),
    .sum_data  (128'd0),
    .res_valid (res_valid),
    .res_last  (res_last),
    .res_data  (res_data),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (1'b0),
    .haddr     (12'd0),
    .htrans    (2'b00),
    .hwrite    (1'b0),
    .hsize     (3'd0),
    .hwdata    (32'd0),
    .hready    (1'b1),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (20'd0),
    .scan_out  (scan_out)
  );

  integer errors = 0;
  integer core_checks = 0;
  integer ahb_checks = 0;
  reg core_checking = 1'b0;
  reg ahb_checking = 1'b0;
  real core_assert_time;
  real core_release_time;
  real ahb_assert_time;
  real ahb_release_time;

  task report(input string name, input string problem);
    begin
      errors = errors + 1;
      if (errors <= 20)
        $display("ERROR %0.3f ns: %0s %0s", $realtime, name, problem);
    end
  endtask

  // one check per clock period, half a period before the edge that samples the outputs
  always @(negedge clk) begin
    if (core_checking) begin
      core_checks = core_checks + 1;
      if ((^res_valid) === 1'bx)
        report("res_valid", "is unknown");
      else if (res_valid !== 1'b0)
        report("res_valid", "is 1 with no beats sent");
      if ((^res_last) === 1'bx)
        report("res_last", "is unknown");
      else if (res_last !== 1'b0)
        report("res_last", "is 1 while res_valid is 0");
      if ((^res_data) === 1'bx)
        report("res_data", "is unknown");
      else if (res_data !== 64'd0)
        report("res_data", "is not 0 while res_valid is 0");
`ifndef NETLIST
      // on a netlist scan_out is the last flop of each chain, which no reset clears
      if ((^scan_out) === 1'bx)
        report("scan_out", "is unknown");
`endif
    end
  end

  always @(negedge hclk) begin
    if (ahb_checking) begin
      ahb_checks = ahb_checks + 1;
      if ((^hreadyout) === 1'bx)
        report("hreadyout", "is unknown");
      else if (hreadyout !== 1'b1)
        report("hreadyout", "is 0 with no transfer");
      if ((^hresp) === 1'bx)
        report("hresp", "is unknown");
      else if (hresp !== 1'b0)
        report("hresp", "is ERROR with no transfer");
      if ((^hrdata) === 1'bx)
        report("hrdata", "is unknown");
      else if (hrdata !== 32'd0)
        report("hrdata", "is not 0 outside a read data phase");
    end
  end

  // checking starts on the first edge that sees each reset asserted
  always @(posedge clk) begin
    if (rst_n === 1'b0)
      core_checking = 1'b1;
  end

  always @(posedge hclk) begin
    if (hresetn === 1'b0)
      ahb_checking = 1'b1;
  end

  // both resets at their minimum length, released into idle inputs
  initial begin
    fork
      begin
        #1;
        rst_n = 1'b0;
        core_assert_time = $realtime;
        #(RESET_LENGTH);
        rst_n = 1'b1;
        core_release_time = $realtime;
      end
      begin
        @(posedge hclk);
        #1;
        hresetn = 1'b0;
        ahb_assert_time = $realtime;
        repeat (5) @(posedge hclk);
        #1;
        hresetn = 1'b1;
        ahb_release_time = $realtime;
      end
    join
    repeat (RUN_CLK_CYCLES) @(posedge clk);

    $display("");
    $display("reset    low from  to        outputs checked                      cycles");
`ifdef NETLIST
    $display("rst_n    %5.1f ns  %5.1f ns  res_valid res_last res_data           %0d of clk",
             core_assert_time, core_release_time, core_checks);
`else
    $display("rst_n    %5.1f ns  %5.1f ns  res_valid res_last res_data scan_out  %0d of clk",
             core_assert_time, core_release_time, core_checks);
`endif
    $display("hresetn  %5.1f ns  %5.1f ns  hreadyout hresp hrdata                %0d of hclk",
             ahb_assert_time, ahb_release_time, ahb_checks);
    $display("");
    if (core_checks < RUN_CLK_CYCLES || ahb_checks < RUN_CLK_CYCLES / 3) begin
      $display("ERROR: too few cycles checked");
      errors = errors + 1;
    end
    if (errors != 0) begin
      $display("XCHECK FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("XCHECK PASS");
    $finish;
  end

endmodule
