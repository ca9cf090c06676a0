module bse_lane #(
  parameter int PATTERNS_PER_CYCLE = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic [1:0]   lane_id,
  input  logic [5:0]   cfg_bin_count,
  input  logic [15:0]  cfg_bin_start,
  input  logic [15:0]  cfg_bin_step,
  output logic         stat_busy,
  output logic         stat_overrun,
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
  input  logic         rin_valid,
  input  logic [63:0]  rin_data,
  output logic         rout_valid,
  output logic [63:0]  rout_data
);

  localparam int BINS = PATTERNS_PER_CYCLE / 2;

  logic local_rst_q;
  logic local_rst_n;
  logic search_start;
  logic search_refused;
  logic search_enable;
  logic search_clk;
  logic search_done;
  logic [7:0] search_window;
  logic fill_select;
  logic write_enable;
  logic write_buffer;
  logic [9:0] write_addr;
  logic [63:0] write_data;
  logic read_enable;
  logic [9:0] read_addr;
  logic [63:0] read_word;
  logic sample_valid;
  logic sample_first;
  logic [1:0] sample_field;
  logic [BINS-1:0][15:0] sample_phase;
  logic rotated_valid;
  logic rotated_first;
  logic [BINS-1:0][9:0] rotated_i;
  logic [BINS-1:0][9:0] rotated_q;
  logic [4:0] edge_slot;
  logic [2:0] sub_cycle;
  logic front_active;
  logic front_half;
  logic front_second_live;
  logic back_active;
  logic [4:0] back_cell;
  logic [4:0] back_pass;
  logic back_last_pass;
  logic back_second_live;
  logic [1:0] sum_read_enable;
  logic [1:0][7:0] sum_read_addr;
  logic [1:0][31:0] sum_read_data;
  logic power_valid;
  logic power_first;
  logic power_last;
  logic [BINS-1:0][1:0][31:0] power;
  logic record_valid;
  logic [63:0] record_data;

  // scan chains are stitched after synthesis
  assign scan_out = 4'b0000;

  // local reset register, left out of the chains
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      local_rst_q <= 1'b0;
    end else begin
      local_rst_q <= 1'b1;
    end
  end

  // the port reset drives every clear in test
  bse_reset_mux u_local_reset_mux (
    .test_mode    (test_mode),
    .port_rst_n   (rst_n),
    .synced_rst_n (local_rst_q),
    .rst_n        (local_rst_n)
  );

  // a complete window starts a search unless one is running
  assign search_start = sout_mark && sout_complete && !stat_busy;
  assign search_refused = sout_mark && sout_complete && stat_busy;

  // search pipeline clock
  // search_start opens the gate for the edge on which the sequencer loads. stat_busy keeps it
  // open up to the edge that clears search_done, by which time the pipeline has drained. The
  // gate is also open in reset, because a reset that is low from the start of a simulation has
  // no falling edge and the gated registers would keep their start values.
  assign search_enable = search_start || stat_busy || !local_rst_n;

  bse_clock_gate u_search_gate (
    .clk         (clk),
    .enable      (search_enable),
    .test_enable (scan_en),
    .gated_clk   (search_clk)
  );

  always_ff @(posedge search_clk or negedge local_rst_n) begin
    if (!local_rst_n) begin
      search_window <= 8'd0;
    end else if (search_start) begin
      search_window <= sout_window;
    end
  end

  bse_lane_capture u_capture (
    .clk           (clk),
    .rst_n         (local_rst_n),
    .scan_en       (scan_en),
    .lane_id       (lane_id),
    .fill_select   (fill_select),
    .sin_valid     (sin_valid),
    .sin_beat      (sin_beat),
    .sin_ms        (sin_ms),
    .sin_window    (sin_window),
    .sin_mark      (sin_mark),
    .sin_complete  (sin_complete),
    .sin_data      (sin_data),
    .sout_valid    (sout_valid),
    .sout_beat     (sout_beat),
    .sout_ms       (sout_ms),
    .sout_window   (sout_window),
    .sout_mark     (sout_mark),
    .sout_complete (sout_complete),
    .sout_data     (sout_data),
    .write_enable  (write_enable),
    .write_buffer  (write_buffer),
    .write_addr    (write_addr),
    .write_data    (write_data)
  );

  bse_window_buffer u_buffer (
    .clk          (clk),
    .search_clk   (search_clk),
    .rst_n        (local_rst_n),
    .scan_en      (scan_en),
    .search_start (search_start),
    .fill_select  (fill_select),
    .write_enable (write_enable),
    .write_buffer (write_buffer),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (read_word)
  );

  bse_addr_gen #(
    .PATTERNS_PER_CYCLE (PATTERNS_PER_CYCLE)
  ) u_addr_gen (
    .clk               (clk),
    .search_clk        (search_clk),
    .rst_n             (local_rst_n),
    .search_start      (search_start),
    .search_refused    (search_refused),
    .search_done       (search_done),
    .cfg_bin_count     (cfg_bin_count),
    .cfg_bin_start     (cfg_bin_start),
    .cfg_bin_step      (cfg_bin_step),
    .stat_busy         (stat_busy),
    .stat_overrun      (stat_overrun),
    .read_enable       (read_enable),
    .read_addr         (read_addr),
    .sample_valid      (sample_valid),
    .sample_first      (sample_first),
    .sample_field      (sample_field),
    .sample_phase      (sample_phase),
    .edge_slot         (edge_slot),
    .sub_cycle         (sub_cycle),
    .front_active      (front_active),
    .front_half        (front_half),
    .front_second_live (front_second_live),
    .back_active       (back_active),
    .back_cell         (back_cell),
    .back_pass         (back_pass),
    .back_last_pass    (back_last_pass),
    .back_second_live  (back_second_live)
  );

  bse_rotator #(
    .PATTERNS_PER_CYCLE (PATTERNS_PER_CYCLE)
  ) u_rotator (
    .clk           (search_clk),
    .rst_n         (local_rst_n),
    .sample_valid  (sample_valid),
    .sample_first  (sample_first),
    .sample_field  (sample_field),
    .sample_word   (read_word),
    .sample_phase  (sample_phase),
    .rotated_valid (rotated_valid),
    .rotated_first (rotated_first),
    .rotated_i     (rotated_i),
    .rotated_q     (rotated_q)
  );

  bse_bit_sum #(
    .PATTERNS_PER_CYCLE (PATTERNS_PER_CYCLE)
  ) u_bit_sum (
    .clk               (clk),
    .search_clk        (search_clk),
    .rst_n             (local_rst_n),
    .scan_en           (scan_en),
    .front_half        (front_half),
    .front_second_live (front_second_live),
    .rotated_valid     (rotated_valid),
    .rotated_first     (rotated_first),
    .rotated_i         (rotated_i),
    .rotated_q         (rotated_q),
    .read_enable       (sum_read_enable),
    .read_addr         (sum_read_addr),
    .read_data         (sum_read_data)
  );

  bse_combiner #(
    .PATTERNS_PER_CYCLE (PATTERNS_PER_CYCLE)
  ) u_combiner (
    .clk          (search_clk),
    .rst_n        (local_rst_n),
    .scan_en      (scan_en),
    .edge_slot    (edge_slot),
    .sub_cycle    (sub_cycle),
    .front_active (front_active),
    .front_half   (front_half),
    .back_active  (back_active),
    .read_enable  (sum_read_enable),
    .read_addr    (sum_read_addr),
    .read_data    (sum_read_data),
    .power_valid  (power_valid),
    .power_first  (power_first),
    .power_last   (power_last),
    .power        (power)
  );

  bse_peak #(
    .PATTERNS_PER_CYCLE (PATTERNS_PER_CYCLE)
  ) u_peak (
    .clk              (search_clk),
    .rst_n            (local_rst_n),
    .lane_id          (lane_id),
    .search_window    (search_window),
    .back_cell        (back_cell),
    .back_pass        (back_pass),
    .back_last_pass   (back_last_pass),
    .back_second_live (back_second_live),
    .power_valid      (power_valid),
    .power_first      (power_first),
    .power_last       (power_last),
    .power            (power),
    .record_valid     (record_valid),
    .record_data      (record_data),
    .search_done      (search_done)
  );

  bse_result_station u_result_station (
    .clk          (clk),
    .rst_n        (local_rst_n),
    .scan_en      (scan_en),
    .rin_valid    (rin_valid),
    .rin_data     (rin_data),
    .record_valid (record_valid),
    .record_data  (record_data),
    .rout_valid   (rout_valid),
    .rout_data    (rout_data)
  );

endmodule
