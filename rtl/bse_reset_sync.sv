module bse_reset_sync (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  output logic       sum_in_rst_n,
  output logic       result_out_rst_n,
  output logic       cfg_sync_rst_n,
  output logic [3:0] lane_rst_n
);

  logic synced_rst_n;
  logic distribution_clear_n;

  bse_sync u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (synced_rst_n)
  );

  bse_reset_mux u_test_mux (
    .test_mode    (test_mode),
    .port_rst_n   (rst_n),
    .synced_rst_n (synced_rst_n),
    .rst_n        (distribution_clear_n)
  );

  // one register per consumer, placed near it. they are equal, so each is a module of its own that
  // synthesis keeps, to avoid one register serving every consumer.
  logic sum_in_distribution;
  logic result_out_distribution;
  logic cfg_sync_distribution;
  logic lane0_distribution;
  logic lane1_distribution;
  logic lane2_distribution;
  logic lane3_distribution;

  bse_reset_register u_sum_in_distribution (
    .clk     (clk),
    .clear_n (distribution_clear_n),
    .rst_n   (sum_in_distribution)
  );

  bse_reset_register u_result_out_distribution (
    .clk     (clk),
    .clear_n (distribution_clear_n),
    .rst_n   (result_out_distribution)
  );

  bse_reset_register u_cfg_sync_distribution (
    .clk     (clk),
    .clear_n (distribution_clear_n),
    .rst_n   (cfg_sync_distribution)
  );

  bse_reset_register u_lane0_distribution (
    .clk     (clk),
    .clear_n (distribution_clear_n),
    .rst_n   (lane0_distribution)
  );

  bse_reset_register u_lane1_distribution (
    .clk     (clk),
    .clear_n (distribution_clear_n),
    .rst_n   (lane1_distribution)
  );

  bse_reset_register u_lane2_distribution (
    .clk     (clk),
    .clear_n (distribution_clear_n),
    .rst_n   (lane2_distribution)
  );

  bse_reset_register u_lane3_distribution (
    .clk     (clk),
    .clear_n (distribution_clear_n),
    .rst_n   (lane3_distribution)
  );

  // the port reset drives every consumer in test
  logic [6:0] distribution;

  assign distribution = {lane3_distribution, lane2_distribution, lane1_distribution, lane0_distribution,
                         cfg_sync_distribution, result_out_distribution, sum_in_distribution};

  logic [6:0] consumer_rst_n;

  for (genvar consumer = 0; consumer < 7; consumer++) begin : g_consumer_mux
    bse_reset_mux u_consumer_mux (
      .test_mode    (test_mode),
      .port_rst_n   (rst_n),
      .synced_rst_n (distribution[consumer]),
      .rst_n        (consumer_rst_n[consumer])
    );
  end

  assign sum_in_rst_n = consumer_rst_n[0];
  assign result_out_rst_n = consumer_rst_n[1];
  assign cfg_sync_rst_n = consumer_rst_n[2];
  assign lane_rst_n = consumer_rst_n[6:3];

endmodule
