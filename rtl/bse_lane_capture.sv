module bse_lane_capture (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   lane_id,
  input  logic         fill_select,
  input  logic         sin_valid,
  input  logic [3:0]   sin_beat,
  input  logic [6:0]   sin_ms,
  input  logic [7:0]   sin_window,
  input  logic         sin_mark,
  input  logic         sin_complete,
  input  logic [127:0] sin_data,
  output logic         sout_valid,
  output logic [3:0]   sout_beat,
  output logic [6:0]   sout_ms,
  output logic [7:0]   sout_window,
  output logic         sout_mark,
  output logic         sout_complete,
  output logic [127:0] sout_data,
  output logic         write_enable,
  output logic         write_buffer,
  output logic [9:0]   write_addr,
  output logic [63:0]  write_data
);

  logic beat_clk;
  logic upper_clk;
  logic lower_write;
  logic upper_valid;
  logic upper_buffer;
  logic [8:0] upper_addr;
  logic [63:0] upper_data;

  // station
  bse_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (sin_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sout_valid <= 1'b0;
      sout_window <= 8'd0;
      sout_mark <= 1'b0;
      sout_complete <= 1'b0;
    end else begin
      sout_valid <= sin_valid;
      sout_window <= sin_window;
      sout_mark <= sin_mark;
      sout_complete <= sin_complete;
    end
  end

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      sout_beat <= 4'd0;
      sout_ms <= 7'd0;
      sout_data <= 128'd0;
    end else begin
      sout_beat <= sin_beat;
      sout_ms <= sin_ms;
      sout_data <= sin_data;
    end
  end

  // lower half now, upper half held for one cycle
  assign lower_write = sout_valid && (sout_beat[1:0] == lane_id);

  bse_clock_gate u_upper_gate (
    .clk         (clk),
    .enable      (lower_write),
    .test_enable (scan_en),
    .gated_clk   (upper_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upper_valid <= 1'b0;
    end else begin
      upper_valid <= lower_write;
    end
  end

  always_ff @(posedge upper_clk) begin
    upper_buffer <= fill_select;
    upper_addr <= {sout_ms, sout_beat[3:2]};
    upper_data <= sout_data[127:64];
  end

  // a new lower half drops a held upper half, whose window is then incomplete
  always_comb begin
    if (lower_write) begin
      write_enable = 1'b1;
      write_buffer = fill_select;
      write_addr = {sout_ms, sout_beat[3:2], 1'b0};
      write_data = sout_data[63:0];
    end else begin
      write_enable = upper_valid;
      write_buffer = upper_buffer;
      write_addr = {upper_addr, 1'b1};
      write_data = upper_data;
    end
  end

endmodule
