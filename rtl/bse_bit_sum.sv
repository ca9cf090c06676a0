module bse_bit_sum #(
  parameter int PATTERNS_PER_CYCLE = 2
) (
  input  logic                                  clk,
  input  logic                                  search_clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic                                  front_half,
  input  logic                                  front_second_live,
  input  logic                                  rotated_valid,
  input  logic                                  rotated_first,
  input  logic [PATTERNS_PER_CYCLE/2-1:0][9:0]  rotated_i,
  input  logic [PATTERNS_PER_CYCLE/2-1:0][9:0]  rotated_q,
  input  logic [1:0]                            read_enable,
  input  logic [1:0][7:0]                       read_addr,
  output logic [1:0][31:0]                      read_data
);

  localparam int BINS = PATTERNS_PER_CYCLE / 2;

  logic [BINS-1:0] line_clk;
  logic [6:0] sample_count [BINS];
  logic [6:0] millisecond [BINS];
  logic signed [13:0] sum_i [BINS];
  logic signed [13:0] sum_q [BINS];
  logic signed [13:0] oldest_i [BINS];
  logic signed [13:0] oldest_q [BINS];
  logic signed [13:0] base_i [BINS];
  logic signed [13:0] base_q [BINS];
  logic [BINS-1:0] sum_write;
  logic [6:0] sum_index [BINS];
  logic [1:0] write_enable;
  logic [1:0][7:0] write_addr;
  logic [1:0][31:0] write_data;

  for (genvar s = 0; s < BINS; s++) begin : g_bin
    logic valid;
    logic first;
    logic [9:0] value_i;
    logic [9:0] value_q;
    logic [19:0] delay_line [20];

    // the second bin runs one cycle behind, so the two bins write opposite macros
    if (s == 0) begin : g_first
      assign valid = rotated_valid;
      assign first = rotated_first;
      assign value_i = rotated_i[s];
      assign value_q = rotated_q[s];
    end else begin : g_follow
      always_ff @(posedge search_clk or negedge rst_n) begin
        if (!rst_n) begin
          valid <= 1'b0;
          first <= 1'b0;
        end else begin
          valid <= rotated_valid;
          first <= rotated_first;
        end
      end

      always_ff @(posedge search_clk) begin
        value_i <= rotated_i[s];
        value_q <= rotated_q[s];
      end
    end

    // last 20 rotated values
    bse_clock_gate u_line_gate (
      .clk         (search_clk),
      .enable      (valid),
      .test_enable (scan_en),
      .gated_clk   (line_clk[s])
    );

    always_ff @(posedge line_clk[s]) begin
      delay_line[0] <= {value_i, value_q};
      for (int k = 1; k < 20; k++) begin
        delay_line[k] <= delay_line[k-1];
      end
    end

    // B[t] = B[t-1] + R[t+19] - R[t-1], with nothing to drop for the first 20
    assign millisecond[s] = first ? 7'd0 : sample_count[s];
    assign oldest_i[s] = (millisecond[s] >= 7'd20) ? 14'(signed'(delay_line[19][19:10])) : 14'sd0;
    assign oldest_q[s] = (millisecond[s] >= 7'd20) ? 14'(signed'(delay_line[19][9:0])) : 14'sd0;
    assign base_i[s] = first ? 14'sd0 : sum_i[s];
    assign base_q[s] = first ? 14'sd0 : sum_q[s];

    always_ff @(posedge search_clk or negedge rst_n) begin
      if (!rst_n) begin
        sample_count[s] <= 7'd0;
        sum_write[s] <= 1'b0;
      end else begin
        sum_write[s] <= valid && (millisecond[s] >= 7'd19) && (millisecond[s] <= 7'd118);
        if (valid) begin
          sample_count[s] <= millisecond[s] + 7'd1;
        end
      end
    end

    always_ff @(posedge search_clk) begin
      if (valid) begin
        sum_i[s] <= base_i[s] + 14'(signed'(value_i)) - oldest_i[s];
        sum_q[s] <= base_q[s] + 14'(signed'(value_q)) - oldest_q[s];
        sum_index[s] <= millisecond[s] - 7'd19;
      end
    end
  end

  // write registers, one for each parity
  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 2'b00;
    end else begin
      for (int p = 0; p < 2; p++) begin
        write_enable[p] <= 1'b0;
        for (int s = 0; s < BINS; s++) begin
          if (sum_write[s] && (sum_index[s][0] == p[0]) && (s == 0 || front_second_live)) begin
            write_enable[p] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge search_clk) begin
    for (int p = 0; p < 2; p++) begin
      for (int s = 0; s < BINS; s++) begin
        if (sum_write[s] && (sum_index[s][0] == p[0])) begin
          write_addr[p] <= {front_half, 1'(s), sum_index[s][6:1]};
          write_data[p] <= {16'(sum_i[s]), 16'(sum_q[s])};
        end
      end
    end
  end

  // both macros are used only in a search, so they take the gated clock
  bse_sram_2p256x32 u_sram_even (
    .clk          (search_clk),
    .scan_en      (scan_en),
    .write_enable (write_enable[0]),
    .write_addr   (write_addr[0]),
    .write_data   (write_data[0]),
    .read_enable  (read_enable[0]),
    .read_addr    (read_addr[0]),
    .read_data    (read_data[0])
  );

  bse_sram_2p256x32 u_sram_odd (
    .clk          (search_clk),
    .scan_en      (scan_en),
    .write_enable (write_enable[1]),
    .write_addr   (write_addr[1]),
    .write_data   (write_data[1]),
    .read_enable  (read_enable[1]),
    .read_addr    (read_addr[1]),
    .read_data    (read_data[1])
  );

  // each macro takes at most one bit sum a cycle, checked on the free-running clock
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if ((BINS == 2) && reset_seen && rst_n) begin
      assert (!(sum_write[0] && sum_write[BINS-1] && (sum_index[0][0] == sum_index[BINS-1][0])));
    end
  end

endmodule
