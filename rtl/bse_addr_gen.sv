module bse_addr_gen #(
  parameter int PATTERNS_PER_CYCLE = 2
) (
  input  logic                                   clk,
  input  logic                                   search_clk,
  input  logic                                   rst_n,
  input  logic                                   search_start,
  input  logic                                   search_refused,
  input  logic                                   search_done,
  input  logic [5:0]                             cfg_bin_count,
  input  logic [15:0]                            cfg_bin_start,
  input  logic [15:0]                            cfg_bin_step,
  output logic                                   stat_busy,
  output logic                                   stat_overrun,
  output logic                                   read_enable,
  output logic [9:0]                             read_addr,
  output logic                                   sample_valid,
  output logic                                   sample_first,
  output logic [1:0]                             sample_field,
  output logic [PATTERNS_PER_CYCLE/2-1:0][15:0]  sample_phase,
  output logic [4:0]                             edge_slot,
  output logic [2:0]                             sub_cycle,
  output logic                                   front_active,
  output logic                                   front_half,
  output logic                                   front_second_live,
  output logic                                   back_active,
  output logic [4:0]                             back_cell,
  output logic [4:0]                             back_pass,
  output logic                                   back_last_pass,
  output logic                                   back_second_live
);

  localparam int BINS = PATTERNS_PER_CYCLE / 2;

  logic [5:0] bin_count;
  logic [15:0] bin_start;
  logic [15:0] bin_step;
  logic [4:0] last_pass;
  logic [4:0] front_cell;
  logic [4:0] front_pass;
  logic [BINS-1:0][15:0] front_step;
  logic running;
  logic slot_end;
  logic front_last_pass;
  logic search_setup;
  logic read_first;
  logic read_valid;
  logic read_valid_first;

  // bin set of the search, sampled straight from the ports
  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_count <= 6'd1;
      bin_start <= 16'd0;
      bin_step <= 16'd0;
      search_setup <= 1'b0;
    end else begin
      search_setup <= search_start;
      if (search_start) begin
        bin_count <= cfg_bin_count;
        bin_start <= cfg_bin_start;
        bin_step <= cfg_bin_step;
      end
    end
  end

  if (BINS == 2) begin : g_pair_passes
    assign last_pass = 5'((bin_count - 6'd1) >> 1);
  end else begin : g_single_passes
    assign last_pass = 5'(bin_count - 6'd1);
  end

  // status, on the free-running clock because stat_busy holds the search gate open
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_busy <= 1'b0;
      stat_overrun <= 1'b0;
    end else begin
      stat_overrun <= search_refused;
      if (search_start) begin
        stat_busy <= 1'b1;
      end else if (search_done) begin
        stat_busy <= 1'b0;
      end
    end
  end

  // slot timing
  assign running = front_active || back_active;
  assign slot_end = (edge_slot == 5'd19) && (sub_cycle == 3'd7);
  assign front_last_pass = (front_pass == last_pass);

  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_slot <= 5'd0;
      sub_cycle <= 3'd0;
    end else if (search_start) begin
      edge_slot <= 5'd0;
      sub_cycle <= 3'd0;
    end else if (running) begin
      sub_cycle <= sub_cycle + 3'd1;
      if (slot_end) begin
        edge_slot <= 5'd0;
      end else if (sub_cycle == 3'd7) begin
        edge_slot <= edge_slot + 5'd1;
      end
    end
  end

  // passes in order of cell, then pass
  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      front_active <= 1'b0;
      front_half <= 1'b0;
      front_cell <= 5'd0;
      front_pass <= 5'd0;
      back_active <= 1'b0;
      back_cell <= 5'd0;
      back_pass <= 5'd0;
      back_last_pass <= 1'b0;
      back_second_live <= 1'b0;
    end else if (search_start) begin
      front_active <= 1'b1;
      front_half <= 1'b0;
      front_cell <= 5'd0;
      front_pass <= 5'd0;
      back_active <= 1'b0;
    end else if (running && slot_end) begin
      front_half <= ~front_half;
      back_active <= front_active;
      back_cell <= front_cell;
      back_pass <= front_pass;
      back_last_pass <= front_last_pass;
      back_second_live <= front_second_live;
      if (front_last_pass) begin
        front_pass <= 5'd0;
        front_cell <= front_cell + 5'd1;
        if (front_cell == 5'd31) begin
          front_active <= 1'b0;
        end
      end else begin
        front_pass <= front_pass + 5'd1;
      end
    end
  end

  if (BINS == 2) begin : g_second_live
    assign front_second_live = ({front_pass, 1'b1} < bin_count);
  end else begin : g_single
    assign front_second_live = 1'b0;
  end

  // phase step of each bin of the front pass
  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      front_step <= '0;
    end else begin
      for (int s = 0; s < BINS; s++) begin
        if (search_setup || (running && slot_end && front_last_pass)) begin
          front_step[s] <= bin_start + 16'(s) * bin_step;
        end else if (running && slot_end) begin
          front_step[s] <= front_step[s] + 16'(BINS) * bin_step;
        end
      end
    end
  end

  // window reads, one millisecond a cycle
  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      read_first <= 1'b0;
      read_addr <= 10'd0;
    end else begin
      read_enable <= front_active && (edge_slot < 5'd15);
      read_first <= front_active && (edge_slot == 5'd0) && (sub_cycle == 3'd0);
      read_addr <= {edge_slot[3:0], sub_cycle, front_cell[4:2]};
    end
  end

  // tags follow the read through the macro and the capture register
  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_valid_first <= 1'b0;
      sample_valid <= 1'b0;
      sample_first <= 1'b0;
      sample_phase <= '0;
    end else begin
      read_valid <= read_enable;
      read_valid_first <= read_first;
      sample_valid <= read_valid;
      sample_first <= read_valid_first;
      for (int s = 0; s < BINS; s++) begin
        if (read_valid && read_valid_first) begin
          sample_phase[s] <= 16'd0;
        end else if (read_valid) begin
          sample_phase[s] <= sample_phase[s] + front_step[s];
        end
      end
    end
  end

  assign sample_field = front_cell[1:0];

endmodule
