module bse_result_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,

  input  logic         rin_valid,
  input  logic [63:0]  rin_data,

  output logic         res_valid,
  output logic         res_last,
  output logic [63:0]  res_data,

  output logic         list_done,
  output logic [7:0]   list_window,
  output logic [255:0] list_power,
  output logic [167:0] list_info
);

  // local reset
  logic local_rst_q;
  logic local_rst_n;

  bse_reset_register u_local_reset (
    .clk     (clk),
    .clear_n (rst_n),
    .rst_n   (local_rst_q)
  );

  // the port reset drives every clear in test
  bse_reset_mux u_local_reset_mux (
    .test_mode    (test_mode),
    .port_rst_n   (rst_n),
    .synced_rst_n (local_rst_q),
    .rst_n        (local_rst_n)
  );

  // result register
  logic [6:0] record_count;

  always_ff @(posedge clk or negedge local_rst_n) begin
    if (!local_rst_n) begin
      res_valid <= 1'b0;
      res_last <= 1'b0;
      res_data <= 64'd0;
    end else begin
      res_valid <= rin_valid;
      res_last <= rin_valid & (record_count == 7'd127);
      res_data <= rin_valid ? rin_data : 64'd0;
    end
  end

  // record count and list control
  // the count moves with a record at rin_valid and the list control with one at res_valid. the
  // gate is also open in reset, so that the list control takes its reset values in simulation.
  logic record_load;
  logic record_clk;

  assign record_load = rin_valid | res_valid | ~local_rst_n;

  bse_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_load),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk or negedge local_rst_n) begin
    if (!local_rst_n) begin
      record_count <= 7'd0;
    end else if (rin_valid) begin
      record_count <= record_count + 7'd1;
    end
  end

  // eight strongest, in descending power and then ascending cell
  logic [31:0] record_power;
  logic [6:0]  record_cell;
  logic [20:0] record_info;

  assign record_power = res_data[63:32];
  assign record_cell = res_data[23:17];
  assign record_info = res_data[23:3];

  logic         list_start;
  logic [7:0]   entry_valid;
  logic [7:0]   occupied;
  logic [7:0]   stronger;
  logic [7:1]   take_record;
  logic [7:0]   entry_load;

  for (genvar entry = 0; entry < 8; entry++) begin : g_entry
    logic        entry_clk;
    logic [31:0] power;
    logic [20:0] info;

    assign occupied[entry] = entry_valid[entry] & ~list_start;
    assign stronger[entry] = ~occupied[entry]
                           | (record_power > power)
                           | ((record_power == power) & (record_cell < info[20:14]));

    bse_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    // an entry takes the record or moves down from the entry above
    if (entry == 0) begin : g_head
      assign entry_load[entry] = res_valid & stronger[entry];

      always_ff @(posedge entry_clk) begin
        power <= record_power;
        info <= record_info;
      end
    end else begin : g_tail
      assign take_record[entry] = stronger[entry] & ~stronger[entry-1];
      assign entry_load[entry] = res_valid & stronger[entry] & (take_record[entry] | occupied[entry-1]);

      always_ff @(posedge entry_clk) begin
        power <= take_record[entry] ? record_power : list_power[32*(entry-1) +: 32];
        info <= take_record[entry] ? record_info : list_info[21*(entry-1) +: 21];
      end
    end

    assign list_power[32*entry +: 32] = power;
    assign list_info[21*entry +: 21] = info;
  end

  // list control
  always_ff @(posedge record_clk or negedge local_rst_n) begin
    if (!local_rst_n) begin
      list_start <= 1'b1;
      list_done <= 1'b0;
      entry_valid <= 8'd0;
      list_window <= 8'd0;
    end else if (res_valid) begin
      list_start <= res_last;
      list_done <= res_last;
      entry_valid <= list_start ? 8'd1 : {entry_valid[6:0], 1'b1};
      if (res_last) begin
        list_window <= res_data[31:24];
      end
    end
  end

endmodule
