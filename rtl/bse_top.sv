module bse_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sum_valid,
  input  logic         sum_epoch,
  input  logic [3:0]   sum_beat,
  input  logic [127:0] sum_data,
  output logic         res_valid,
  output logic         res_last,
  output logic [63:0]  res_data,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // top chains are stitched after synthesis
  assign scan_out[3:0] = 4'd0;

  // core reset
  logic       sum_in_rst_n;
  logic       result_out_rst_n;
  logic       cfg_sync_rst_n;
  logic [3:0] lane_rst_n;

  bse_reset_sync u_reset_sync (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .sum_in_rst_n     (sum_in_rst_n),
    .result_out_rst_n (result_out_rst_n),
    .cfg_sync_rst_n   (cfg_sync_rst_n),
    .lane_rst_n       (lane_rst_n)
  );

  // register file
  logic         reg_enable;
  logic [9:0]   reg_norm;
  logic [6:0]   reg_window;
  logic [5:0]   reg_bin_count;
  logic [15:0]  reg_bin_start;
  logic [15:0]  reg_bin_step;
  logic         status_enabled;
  logic         status_list_valid;
  logic [7:0]   status_last_window;
  logic         overrun_seen;
  logic         incomplete_seen;
  logic         beat_error_seen;
  logic         core_reset_seen;
  logic [255:0] top_power;
  logic [167:0] top_info;

  bse_ahb_regs u_ahb_regs (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .scan_en            (scan_en),
    .hsel               (hsel),
    .haddr              (haddr),
    .htrans             (htrans),
    .hwrite             (hwrite),
    .hsize              (hsize),
    .hwdata             (hwdata),
    .hready             (hready),
    .hreadyout          (hreadyout),
    .hresp              (hresp),
    .hrdata             (hrdata),
    .reg_enable         (reg_enable),
    .reg_norm           (reg_norm),
    .reg_window         (reg_window),
    .reg_bin_count      (reg_bin_count),
    .reg_bin_start      (reg_bin_start),
    .reg_bin_step       (reg_bin_step),
    .status_enabled     (status_enabled),
    .status_list_valid  (status_list_valid),
    .status_last_window (status_last_window),
    .overrun_seen       (overrun_seen),
    .incomplete_seen    (incomplete_seen),
    .beat_error_seen    (beat_error_seen),
    .core_reset_seen    (core_reset_seen),
    .top_power          (top_power),
    .top_info           (top_info)
  );

  // clock crossings
  logic         cfg_enable;
  logic [9:0]   cfg_norm;
  logic [6:0]   cfg_window;
  logic [5:0]   cfg_bin_count;
  logic [15:0]  cfg_bin_start;
  logic [15:0]  cfg_bin_step;
  logic         lane_overrun;
  logic         window_incomplete;
  logic         beat_error;
  logic         list_done;
  logic [7:0]   list_window;
  logic [255:0] list_power;
  logic [167:0] list_info;

  bse_cfg_sync u_cfg_sync (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .clk                (clk),
    .rst_n              (cfg_sync_rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .reg_enable         (reg_enable),
    .reg_norm           (reg_norm),
    .reg_window         (reg_window),
    .reg_bin_count      (reg_bin_count),
    .reg_bin_start      (reg_bin_start),
    .reg_bin_step       (reg_bin_step),
    .cfg_enable         (cfg_enable),
    .cfg_norm           (cfg_norm),
    .cfg_window         (cfg_window),
    .cfg_bin_count      (cfg_bin_count),
    .cfg_bin_start      (cfg_bin_start),
    .cfg_bin_step       (cfg_bin_step),
    .overrun_event      (lane_overrun),
    .incomplete_event   (window_incomplete),
    .beat_error_event   (beat_error),
    .list_done          (list_done),
    .list_window        (list_window),
    .list_power         (list_power),
    .list_info          (list_info),
    .status_enabled     (status_enabled),
    .status_list_valid  (status_list_valid),
    .status_last_window (status_last_window),
    .overrun_seen       (overrun_seen),
    .incomplete_seen    (incomplete_seen),
    .beat_error_seen    (beat_error_seen),
    .core_reset_seen    (core_reset_seen),
    .top_power          (top_power),
    .top_info           (top_info)
  );

  // west input and window timer
  logic         bus_valid;
  logic [3:0]   bus_beat;
  logic [6:0]   bus_ms;
  logic [7:0]   bus_window;
  logic         bus_mark;
  logic         bus_complete;
  logic [127:0] bus_data;
  logic [5:0]   active_bin_count;
  logic [15:0]  active_bin_start;
  logic [15:0]  active_bin_step;

  bse_sum_in u_sum_in (
    .clk               (clk),
    .rst_n             (sum_in_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .sum_valid         (sum_valid),
    .sum_epoch         (sum_epoch),
    .sum_beat          (sum_beat),
    .sum_data          (sum_data),
    .cfg_enable        (cfg_enable),
    .cfg_norm          (cfg_norm),
    .cfg_window        (cfg_window),
    .cfg_bin_count     (cfg_bin_count),
    .cfg_bin_start     (cfg_bin_start),
    .cfg_bin_step      (cfg_bin_step),
    .bus_valid         (bus_valid),
    .bus_beat          (bus_beat),
    .bus_ms            (bus_ms),
    .bus_window        (bus_window),
    .bus_mark          (bus_mark),
    .bus_complete      (bus_complete),
    .bus_data          (bus_data),
    .active_bin_count  (active_bin_count),
    .active_bin_start  (active_bin_start),
    .active_bin_step   (active_bin_step),
    .beat_error        (beat_error),
    .window_incomplete (window_incomplete)
  );

  // lanes, west to east
  logic         sum_link1_valid;
  logic [3:0]   sum_link1_beat;
  logic [6:0]   sum_link1_ms;
  logic [7:0]   sum_link1_window;
  logic         sum_link1_mark;
  logic         sum_link1_complete;
  logic [127:0] sum_link1_data;
  logic         result_link1_valid;
  logic [63:0]  result_link1_data;

  logic         sum_link2_valid;
  logic [3:0]   sum_link2_beat;
  logic [6:0]   sum_link2_ms;
  logic [7:0]   sum_link2_window;
  logic         sum_link2_mark;
  logic         sum_link2_complete;
  logic [127:0] sum_link2_data;
  logic         result_link2_valid;
  logic [63:0]  result_link2_data;

  logic         sum_link3_valid;
  logic [3:0]   sum_link3_beat;
  logic [6:0]   sum_link3_ms;
  logic [7:0]   sum_link3_window;
  logic         sum_link3_mark;
  logic         sum_link3_complete;
  logic [127:0] sum_link3_data;
  logic         result_link3_valid;
  logic [63:0]  result_link3_data;

  logic         lane_result_valid;
  logic [63:0]  lane_result_data;

  bse_lane u_lane0 (
    .clk           (clk),
    .rst_n         (lane_rst_n[0]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4]),
    .lane_id       (2'd0),
    .cfg_bin_count (active_bin_count),
    .cfg_bin_start (active_bin_start),
    .cfg_bin_step  (active_bin_step),
    .stat_busy     (),
    .stat_overrun  (lane_overrun),
    .sin_valid     (bus_valid),
    .sin_beat      (bus_beat),
    .sin_ms        (bus_ms),
    .sin_window    (bus_window),
    .sin_mark      (bus_mark),
    .sin_complete  (bus_complete),
    .sin_data      (bus_data),
    .sout_valid    (sum_link1_valid),
    .sout_beat     (sum_link1_beat),
    .sout_ms       (sum_link1_ms),
    .sout_window   (sum_link1_window),
    .sout_mark     (sum_link1_mark),
    .sout_complete (sum_link1_complete),
    .sout_data     (sum_link1_data),
    .rin_valid     (1'b0),
    .rin_data      (64'd0),
    .rout_valid    (result_link1_valid),
    .rout_data     (result_link1_data)
  );

  bse_lane u_lane1 (
    .clk           (clk),
    .rst_n         (lane_rst_n[1]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8]),
    .lane_id       (2'd1),
    .cfg_bin_count (active_bin_count),
    .cfg_bin_start (active_bin_start),
    .cfg_bin_step  (active_bin_step),
    .stat_busy     (),
    .stat_overrun  (),
    .sin_valid     (sum_link1_valid),
    .sin_beat      (sum_link1_beat),
    .sin_ms        (sum_link1_ms),
    .sin_window    (sum_link1_window),
    .sin_mark      (sum_link1_mark),
    .sin_complete  (sum_link1_complete),
    .sin_data      (sum_link1_data),
    .sout_valid    (sum_link2_valid),
    .sout_beat     (sum_link2_beat),
    .sout_ms       (sum_link2_ms),
    .sout_window   (sum_link2_window),
    .sout_mark     (sum_link2_mark),
    .sout_complete (sum_link2_complete),
    .sout_data     (sum_link2_data),
    .rin_valid     (result_link1_valid),
    .rin_data      (result_link1_data),
    .rout_valid    (result_link2_valid),
    .rout_data     (result_link2_data)
  );

  bse_lane u_lane2 (
    .clk           (clk),
    .rst_n         (lane_rst_n[2]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12]),
    .lane_id       (2'd2),
    .cfg_bin_count (active_bin_count),
    .cfg_bin_start (active_bin_start),
    .cfg_bin_step  (active_bin_step),
    .stat_busy     (),
    .stat_overrun  (),
    .sin_valid     (sum_link2_valid),
    .sin_beat      (sum_link2_beat),
    .sin_ms        (sum_link2_ms),
    .sin_window    (sum_link2_window),
    .sin_mark      (sum_link2_mark),
    .sin_complete  (sum_link2_complete),
    .sin_data      (sum_link2_data),
    .sout_valid    (sum_link3_valid),
    .sout_beat     (sum_link3_beat),
    .sout_ms       (sum_link3_ms),
    .sout_window   (sum_link3_window),
    .sout_mark     (sum_link3_mark),
    .sout_complete (sum_link3_complete),
    .sout_data     (sum_link3_data),
    .rin_valid     (result_link2_valid),
    .rin_data      (result_link2_data),
    .rout_valid    (result_link3_valid),
    .rout_data     (result_link3_data)
  );

  bse_lane u_lane3 (
    .clk           (clk),
    .rst_n         (lane_rst_n[3]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[19:16]),
    .scan_out      (scan_out[19:16]),
    .lane_id       (2'd3),
    .cfg_bin_count (active_bin_count),
    .cfg_bin_start (active_bin_start),
    .cfg_bin_step  (active_bin_step),
    .stat_busy     (),
    .stat_overrun  (),
    .sin_valid     (sum_link3_valid),
    .sin_beat      (sum_link3_beat),
    .sin_ms        (sum_link3_ms),
    .sin_window    (sum_link3_window),
    .sin_mark      (sum_link3_mark),
    .sin_complete  (sum_link3_complete),
    .sin_data      (sum_link3_data),
    .sout_valid    (),
    .sout_beat     (),
    .sout_ms       (),
    .sout_window   (),
    .sout_mark     (),
    .sout_complete (),
    .sout_data     (),
    .rin_valid     (result_link3_valid),
    .rin_data      (result_link3_data),
    .rout_valid    (lane_result_valid),
    .rout_data     (lane_result_data)
  );

  // east output and eight strongest
  bse_result_out u_result_out (
    .clk         (clk),
    .rst_n       (result_out_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .rin_valid   (lane_result_valid),
    .rin_data    (lane_result_data),
    .res_valid   (res_valid),
    .res_last    (res_last),
    .res_data    (res_data),
    .list_done   (list_done),
    .list_window (list_window),
    .list_power  (list_power),
    .list_info   (list_info)
  );

endmodule
