`timescale 1ns / 1fs

module status_handshake_tb;

  localparam realtime CLK_PERIOD = 9.775;
  localparam realtime HCLK_PERIOD = 20.0;
  localparam realtime TWO_TRANSFERS = 16 * HCLK_PERIOD + 16 * CLK_PERIOD;

  // a data or enable change closer than this to the edge that captures it counts as a hazard
  localparam realtime CAPTURE_WINDOW = 0.5;

  // clocks
  logic clk = 1'b0;
  logic hclk = 1'b0;
  bit clk_run;
  bit hclk_run;

  always begin
    wait (clk_run);
    clk = 1'b1;
    #(CLK_PERIOD / 2);
    clk = 1'b0;
    #(CLK_PERIOD / 2);
  end

  always begin
    wait (hclk_run);
    hclk = 1'b1;
    #(HCLK_PERIOD / 2);
    hclk = 1'b0;
    #(HCLK_PERIOD / 2);
  end

  // resets and mode
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic core_rst_n;

  bse_reset_sync u_reset_sync (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .sum_in_rst_n     (),
    .result_out_rst_n (),
    .cfg_sync_rst_n   (core_rst_n),
    .lane_rst_n       ()
  );

  // register file side
  logic        reg_enable;
  logic [9:0]  reg_norm;
  logic [6:0]  reg_window;
  logic [5:0]  reg_bin_count;
  logic [15:0] reg_bin_start;
  logic [15:0] reg_bin_step;

  always @(hresetn) begin
    if (!hresetn) begin
      reg_enable = 1'b0;
      reg_norm = 10'h014;
      reg_window = 7'd0;
      reg_bin_count = 6'd32;
      reg_bin_start = 16'd0;
      reg_bin_step = 16'd0;
    end
  end

  // engine side
  logic         overrun_event = 1'b0;
  logic         incomplete_event = 1'b0;
  logic         beat_error_event = 1'b0;
  logic         list_done = 1'b0;
  logic [7:0]   list_window = 8'd0;
  logic [255:0] list_power = '0;
  logic [167:0] list_info = '0;
  bit           traffic;

  always @(negedge clk) begin
    beat_error_event <= traffic && core_rst_n && ($urandom % 4 == 0);
    overrun_event <= traffic && core_rst_n && ($urandom % 64 == 0);
  end

  // the engine loses its list in a core reset
  always @(negedge core_rst_n) begin
    list_done = 1'b0;
  end

  logic         cfg_enable;
  logic [9:0]   cfg_norm;
  logic [6:0]   cfg_window;
  logic [5:0]   cfg_bin_count;
  logic [15:0]  cfg_bin_start;
  logic [15:0]  cfg_bin_step;
  logic         status_enabled;
  logic         status_list_valid;
  logic [7:0]   status_last_window;
  logic         overrun_seen;
  logic         incomplete_seen;
  logic         beat_error_seen;
  logic         core_reset_seen;
  logic [255:0] top_power;
  logic [167:0] top_info;

  bse_cfg_sync dut (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .clk                (clk),
    .rst_n              (core_rst_n),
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
    .overrun_event      (overrun_event),
    .incomplete_event   (incomplete_event),
    .beat_error_event   (beat_error_event),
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

  // STATUS event bits (W1C)
  logic core_reset_bit;
  logic overrun_bit;
  logic incomplete_bit;
  logic beat_error_bit;
  logic clear_bits = 1'b0;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      core_reset_bit <= 1'b0;
      overrun_bit <= 1'b0;
      incomplete_bit <= 1'b0;
      beat_error_bit <= 1'b0;
    end else begin
      core_reset_bit <= core_reset_seen | (core_reset_bit & ~clear_bits);
      overrun_bit <= overrun_seen | (overrun_bit & ~clear_bits);
      incomplete_bit <= incomplete_seen | (incomplete_bit & ~clear_bits);
      beat_error_bit <= beat_error_seen | (beat_error_bit & ~clear_bits);
    end
  end

  // hazard monitors
  int hazard_count;
  string first_hazard;

  function automatic void hazard(string text);
    if (hazard_count == 0) begin
      first_hazard = $sformatf("%s at %0.3f ns", text, $realtime);
    end
    hazard_count++;
  endfunction

  realtime hclk_edge = -1.0e9;
  realtime status_load_edge = -1.0e9;
  realtime status_held_change = -1.0e9;
  realtime list_capture_edge = -1.0e9;
  realtime list_held_change = -1.0e9;
  realtime config_load_edge = -1.0e9;
  realtime config_held_change = -1.0e9;
  realtime status_load_async = -1.0e9;

  always @(posedge hclk) begin
    if (dut.status_load === 1'b1) begin
      if ($realtime - status_held_change < CAPTURE_WINDOW) begin
        hazard($sformatf("status words loaded %0.3f ns after they changed", $realtime - status_held_change));
      end
      status_load_edge = $realtime;
    end

    if (hresetn === 1'b1 && dut.status_loaded === 1'b1 && dut.received_list_valid === 1'b1) begin
      if ($realtime - list_held_change < CAPTURE_WINDOW) begin
        hazard($sformatf("list captured %0.3f ns after it changed", $realtime - list_held_change));
      end
      list_capture_edge = $realtime;
    end

    if ($realtime - status_load_async < CAPTURE_WINDOW) begin
      hazard($sformatf("status_load changed %0.3f ns before an hclk edge", $realtime - status_load_async));
    end
    hclk_edge = $realtime;
  end

  always @({dut.held_fresh, dut.held_enabled, dut.held_list_valid, dut.held_overrun_count,
            dut.held_incomplete_count, dut.held_beat_error_count}) begin
    if ($realtime - status_load_edge < CAPTURE_WINDOW) begin
      hazard($sformatf("status words changed %0.3f ns after a load edge", $realtime - status_load_edge));
    end
    status_held_change = $realtime;
  end

  always @({dut.held_list_window, dut.held_list_power, dut.held_list_info}) begin
    if ($realtime - list_capture_edge < CAPTURE_WINDOW) begin
      hazard($sformatf("list changed %0.3f ns after a capture edge", $realtime - list_capture_edge));
    end
    list_held_change = $realtime;
  end

  always @(posedge clk) begin
    if (dut.config_load === 1'b1) begin
      if ($realtime - config_held_change < CAPTURE_WINDOW) begin
        hazard($sformatf("configuration loaded %0.3f ns after it changed", $realtime - config_held_change));
      end
      config_load_edge = $realtime;
    end
  end

  always @({dut.held_enable, dut.held_norm, dut.held_window, dut.held_bin_count, dut.held_bin_start,
            dut.held_bin_step}) begin
    if ($realtime - config_load_edge < CAPTURE_WINDOW) begin
      hazard($sformatf("configuration changed %0.3f ns after a load edge", $realtime - config_load_edge));
    end
    config_held_change = $realtime;
  end

  // status_load feeds registers that only hresetn clears, so it may change on an hclk edge alone
  always @(dut.status_load) begin
    if (hresetn === 1'b1 && $realtime != hclk_edge) begin
      if ($realtime - hclk_edge < CAPTURE_WINDOW) begin
        hazard($sformatf("status_load changed %0.3f ns after an hclk edge", $realtime - hclk_edge));
      end
      status_load_async = $realtime;
    end
  end

  // core_reset_seen goes straight to the STATUS bit, which only hresetn clears
  realtime core_reset_seen_async = -1.0e9;

  always @(core_reset_seen) begin
    if (hresetn === 1'b1 && $realtime != hclk_edge) begin
      core_reset_seen_async = $realtime;
    end
  end

  always @(posedge hclk) begin
    if ($realtime - core_reset_seen_async < CAPTURE_WINDOW) begin
      hazard($sformatf("core_reset_seen changed %0.3f ns before an hclk edge", $realtime - core_reset_seen_async));
    end
  end

  // with both resets high the status receiver changes on hclk edges only
  always @({dut.status_acknowledge, dut.u_status_request_sync.stage1, dut.u_status_request_sync.stage2}) begin
    if (hresetn === 1'b1 && rst_n === 1'b1 && $realtime != hclk_edge) begin
      hazard("status receiver cleared with both resets high");
    end
  end

  // helpers
  int failures;
  int cases;

  task automatic report(string name, bit pass, string detail);
    if (hazard_count != 0) begin
      pass = 1'b0;
      detail = $sformatf("%s; %0d monitor failures, first: %s", detail, hazard_count, first_hazard);
    end
    $display("%s %s: %s", pass ? "PASS" : "FAIL", name, detail);
    cases++;
    if (!pass) begin
      failures++;
    end
    hazard_count = 0;
  endtask

  task automatic write_enable(logic value);
    @(negedge hclk);
    reg_enable = value;
  endtask

  task automatic clear_status();
    @(negedge hclk);
    clear_bits = 1'b1;
    @(negedge hclk);
    clear_bits = 1'b0;
  endtask

  task automatic publish_list();
    @(negedge clk);
    list_done = 1'b0;
    @(negedge clk);
    list_window = list_window + 8'd1;
    list_power = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    list_info = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    @(negedge clk);
    list_done = 1'b1;
  endtask

  task automatic start_clocks(realtime clk_delay, realtime hclk_delay, output realtime last_start);
    last_start = $realtime + ((clk_delay > hclk_delay) ? clk_delay : hclk_delay);
    fork
      begin
        #(clk_delay);
        clk_run = 1'b1;
      end
      begin
        #(hclk_delay);
        hclk_run = 1'b1;
      end
    join
  endtask

  // called just after a rising edge of clk, which is then the last one
  task automatic stop_clocks();
    clk_run = 1'b0;
    hclk_run = 1'b0;
    #(HCLK_PERIOD + 5.0);
  endtask

  // both resets with the clocks running, then the mode, then a settled register file
  task automatic bring_up(logic mode);
    realtime started;
    traffic = 1'b0;
    if (!clk_run || !hclk_run) begin
      start_clocks(0.0, 3.1, started);
    end
    if (test_mode !== mode) begin
      if (!rst_n || !hresetn) begin
        @(negedge hclk);
        hresetn = 1'b1;
        rst_n = 1'b1;
      end
      repeat (6) @(posedge clk);
      @(posedge hclk);
      test_mode = mode;
      repeat (6) @(posedge clk);
    end
    #1.3;
    rst_n = 1'b0;
    hresetn = 1'b0;
    #(10 * HCLK_PERIOD);
    @(negedge hclk);
    hresetn = 1'b1;
    #7.7;
    rst_n = 1'b1;
    write_enable(1'b1);
  endtask

  task automatic settle(output bit ok);
    realtime deadline;
    if (!list_done) begin
      publish_list();
    end
    traffic = 1'b1;
    deadline = $realtime + 4 * TWO_TRANSFERS;
    while (!(status_list_valid === 1'b1 && status_enabled === 1'b1 && dut.baseline_valid === 1'b1)
           && $realtime < deadline) begin
      #1;
    end
    ok = status_list_valid === 1'b1 && status_enabled === 1'b1;
    repeat (40) @(posedge clk);
    traffic = 1'b0;
    repeat (60) @(posedge clk);
    clear_status();
    repeat (4) @(posedge hclk);
  endtask

  // a transfer has started k clk cycles ago
  task automatic into_transfer(int k);
    realtime deadline = $realtime + 4 * TWO_TRANSFERS;
    do begin
      @(posedge clk);
    end while (dut.status_start !== 1'b1 && $realtime < deadline);
    if (dut.status_start !== 1'b1) begin
      hazard("no status transfer started");
    end
    repeat (k) @(posedge clk);
  endtask

  task automatic wait_core_reset(realtime deadline);
    while (core_reset_bit !== 1'b1 && $realtime < deadline) begin
      #1;
    end
  endtask

  // the first status load after a core reset must be the core's own fresh transfer
  task automatic first_load_fresh(realtime deadline, output bit fresh);
    do begin
      @(posedge hclk);
    end while (dut.status_load !== 1'b1 && $realtime < deadline);
    fresh = dut.status_load === 1'b1 && dut.held_fresh === 1'b1;
  endtask

  task automatic wait_list_cleared(realtime deadline);
    while (status_list_valid !== 1'b0 && $realtime < deadline) begin
      #1;
    end
  endtask

  task automatic wait_enable(realtime deadline);
    while (cfg_enable !== 1'b1 && $realtime < deadline) begin
      #1;
    end
  endtask

  // core reset alone, functional mode, 5 hclk periods, at each cycle of a status transfer
  task automatic case_functional_core_reset();
    int misses = 0;
    int total = 0;
    string detail = "";
    bit ok;
    bit fresh;
    realtime release_time;
    realtime deadline;
    bring_up(1'b0);
    for (int k = 0; k < 24; k++) begin
      settle(ok);
      traffic = 1'b1;
      into_transfer(k);
      #(0.9 * k);
      rst_n = 1'b0;
      #(5 * HCLK_PERIOD);
      rst_n = 1'b1;
      repeat (4) @(posedge clk);
      release_time = $realtime;
      #0.1;
      if (cfg_enable !== 1'b0) begin
        ok = 1'b0;
      end
      deadline = release_time + TWO_TRANSFERS;
      first_load_fresh(deadline, fresh);
      ok = ok && fresh;
      wait_core_reset(deadline);
      ok = ok && core_reset_bit === 1'b1;
      wait_list_cleared(deadline);
      ok = ok && status_list_valid === 1'b0;
      wait_enable(deadline);
      ok = ok && cfg_enable === 1'b1;
      total++;
      if (!ok) begin
        misses++;
        if (detail == "") begin
          detail = $sformatf(", first miss at cycle %0d", k);
        end
      end
    end
    report("functional_core_reset", misses == 0,
           $sformatf("%0d of %0d resets loaded the fresh transfer first, set CORE_RESET and cleared LIST_VALID%s", total - misses, total, detail));
  endtask

  // both resets, functional mode, overlapping in either order
  task automatic case_functional_both_resets();
    int misses = 0;
    int total = 0;
    bit ok;
    realtime deadline;
    bring_up(1'b0);
    for (int k = 0; k < 12; k++) begin
      settle(ok);
      write_enable(1'b1);
      settle(ok);
      traffic = 1'b1;
      into_transfer(2 * k);
      if (k % 2 == 0) begin
        rst_n = 1'b0;
        #(1.7 * k);
        hresetn = 1'b0;
      end else begin
        hresetn = 1'b0;
        #(1.7 * k);
        rst_n = 1'b0;
      end
      #(5 * HCLK_PERIOD);
      if (k % 3 == 0) begin
        @(negedge hclk);
        hresetn = 1'b1;
        #(4 * HCLK_PERIOD);
        rst_n = 1'b1;
      end else begin
        rst_n = 1'b1;
        #(3.3 * k);
        @(negedge hclk);
        hresetn = 1'b1;
      end
      deadline = $realtime + 2 * TWO_TRANSFERS;
      while ($realtime < deadline) begin
        #1;
      end
      ok = ok && core_reset_bit === 1'b0 && status_list_valid === 1'b0 && cfg_enable === 1'b0
           && dut.baseline_valid === 1'b1;
      total++;
      if (!ok) begin
        misses++;
      end
    end
    report("functional_both_resets", misses == 0,
           $sformatf("%0d of %0d left CORE_RESET 0 with the reset values on both sides", total - misses, total));
  endtask

  // AHB reset alone, functional mode, at each cycle of a status transfer
  task automatic case_functional_ahb_reset();
    int misses = 0;
    int total = 0;
    bit ok;
    realtime deadline;
    bring_up(1'b0);
    for (int k = 0; k < 24; k++) begin
      write_enable(1'b1);
      settle(ok);
      into_transfer(k);
      #(0.9 * k);
      hresetn = 1'b0;
      #(5 * HCLK_PERIOD);
      @(negedge hclk);
      hresetn = 1'b1;
      deadline = $realtime + TWO_TRANSFERS;
      while (!(status_list_valid === 1'b1 && cfg_enable === 1'b0) && $realtime < deadline) begin
        #1;
      end
      ok = ok && status_list_valid === 1'b1 && cfg_enable === 1'b0;
      repeat (4) @(posedge hclk);
      ok = ok && core_reset_bit === 1'b0 && beat_error_bit === 1'b0 && overrun_bit === 1'b0;
      total++;
      if (!ok) begin
        misses++;
      end
    end
    report("functional_ahb_reset", misses == 0,
           $sformatf("%0d of %0d brought STATUS back with W1C bits 0 and the reset values to the engine",
                     total - misses, total));
  endtask

  // core reset alone in test mode with both clocks held
  task automatic case_held_core_reset();
    realtime offsets[5] = '{-25.0, -7.3, 0.0, 7.3, 25.0};
    int misses = 0;
    int total = 0;
    string detail = "";
    bit ok;
    bit fresh;
    realtime started;
    realtime deadline;
    bring_up(1'b1);
    for (int k = 0; k < 22; k++) begin
      foreach (offsets[o]) begin
        settle(ok);
        traffic = 1'b1;
        into_transfer(k);
        stop_clocks();
        traffic = 1'b0;
        rst_n = 1'b0;
        #100;
        rst_n = 1'b1;
        #40;
        if (offsets[o] < 0.0) begin
          start_clocks(0.0, -offsets[o], started);
        end else begin
          start_clocks(offsets[o], 0.0, started);
        end
        deadline = started + TWO_TRANSFERS;
        first_load_fresh(deadline, fresh);
        ok = ok && fresh;
        wait_core_reset(deadline);
        ok = ok && core_reset_bit === 1'b1;
        wait_list_cleared(deadline);
        ok = ok && status_list_valid === 1'b0;
        wait_enable(deadline);
        ok = ok && cfg_enable === 1'b1;
        total++;
        if (!ok) begin
          misses++;
          if (detail == "") begin
            detail = $sformatf(", first miss at cycle %0d with clk started %0.1f ns after hclk", k, offsets[o]);
          end
        end
      end
    end
    report("held_core_reset", misses == 0,
           $sformatf("%0d of %0d held resets loaded the fresh transfer first, set CORE_RESET and cleared LIST_VALID%s", total - misses, total, detail));
  endtask

  // both resets in test mode with both clocks held
  task automatic case_held_both_resets();
    realtime offsets[4] = '{-25.0, -7.3, 7.3, 25.0};
    int misses = 0;
    int total = 0;
    bit ok;
    realtime started;
    realtime deadline;
    bring_up(1'b1);
    for (int k = 0; k < 20; k += 3) begin
      foreach (offsets[o]) begin
        write_enable(1'b1);
        settle(ok);
        traffic = 1'b1;
        into_transfer(k);
        stop_clocks();
        traffic = 1'b0;
        hresetn = 1'b0;
        #(2.0 * o);
        rst_n = 1'b0;
        #100;
        rst_n = 1'b1;
        #(3.0 * o);
        hresetn = 1'b1;
        #40;
        if (offsets[o] < 0.0) begin
          start_clocks(0.0, -offsets[o], started);
        end else begin
          start_clocks(offsets[o], 0.0, started);
        end
        deadline = started + 2 * TWO_TRANSFERS;
        while ($realtime < deadline) begin
          #1;
        end
        ok = ok && core_reset_bit === 1'b0 && status_list_valid === 1'b0 && cfg_enable === 1'b0;
        total++;
        if (!ok) begin
          misses++;
        end
      end
    end
    report("held_both_resets", misses == 0,
           $sformatf("%0d of %0d left CORE_RESET 0 with the reset values on both sides", total - misses, total));
  endtask

  // AHB reset alone in test mode with both clocks held
  task automatic case_held_ahb_reset();
    realtime offsets[4] = '{-25.0, -7.3, 7.3, 25.0};
    int misses = 0;
    int total = 0;
    bit ok;
    realtime started;
    realtime deadline;
    bring_up(1'b1);
    for (int k = 0; k < 22; k += 2) begin
      foreach (offsets[o]) begin
        write_enable(1'b1);
        settle(ok);
        into_transfer(k);
        stop_clocks();
        hresetn = 1'b0;
        #100;
        hresetn = 1'b1;
        #40;
        if (offsets[o] < 0.0) begin
          start_clocks(0.0, -offsets[o], started);
        end else begin
          start_clocks(offsets[o], 0.0, started);
        end
        deadline = started + TWO_TRANSFERS;
        while (!(status_list_valid === 1'b1 && cfg_enable === 1'b0) && $realtime < deadline) begin
          #1;
        end
        ok = ok && status_list_valid === 1'b1 && cfg_enable === 1'b0;
        repeat (4) @(posedge hclk);
        ok = ok && core_reset_bit === 1'b0 && beat_error_bit === 1'b0 && overrun_bit === 1'b0;
        total++;
        if (!ok) begin
          misses++;
        end
      end
    end
    report("held_ahb_reset", misses == 0,
           $sformatf("%0d of %0d brought STATUS back with W1C bits 0 and the reset values to the engine",
                     total - misses, total));
  endtask

  // core reset alone in test mode with the clocks running, falling midway between hclk edges
  task automatic case_running_test_core_reset();
    int misses = 0;
    int total = 0;
    bit ok;
    bit fresh;
    realtime deadline;
    bring_up(1'b1);
    for (int k = 0; k < 24; k++) begin
      settle(ok);
      traffic = 1'b1;
      into_transfer(k);
      @(negedge hclk);
      rst_n = 1'b0;
      #100;
      @(negedge hclk);
      #(0.4 * k);
      rst_n = 1'b1;
      deadline = $realtime + TWO_TRANSFERS;
      first_load_fresh(deadline, fresh);
      ok = ok && fresh;
      wait_core_reset(deadline);
      ok = ok && core_reset_bit === 1'b1;
      wait_list_cleared(deadline);
      ok = ok && status_list_valid === 1'b0;
      total++;
      if (!ok) begin
        misses++;
      end
    end
    report("running_test_core_reset", misses == 0,
           $sformatf("%0d of %0d resets loaded the fresh transfer first, set CORE_RESET and cleared LIST_VALID", total - misses,
                     total));
  endtask

  // test_mode changes by the rule while transfers run
  task automatic case_mode_switch();
    int misses = 0;
    bit ok;
    bring_up(1'b0);
    settle(ok);
    traffic = 1'b1;
    for (int k = 0; k < 16; k++) begin
      repeat (k + 3) @(posedge clk);
      #(1.1 * k);
      test_mode = ~test_mode;
    end
    traffic = 1'b0;
    repeat (40) @(posedge hclk);
    ok = ok && core_reset_bit === 1'b0 && status_list_valid === 1'b1 && status_enabled === 1'b1;
    report("mode_switch", ok, "16 test_mode changes with both resets high, no clear and no CORE_RESET");
  endtask

  // the core holds a request that it has seen acknowledged when hresetn alone is pulsed with the
  // clocks held, and hclk starts the given time before clk
  task automatic held_ahb_reset_stale_request(realtime clk_after_hclk, bit new_list, output bit ok);
    realtime started;
    write_enable(1'b1);
    settle(ok);
    traffic = 1'b1;
    into_transfer(0);
    if (new_list) begin
      publish_list();
    end
    do begin
      @(posedge clk);
      #0.1;
    end while (!(dut.status_request === 1'b1 && dut.status_acknowledge_synced === 1'b1)
               && dut.status_start !== 1'b1);
    if (dut.status_start === 1'b1) begin
      hazard("the core passed through its transfer without holding the acknowledged request");
    end
    stop_clocks();
    traffic = 1'b0;
    hazard_count = 0;
    hresetn = 1'b0;
    #100;
    hresetn = 1'b1;
    #40;
    if (clk_after_hclk < 0.0) begin
      start_clocks(0.0, -clk_after_hclk, started);
    end else begin
      start_clocks(clk_after_hclk, 0.0, started);
    end
    repeat (40) @(posedge hclk);
  endtask

  task automatic case_held_ahb_reset_status_words();
    bit ok;
    realtime offset = 2 * HCLK_PERIOD - 2 * CLK_PERIOD;
    bring_up(1'b1);
    held_ahb_reset_stale_request(offset, 1'b0, ok);
    report("held_ahb_reset_status_words", ok,
           $sformatf("hresetn alone, clocks held, core request seen acknowledged, clk starts %0.2f ns after hclk",
                     offset));
  endtask

  // clk starts from 20 ns before to 60 ns after hclk, in steps of 0.1 ns
  task automatic case_held_ahb_reset_sweep();
    bit ok;
    int failing = 0;
    int total = 0;
    bit in_range = 1'b0;
    realtime range_start;
    string ranges = "";
    string kind;
    bring_up(1'b1);
    for (int step = -200; step <= 600; step++) begin
      held_ahb_reset_stale_request(0.1 * step, 1'b1, ok);
      total++;
      if (hazard_count != 0 || !ok) begin
        failing++;
        if (!in_range) begin
          range_start = 0.1 * step;
          kind = first_hazard.substr(0, first_hazard.len() - 1);
          in_range = 1'b1;
        end
      end else if (in_range) begin
        ranges = $sformatf("%s [%0.1f, %0.1f] ns: %s;", ranges, range_start, 0.1 * (step - 1), kind);
        in_range = 1'b0;
      end
      hazard_count = 0;
    end
    if (in_range) begin
      ranges = $sformatf("%s [%0.1f, 60.0] ns: %s;", ranges, range_start, kind);
    end
    report("held_ahb_reset_sweep", failing == 0,
           $sformatf("%0d of %0d clk start offsets failed%s", failing, total, ranges));
  endtask

  // core reset alone in test mode with the clocks running, falling just before an hclk edge
  // while a status load is pending
  task automatic case_test_core_reset_near_hclk_edge();
    bit ok;
    realtime deadline;
    bring_up(1'b1);
    settle(ok);
    traffic = 1'b1;
    repeat (200) begin
      @(posedge hclk);
      #0.1;
      if (dut.status_load === 1'b1) begin
        break;
      end
    end
    if (dut.status_load !== 1'b1) begin
      hazard("no pending status load found");
    end
    #(HCLK_PERIOD - 0.3);
    rst_n = 1'b0;
    #100;
    @(negedge hclk);
    rst_n = 1'b1;
    deadline = $realtime + TWO_TRANSFERS;
    wait_core_reset(deadline);
    ok = ok && core_reset_bit === 1'b1;
    report("test_core_reset_near_hclk_edge", ok,
           "test mode, clocks running, rst_n falls 0.2 ns before the hclk edge that takes a pending status load");
  endtask

  // a reset of rst_n alone with the clocks held, and CORE_RESET cleared by software as soon as it is seen
  task automatic case_held_core_reset_cleared_once();
    bit ok;
    realtime started;
    realtime deadline;
    realtime first_report;
    string outcome;
    bring_up(1'b1);
    settle(ok);
    into_transfer(3);
    stop_clocks();
    rst_n = 1'b0;
    #100;
    rst_n = 1'b1;
    #40;
    start_clocks(0.0, 0.0, started);
    wait_core_reset(started + TWO_TRANSFERS);
    first_report = $realtime;
    ok = ok && core_reset_bit === 1'b1;
    clear_status();
    deadline = $realtime + 2 * TWO_TRANSFERS;
    while (core_reset_bit !== 1'b1 && $realtime < deadline) begin
      #1;
    end
    if (core_reset_bit === 1'b1) begin
      outcome = $sformatf("set again %0.1f ns later with no second reset", $realtime - first_report);
    end else begin
      outcome = "stays 0";
    end
    report("held_core_reset_cleared_once", ok && core_reset_bit === 1'b0,
           $sformatf("CORE_RESET set %0.1f ns after the clocks start and cleared by W1C, %s", first_report - started,
                     outcome));
  endtask

  // both resets in test mode with the clocks running, hresetn released first
  task automatic case_test_both_resets_ahb_first();
    bit ok;
    realtime deadline;
    bring_up(1'b1);
    settle(ok);
    @(negedge hclk);
    rst_n = 1'b0;
    hresetn = 1'b0;
    #100;
    @(negedge hclk);
    hresetn = 1'b1;
    #(3 * HCLK_PERIOD);
    rst_n = 1'b1;
    deadline = $realtime + 2 * TWO_TRANSFERS;
    while (core_reset_bit !== 1'b1 && $realtime < deadline) begin
      #1;
    end
    report("test_both_resets_ahb_first", ok && core_reset_bit === 1'b0,
           "test mode, clocks running, both resets low, hresetn rises 60 ns before rst_n: CORE_RESET stays 0");
  endtask

  // test mode: rst_n alone begins 5 ns after hresetn alone ended
  task automatic case_test_core_reset_after_ahb_reset();
    bit ok;
    realtime deadline;
    bring_up(1'b1);
    write_enable(1'b1);
    settle(ok);
    hresetn = 1'b0;
    #(5 * HCLK_PERIOD);
    @(negedge hclk);
    hresetn = 1'b1;
    #5;
    rst_n = 1'b0;
    #(5 * HCLK_PERIOD);
    @(negedge hclk);
    rst_n = 1'b1;
    deadline = $realtime + TWO_TRANSFERS;
    wait_core_reset(deadline);
    ok = ok && core_reset_bit === 1'b1;
    report("test_core_reset_after_ahb_reset", ok,
           "test mode, clocks running, hresetn alone ends, rst_n alone falls 5 ns later: CORE_RESET set");
  endtask

  // core reset alone that begins after hresetn ended but before the first status transfer after it
  task automatic case_core_reset_after_ahb_reset();
    bit ok;
    realtime deadline;
    bring_up(1'b0);
    write_enable(1'b1);
    settle(ok);
    hresetn = 1'b0;
    #(5 * HCLK_PERIOD);
    @(negedge hclk);
    hresetn = 1'b1;
    #5;
    rst_n = 1'b0;
    #(5 * HCLK_PERIOD);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    deadline = $realtime + TWO_TRANSFERS;
    wait_core_reset(deadline);
    ok = ok && core_reset_bit === 1'b1;
    report("core_reset_after_ahb_reset", ok,
           "hresetn alone ends, rst_n alone falls 5 ns later for 5 hclk periods: CORE_RESET set within two transfers");
  endtask

  // clocks held 0 to 7 hclk edges after the edge that loads a status transfer, then rst_n
  // alone; the stale load must not restore the baseline, or the fresh transfer sets
  // CORE_RESET a second time
  task automatic case_held_core_reset_after_load(int extra_edges);
    bit ok;
    realtime started;
    realtime deadline;
    realtime first_report;
    string outcome;
    bit loaded_at_stop;
    bit fresh_at_stop;
    bring_up(1'b1);
    settle(ok);
    traffic = 1'b1;
    repeat (200) begin
      @(posedge hclk);
      #0.1;
      if (dut.status_loaded === 1'b1) begin
        break;
      end
    end
    repeat (extra_edges) begin
      @(posedge hclk);
      #0.1;
    end
    loaded_at_stop = dut.status_loaded;
    fresh_at_stop = dut.received_fresh;
    clk_run = 1'b0;
    hclk_run = 1'b0;
    #(HCLK_PERIOD + 5.0);
    traffic = 1'b0;
    rst_n = 1'b0;
    #100;
    rst_n = 1'b1;
    #40;
    start_clocks(0.0, 0.0, started);
    wait_core_reset(started + TWO_TRANSFERS);
    first_report = $realtime;
    ok = ok && core_reset_bit === 1'b1;
    $display("  stop with status_loaded=%0b received_fresh=%0b; CORE_RESET seen %0.1f ns after start, baseline_valid=%0b",
             loaded_at_stop, fresh_at_stop, first_report - started, dut.baseline_valid);
    clear_status();
    deadline = $realtime + 2 * TWO_TRANSFERS;
    while (core_reset_bit !== 1'b1 && $realtime < deadline) begin
      #1;
    end
    if (core_reset_bit === 1'b1) begin
      outcome = $sformatf("set again %0.1f ns later with no second reset", $realtime - first_report);
    end else begin
      outcome = "stays 0";
    end
    report($sformatf("held_core_reset_after_load_%0d", extra_edges), ok && core_reset_bit === 1'b0,
           $sformatf("status_loaded %0b at the stop, CORE_RESET cleared by W1C, %s", loaded_at_stop, outcome));
  endtask

  initial begin
    #20ms;
    $display("STATUS HANDSHAKE FAIL: time limit reached after %0d cases", cases);
    $finish;
  end

  // The limits group holds the cases that the interface leaves out: a test-mode reset with the
  // clocks running, and a core reset before the register file's first status transfer after
  // hresetn in functional mode. They show what the block does there, and they fail.
  initial begin
    if ($test$plusargs("limits")) begin
      case_test_core_reset_near_hclk_edge();
      case_core_reset_after_ahb_reset();
      case_test_both_resets_ahb_first();
    end else begin
      case_functional_core_reset();
      case_functional_both_resets();
      case_functional_ahb_reset();
      case_held_core_reset();
      case_held_both_resets();
      case_held_ahb_reset();
      case_running_test_core_reset();
      case_mode_switch();
      case_test_core_reset_after_ahb_reset();
      case_held_ahb_reset_status_words();
      case_held_ahb_reset_sweep();
      case_held_core_reset_cleared_once();
      for (int edges = 0; edges < 8; edges++) begin
        case_held_core_reset_after_load(edges);
      end
    end
    if (failures == 0) begin
      $display("STATUS HANDSHAKE PASS: %0d cases", cases);
    end else begin
      $display("STATUS HANDSHAKE FAIL: %0d of %0d cases failed", failures, cases);
    end
    $finish;
  end

endmodule
