module bse_combiner #(
  parameter int PATTERNS_PER_CYCLE = 2
) (
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       scan_en,
  input  logic [4:0]                                 edge_slot,
  input  logic [2:0]                                 sub_cycle,
  input  logic                                       front_active,
  input  logic                                       front_half,
  input  logic                                       back_active,
  output logic [1:0]                                 read_enable,
  output logic [1:0][7:0]                            read_addr,
  input  logic [1:0][31:0]                           read_data,
  output logic                                       power_valid,
  output logic                                       power_first,
  output logic                                       power_last,
  output logic [PATTERNS_PER_CYCLE/2-1:0][1:0][31:0] power
);

  localparam int BINS = PATTERNS_PER_CYCLE / 2;
  localparam int SETS = BINS;

  logic [1:0] fetch_wanted;
  logic [1:0][7:0] fetch_addr;
  logic [1:0] fetch_bin;
  logic [1:0] request_bin;
  logic [2:0] request_term;
  logic [1:0] data_valid;
  logic [1:0] data_bin;
  logic [2:0] data_term;
  logic [31:0] fetched [SETS][BINS][5];
  logic [31:0] term [BINS][5];
  logic [5:0] valid_pipe;
  logic [5:0] first_pipe;
  logic [5:0] last_pipe;
  logic [2:0] pattern_pair;
  logic combine_set;
  logic term_load;
  logic term_clk;
  logic signed [14:0] head_sum [BINS][2];
  logic signed [14:0] tail_sum [BINS][2];
  logic signed [13:0] second_term [BINS][2];
  logic signed [13:0] second_delay [BINS][2];
  logic signed [15:0] partial_sum [BINS][2];
  logic signed [16:0] combined [BINS][2][2];
  logic signed [17:0] high_square [BINS][2][2];
  logic signed [17:0] cross_product [BINS][2][2];
  logic [15:0] low_square [BINS][2][2];
  logic signed [32:0] square_sum [BINS][2][2];
  logic [31:0] square [BINS][2][2];

  // bin s of an edge is fetched BINS - s edge slots ahead, from the macro of the edge's parity
  always_comb begin
    fetch_wanted = 2'b00;
    fetch_addr = '0;
    fetch_bin = 2'b00;
    for (int s = 0; s < BINS; s++) begin
      logic [4:0] target;
      logic next_pass;
      logic [3:0] target_pair;
      logic half;
      logic active;
      target = edge_slot + 5'(BINS - s);
      next_pass = (target >= 5'd20);
      target_pair = next_pass ? target[4:1] - 4'd10 : target[4:1];
      half = next_pass ? front_half : ~front_half;
      active = next_pass ? front_active : back_active;
      if (active && (sub_cycle < 3'd5)) begin
        fetch_wanted[target[0]] = 1'b1;
        fetch_bin[target[0]] = 1'(s);
        fetch_addr[target[0]] = {half, 1'(s), 6'(target_pair) + 6'd10 * 6'(sub_cycle)};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 2'b00;
      data_valid <= 2'b00;
    end else begin
      read_enable <= fetch_wanted;
      data_valid <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    read_addr <= fetch_addr;
    request_bin <= fetch_bin;
    data_bin <= request_bin;
    request_term <= sub_cycle;
    data_term <= request_term;
  end

  // fetch registers, one set for each macro when two bins share a pass
  for (genvar set = 0; set < SETS; set++) begin : g_set
    for (genvar s = 0; s < BINS; s++) begin : g_bin
      for (genvar k = 0; k < 5; k++) begin : g_term
        logic load;
        logic fetch_clk;
        logic [31:0] word;

        if (SETS == 2) begin : g_own
          assign load = data_valid[set] && (data_bin[set] == 1'(s)) && (data_term == 3'(k));
        end else begin : g_common
          assign load = |(data_valid & {data_bin[1] == 1'(s), data_bin[0] == 1'(s)} & {2{data_term == 3'(k)}});
        end

        bse_clock_gate u_fetch_gate (
          .clk         (clk),
          .enable      (load),
          .test_enable (scan_en),
          .gated_clk   (fetch_clk)
        );

        always_ff @(posedge fetch_clk) begin
          if (SETS == 2) begin
            word <= read_data[set];
          end else begin
            word <= data_valid[1] ? read_data[1] : read_data[0];
          end
        end

        assign fetched[set][s][k] = word;
      end
    end
  end

  // terms of the edge being combined, loaded at each edge boundary
  assign combine_set = ~edge_slot[0];
  assign term_load = (sub_cycle == 3'd7);

  bse_clock_gate u_term_gate (
    .clk         (clk),
    .enable      (term_load),
    .test_enable (scan_en),
    .gated_clk   (term_clk)
  );

  always_ff @(posedge term_clk) begin
    for (int s = 0; s < BINS; s++) begin
      for (int k = 0; k < 5; k++) begin
        term[s][k] <= fetched[(SETS == 2) ? int'(combine_set) : 0][s][k];
      end
    end
  end

  // tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= 6'd0;
      first_pipe <= 6'd0;
      last_pipe <= 6'd0;
    end else begin
      valid_pipe <= {valid_pipe[4:0], back_active};
      first_pipe <= {first_pipe[4:0], back_active && (edge_slot == 5'd0) && (sub_cycle == 3'd0)};
      last_pipe <= {last_pipe[4:0], back_active && (edge_slot == 5'd19) && (sub_cycle == 3'd7)};
    end
  end

  assign power_valid = valid_pipe[5];
  assign power_first = first_pipe[5];
  assign power_last = last_pipe[5];
  assign pattern_pair = sub_cycle;

  // signs of bits 2 to 4 come from the pattern pair, bit 1 takes both signs
  always_ff @(posedge clk) begin
    for (int s = 0; s < BINS; s++) begin
      for (int c = 0; c < 2; c++) begin
        logic signed [14:0] first_bit;
        logic signed [14:0] third_bit;
        logic signed [14:0] fourth_bit;
        logic signed [14:0] fifth_bit;
        first_bit = 15'(signed'(term[s][0][16*(1-c) +: 14]));
        third_bit = 15'(signed'(term[s][2][16*(1-c) +: 14]));
        fourth_bit = 15'(signed'(term[s][3][16*(1-c) +: 14]));
        fifth_bit = 15'(signed'(term[s][4][16*(1-c) +: 14]));
        head_sum[s][c] <= pattern_pair[0] ? first_bit - third_bit : first_bit + third_bit;
        tail_sum[s][c] <= (pattern_pair[1] ? -fourth_bit : fourth_bit) + (pattern_pair[2] ? -fifth_bit : fifth_bit);
        second_term[s][c] <= signed'(term[s][1][16*(1-c) +: 14]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < BINS; s++) begin
      for (int c = 0; c < 2; c++) begin
        partial_sum[s][c] <= 16'(head_sum[s][c]) + 16'(tail_sum[s][c]);
        second_delay[s][c] <= second_term[s][c];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < BINS; s++) begin
      for (int c = 0; c < 2; c++) begin
        combined[s][0][c] <= 17'(partial_sum[s][c]) + 17'(second_delay[s][c]);
        combined[s][1][c] <= 17'(partial_sum[s][c]) - 17'(second_delay[s][c]);
      end
    end
  end

  // square as (256*h + l)**2 with h signed, so no magnitude is needed
  always_ff @(posedge clk) begin
    for (int s = 0; s < BINS; s++) begin
      for (int b = 0; b < 2; b++) begin
        for (int c = 0; c < 2; c++) begin
          logic signed [8:0] high;
          logic signed [8:0] low;
          high = combined[s][b][c][16:8];
          low = signed'({1'b0, combined[s][b][c][7:0]});
          high_square[s][b][c] <= high * high;
          cross_product[s][b][c] <= high * low;
          low_square[s][b][c] <= combined[s][b][c][7:0] * combined[s][b][c][7:0];
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < BINS; s++) begin
      for (int b = 0; b < 2; b++) begin
        for (int c = 0; c < 2; c++) begin
          square_sum[s][b][c] = (33'(high_square[s][b][c]) <<< 16) + (33'(cross_product[s][b][c]) <<< 9) + 33'({1'b0, low_square[s][b][c]});
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < BINS; s++) begin
      for (int b = 0; b < 2; b++) begin
        for (int c = 0; c < 2; c++) begin
          square[s][b][c] <= square_sum[s][b][c][31:0];
        end
      end
    end
  end

  for (genvar s = 0; s < BINS; s++) begin : g_power
    always_ff @(posedge clk) begin
      for (int b = 0; b < 2; b++) begin
        power[s][b] <= square[s][b][0] + square[s][b][1];
      end
    end
  end

endmodule
