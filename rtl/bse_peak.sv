module bse_peak #(
  parameter int PATTERNS_PER_CYCLE = 2
) (
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic [1:0]                                 lane_id,
  input  logic [7:0]                                 search_window,
  input  logic [4:0]                                 back_cell,
  input  logic [4:0]                                 back_pass,
  input  logic                                       back_last_pass,
  input  logic                                       back_second_live,
  input  logic                                       power_valid,
  input  logic                                       power_first,
  input  logic                                       power_last,
  input  logic [PATTERNS_PER_CYCLE/2-1:0][1:0][31:0] power,
  output logic                                       record_valid,
  output logic [63:0]                                record_data,
  output logic                                       search_done
);

  localparam int BINS = PATTERNS_PER_CYCLE / 2;

  logic [7:0] pair_count;
  logic [7:0] pair_index;
  logic pair_valid;
  logic pair_first;
  logic pair_last;
  logic [31:0] pair_power [BINS];
  logic [8:0] pair_place [BINS];
  logic [31:0] best_power [BINS];
  logic [8:0] best_place [BINS];
  logic merge;
  logic [4:0] pass_cell;
  logic [4:0] pass_index;
  logic pass_last;
  logic pass_second_live;
  logic [31:0] cell_power;
  logic [4:0] cell_bin;
  logic [8:0] cell_place;
  logic [4:0] first_bin;
  logic first_wins;
  logic second_wins;
  logic second_beats_first;
  logic [31:0] winner_power;
  logic [4:0] winner_bin;
  logic [8:0] winner_place;

  // edge and pattern pair follow from the order of arrival
  assign pair_index = power_first ? 8'd0 : pair_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_count <= 8'd0;
      pair_valid <= 1'b0;
      pair_first <= 1'b0;
      pair_last <= 1'b0;
    end else begin
      pair_valid <= power_valid;
      pair_first <= power_valid && power_first;
      pair_last <= power_valid && power_last;
      if (power_valid) begin
        pair_count <= pair_index + 8'd1;
      end
    end
  end

  // better of each pair, then best of each bin, where a tie keeps the earlier one
  for (genvar s = 0; s < BINS; s++) begin : g_pair
    always_ff @(posedge clk) begin
      if (power[s][1] > power[s][0]) begin
        pair_power[s] <= power[s][1];
        pair_place[s] <= {pair_index, 1'b1};
      end else begin
        pair_power[s] <= power[s][0];
        pair_place[s] <= {pair_index, 1'b0};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < BINS; s++) begin
      if (pair_valid && (pair_first || (pair_power[s] > best_power[s]))) begin
        best_power[s] <= pair_power[s];
        best_place[s] <= pair_place[s];
      end
    end
  end

  // pass that the bests belong to
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge <= 1'b0;
      pass_cell <= 5'd0;
      pass_index <= 5'd0;
      pass_last <= 1'b0;
      pass_second_live <= 1'b0;
    end else begin
      merge <= pair_valid && pair_last;
      if (pair_valid && pair_first) begin
        pass_cell <= back_cell;
        pass_index <= back_pass;
        pass_last <= back_last_pass;
        pass_second_live <= back_second_live;
      end
    end
  end

  // merge earlier passes, then the first and second bin of this pass
  assign first_bin = (BINS == 2) ? {pass_index[3:0], 1'b0} : pass_index;
  assign first_wins = (pass_index == 5'd0) || (best_power[0] > cell_power);

  if (BINS == 2) begin : g_two_bins
    assign second_wins = pass_second_live && ((pass_index == 5'd0) || (best_power[BINS-1] > cell_power));
    assign second_beats_first = pass_second_live && (best_power[BINS-1] > best_power[0]);
  end else begin : g_one_bin
    assign second_wins = 1'b0;
    assign second_beats_first = 1'b0;
  end

  always_comb begin
    if ((first_wins && second_beats_first) || (!first_wins && second_wins)) begin
      winner_power = best_power[BINS-1];
      winner_bin = first_bin + 5'd1;
      winner_place = best_place[BINS-1];
    end else if (first_wins) begin
      winner_power = best_power[0];
      winner_bin = first_bin;
      winner_place = best_place[0];
    end else begin
      winner_power = cell_power;
      winner_bin = cell_bin;
      winner_place = cell_place;
    end
  end

  always_ff @(posedge clk) begin
    if (merge) begin
      cell_power <= winner_power;
      cell_bin <= winner_bin;
      cell_place <= winner_place;
    end
  end

  // survivor record
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      search_done <= 1'b0;
      record_data <= 64'd0;
    end else begin
      record_valid <= merge && pass_last;
      search_done <= merge && pass_last && (pass_cell == 5'd31);
      if (merge && pass_last) begin
        record_data <= {winner_power, search_window, pass_cell[4:3], lane_id, pass_cell[2:0], winner_bin, winner_place, 3'b000};
      end
    end
  end

endmodule
