module bse_cfg_sync (
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,

  input  logic         reg_enable,
  input  logic [9:0]   reg_norm,
  input  logic [6:0]   reg_window,
  input  logic [5:0]   reg_bin_count,
  input  logic [15:0]  reg_bin_start,
  input  logic [15:0]  reg_bin_step,

  output logic         cfg_enable,
  output logic [9:0]   cfg_norm,
  output logic [6:0]   cfg_window,
  output logic [5:0]   cfg_bin_count,
  output logic [15:0]  cfg_bin_start,
  output logic [15:0]  cfg_bin_step,

  input  logic         overrun_event,
  input  logic         incomplete_event,
  input  logic         beat_error_event,
  input  logic         list_done,
  input  logic [7:0]   list_window,
  input  logic [255:0] list_power,
  input  logic [167:0] list_info,

  output logic         status_enabled,
  output logic         status_list_valid,
  output logic [7:0]   status_last_window,
  output logic         overrun_seen,
  output logic         incomplete_seen,
  output logic         beat_error_seen,
  output logic         core_reset_seen,
  output logic [255:0] top_power,
  output logic [167:0] top_info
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

  // handshake resets
  // in test mode either reset clears both sides of both transfers. a tester holds both clocks
  // while it pulses a reset, so the side that was not reset would never see the request or the
  // acknowledge fall, and would answer or load a transfer that the reset cut. in functional mode
  // both clocks run through any reset, and each side keeps its own domain's reset.
  logic handshake_port_rst_n;
  logic hclk_handshake_rst_n;
  logic clk_handshake_rst_n;

  assign handshake_port_rst_n = hresetn & rst_n;

  bse_reset_mux u_hclk_handshake_reset_mux (
    .test_mode    (test_mode),
    .port_rst_n   (handshake_port_rst_n),
    .synced_rst_n (hresetn),
    .rst_n        (hclk_handshake_rst_n)
  );

  bse_reset_mux u_clk_handshake_reset_mux (
    .test_mode    (test_mode),
    .port_rst_n   (handshake_port_rst_n),
    .synced_rst_n (local_rst_q),
    .rst_n        (clk_handshake_rst_n)
  );

  // configuration sender (hclk)
  // the held registers have no reset and load only when a transfer starts, so a request that the
  // core caught just before hresetn fell still carries whole data.
  logic        config_ready;
  logic        config_request;
  logic        config_acknowledge_synced;
  logic        config_start;
  logic        config_held_clk;
  logic        held_enable;
  logic [9:0]  held_norm;
  logic [6:0]  held_window;
  logic [5:0]  held_bin_count;
  logic [15:0] held_bin_start;
  logic [15:0] held_bin_step;

  assign config_start = config_ready & ~config_request & ~config_acknowledge_synced;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      config_ready <= 1'b0;
    end else begin
      config_ready <= 1'b1;
    end
  end

  always_ff @(posedge hclk or negedge hclk_handshake_rst_n) begin
    if (!hclk_handshake_rst_n) begin
      config_request <= 1'b0;
    end else begin
      if (config_start) begin
        config_request <= 1'b1;
      end else if (config_acknowledge_synced) begin
        config_request <= 1'b0;
      end
    end
  end

  bse_clock_gate u_config_held_gate (
    .clk         (hclk),
    .enable      (config_start),
    .test_enable (scan_en),
    .gated_clk   (config_held_clk)
  );

  always_ff @(posedge config_held_clk) begin
    held_enable <= reg_enable;
    held_norm <= reg_norm;
    held_window <= reg_window;
    held_bin_count <= reg_bin_count;
    held_bin_start <= reg_bin_start;
    held_bin_step <= reg_bin_step;
  end

  // configuration receiver (clk)
  logic config_request_synced;
  logic config_acknowledge;
  logic config_load;
  logic config_clk;

  bse_sync u_config_request_sync (
    .clk   (clk),
    .rst_n (clk_handshake_rst_n),
    .d     (config_request),
    .q     (config_request_synced)
  );

  bse_sync u_config_acknowledge_sync (
    .clk   (hclk),
    .rst_n (hclk_handshake_rst_n),
    .d     (config_acknowledge),
    .q     (config_acknowledge_synced)
  );

  always_ff @(posedge clk or negedge clk_handshake_rst_n) begin
    if (!clk_handshake_rst_n) begin
      config_acknowledge <= 1'b0;
    end else begin
      config_acknowledge <= config_request_synced;
    end
  end

  assign config_load = config_request_synced & ~config_acknowledge;

  bse_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_load),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  // fields are clamped on arrival, since the register file stores them as written
  always_ff @(posedge config_clk or negedge local_rst_n) begin
    if (!local_rst_n) begin
      cfg_enable <= 1'b0;
      cfg_norm <= 10'h014;
      cfg_window <= 7'd0;
      cfg_bin_count <= 6'd32;
      cfg_bin_start <= 16'd0;
      cfg_bin_step <= 16'd0;
    end else begin
      cfg_enable <= held_enable;
      cfg_norm <= held_norm;
      cfg_window <= (held_window > 7'd119) ? 7'd119 : held_window;
      if (held_bin_count == 6'd0) begin
        cfg_bin_count <= 6'd1;
      end else if (held_bin_count > 6'd32) begin
        cfg_bin_count <= 6'd32;
      end else begin
        cfg_bin_count <= held_bin_count;
      end
      cfg_bin_start <= held_bin_start;
      cfg_bin_step <= held_bin_step;
    end
  end

  // status sender (clk)
  // events cross as wrapping counts, which must not wrap between two transfers. a beat error can
  // come in every cycle and a transfer lasts at most 6 hclk plus 6 clk cycles (about 19 clk
  // cycles), hence 6 bits for that count.
  logic       status_ready;
  logic       status_request;
  logic       status_acknowledge_synced;
  logic       status_start;
  logic       core_fresh;
  logic       list_held_valid;
  logic [1:0] overrun_count;
  logic [1:0] incomplete_count;
  logic [5:0] beat_error_count;

  assign status_start = status_ready & ~status_request & ~status_acknowledge_synced;

  always_ff @(posedge clk or negedge local_rst_n) begin
    if (!local_rst_n) begin
      status_ready <= 1'b0;
      core_fresh <= 1'b1;
      list_held_valid <= 1'b0;
    end else begin
      status_ready <= 1'b1;
      if (status_start) begin
        core_fresh <= 1'b0;
        list_held_valid <= list_held_valid | list_done;
      end
    end
  end

  always_ff @(posedge clk or negedge clk_handshake_rst_n) begin
    if (!clk_handshake_rst_n) begin
      status_request <= 1'b0;
    end else begin
      if (status_start) begin
        status_request <= 1'b1;
      end else if (status_acknowledge_synced) begin
        status_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge local_rst_n) begin
    if (!local_rst_n) begin
      overrun_count <= 2'd0;
    end else begin
      overrun_count <= overrun_count + 2'(overrun_event);
    end
  end

  // the window timer's event counts
  // the gate is also open in reset, so that the counts take their reset values in simulation
  logic timer_event;
  logic timer_event_clk;

  assign timer_event = incomplete_event | beat_error_event | ~local_rst_n;

  bse_clock_gate u_timer_event_gate (
    .clk         (clk),
    .enable      (timer_event),
    .test_enable (scan_en),
    .gated_clk   (timer_event_clk)
  );

  always_ff @(posedge timer_event_clk or negedge local_rst_n) begin
    if (!local_rst_n) begin
      incomplete_count <= 2'd0;
      beat_error_count <= 6'd0;
    end else begin
      incomplete_count <= incomplete_count + 2'(incomplete_event);
      beat_error_count <= beat_error_count + 6'(beat_error_event);
    end
  end

  logic       status_held_clk;
  logic       held_fresh;
  logic       held_enabled;
  logic       held_list_valid;
  logic [1:0] held_overrun_count;
  logic [1:0] held_incomplete_count;
  logic [5:0] held_beat_error_count;

  bse_clock_gate u_status_held_gate (
    .clk         (clk),
    .enable      (status_start),
    .test_enable (scan_en),
    .gated_clk   (status_held_clk)
  );

  always_ff @(posedge status_held_clk) begin
    held_fresh <= core_fresh;
    held_enabled <= cfg_enable;
    held_list_valid <= list_held_valid | list_done;
    held_overrun_count <= overrun_count;
    held_incomplete_count <= incomplete_count;
    held_beat_error_count <= beat_error_count;
  end

  // the list is copied only while it is complete, and otherwise the last complete one is kept.
  // a complete list holds still until list_done falls, so it is copied by the first transfer
  // that starts while it is complete, and later transfers keep that copy.
  logic         list_copied;
  logic         list_copy;
  logic         list_held_clk;
  logic [7:0]   held_list_window;
  logic [255:0] held_list_power;
  logic [167:0] held_list_info;

  assign list_copy = status_start & list_done & ~list_copied;

  always_ff @(posedge clk or negedge local_rst_n) begin
    if (!local_rst_n) begin
      list_copied <= 1'b0;
    end else begin
      list_copied <= list_done & (list_copied | status_start);
    end
  end

  bse_clock_gate u_list_held_gate (
    .clk         (clk),
    .enable      (list_copy),
    .test_enable (scan_en),
    .gated_clk   (list_held_clk)
  );

  always_ff @(posedge list_held_clk) begin
    held_list_window <= list_window;
    held_list_power <= list_power;
    held_list_info <= list_info;
  end

  // status receiver (hclk)
  logic status_request_synced;
  logic status_acknowledge;
  logic status_load;
  logic status_loaded;

  bse_sync u_status_request_sync (
    .clk   (hclk),
    .rst_n (hclk_handshake_rst_n),
    .d     (status_request),
    .q     (status_request_synced)
  );

  bse_sync u_status_acknowledge_sync (
    .clk   (clk),
    .rst_n (clk_handshake_rst_n),
    .d     (status_acknowledge),
    .q     (status_acknowledge_synced)
  );

  assign status_load = status_request_synced & ~status_acknowledge;

  logic       received_fresh;
  logic       received_list_valid;
  logic [1:0] received_overrun_count;
  logic [1:0] received_incomplete_count;
  logic [5:0] received_beat_error_count;

  always_ff @(posedge hclk or negedge hclk_handshake_rst_n) begin
    if (!hclk_handshake_rst_n) begin
      status_acknowledge <= 1'b0;
    end else begin
      status_acknowledge <= status_request_synced;
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      status_loaded <= 1'b0;
      received_fresh <= 1'b0;
      status_enabled <= 1'b0;
      received_list_valid <= 1'b0;
      received_overrun_count <= 2'd0;
      received_incomplete_count <= 2'd0;
      received_beat_error_count <= 6'd0;
    end else begin
      status_loaded <= status_load;
      if (status_load) begin
        received_fresh <= held_fresh;
        status_enabled <= held_enabled;
        received_list_valid <= held_list_valid;
        received_overrun_count <= held_overrun_count;
        received_incomplete_count <= held_incomplete_count;
        received_beat_error_count <= held_beat_error_count;
      end
    end
  end

  // the list is taken a cycle after the load, once its valid bit is in this domain. the sender
  // cannot change it before the acknowledge has made a round trip.
  // LIST_VALID moves on the same edge as the list, and the register file shows the list only
  // while it is set, so a list from before a core reset is never read, and neither is the content
  // of these registers before their first load.
  logic list_clk;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      status_list_valid <= 1'b0;
    end else if (status_loaded) begin
      status_list_valid <= received_list_valid;
    end
  end

  bse_clock_gate u_list_gate (
    .clk         (hclk),
    .enable      (status_loaded & received_list_valid),
    .test_enable (scan_en),
    .gated_clk   (list_clk)
  );

  always_ff @(posedge list_clk or negedge hresetn) begin
    if (!hresetn) begin
      status_last_window <= 8'd0;
      top_power <= 256'd0;
      top_info <= 168'd0;
    end else begin
      status_last_window <= held_list_window;
      top_power <= held_list_power;
      top_info <= held_list_info;
    end
  end

  // events against the previous transfer
  // the first transfer after hresetn only sets the baseline. a transfer marked fresh counts from
  // zero, and it reports a core reset only to a register file that had a baseline before it.
  logic       baseline_valid;
  logic       core_reset_marker;
  logic [1:0] previous_overrun_count;
  logic [1:0] previous_incomplete_count;
  logic [5:0] previous_beat_error_count;
  logic       counts_new;

  // A core reset in test mode also drops the baseline, so that its fresh transfer counts the
  // events from zero without reporting the reset a second time. A load that the held clocks left
  // in status_loaded must not restore it on the first edge, while the marker is still 0.
  always_ff @(posedge hclk or negedge hclk_handshake_rst_n) begin
    if (!hclk_handshake_rst_n) begin
      baseline_valid <= 1'b0;
    end else if (status_loaded & core_reset_marker) begin
      baseline_valid <= 1'b1;
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      previous_overrun_count <= 2'd0;
      previous_incomplete_count <= 2'd0;
      previous_beat_error_count <= 6'd0;
    end else if (status_loaded) begin
      previous_overrun_count <= received_overrun_count;
      previous_incomplete_count <= received_incomplete_count;
      previous_beat_error_count <= received_beat_error_count;
    end
  end

  assign counts_new = status_loaded & (baseline_valid | received_fresh);

  always_comb begin
    if (received_fresh) begin
      overrun_seen = counts_new & (received_overrun_count != 2'd0);
      incomplete_seen = counts_new & (received_incomplete_count != 2'd0);
      beat_error_seen = counts_new & (received_beat_error_count != 6'd0);
    end else begin
      overrun_seen = counts_new & (received_overrun_count != previous_overrun_count);
      incomplete_seen = counts_new & (received_incomplete_count != previous_incomplete_count);
      beat_error_seen = counts_new & (received_beat_error_count != previous_beat_error_count);
    end
  end

  // core reset in test mode
  // the marker is cleared with the handshakes, so a 0 while config_ready is set is a reset of
  // rst_n alone. it is reported on the next hclk edge, before any status transfer, because a
  // transfer alone cannot tell it from a reset of both.
  always_ff @(posedge hclk or negedge hclk_handshake_rst_n) begin
    if (!hclk_handshake_rst_n) begin
      core_reset_marker <= 1'b0;
    end else begin
      core_reset_marker <= 1'b1;
    end
  end

  assign core_reset_seen = (status_loaded & received_fresh & baseline_valid) | (config_ready & ~core_reset_marker);

endmodule
