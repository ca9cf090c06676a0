module bse_rotator #(
  parameter int PATTERNS_PER_CYCLE = 2
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  sample_valid,
  input  logic                                  sample_first,
  input  logic [1:0]                            sample_field,
  input  logic [63:0]                           sample_word,
  input  logic [PATTERNS_PER_CYCLE/2-1:0][15:0] sample_phase,
  output logic                                  rotated_valid,
  output logic                                  rotated_first,
  output logic [PATTERNS_PER_CYCLE/2-1:0][9:0]  rotated_i,
  output logic [PATTERNS_PER_CYCLE/2-1:0][9:0]  rotated_q
);

  localparam int BINS = PATTERNS_PER_CYCLE / 2;

  logic [15:0] cell_sum;
  logic signed [7:0] sum_i;
  logic signed [7:0] sum_q;
  logic [1:0] valid_pipe;
  logic [1:0] first_pipe;
  logic [BINS-1:0][7:0] sine_next;
  logic [BINS-1:0][7:0] cosine_next;
  logic signed [7:0] sine [BINS];
  logic signed [7:0] cosine [BINS];
  logic signed [15:0] i_cos [BINS];
  logic signed [15:0] q_sin [BINS];
  logic signed [15:0] q_cos [BINS];
  logic signed [15:0] i_sin [BINS];
  logic signed [15:0] real_sum [BINS];
  logic signed [15:0] imag_sum [BINS];

  // tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= 2'b00;
      first_pipe <= 2'b00;
      rotated_valid <= 1'b0;
      rotated_first <= 1'b0;
    end else begin
      valid_pipe <= {valid_pipe[0], sample_valid};
      first_pipe <= {first_pipe[0], sample_valid && sample_first};
      rotated_valid <= valid_pipe[1];
      rotated_first <= first_pipe[1];
    end
  end

  // cell select and table lookup
  assign cell_sum = sample_word[16*sample_field +: 16];

  for (genvar s = 0; s < BINS; s++) begin : g_table
    bse_sine_table u_sine (
      .phase (sample_phase[s][15:8]),
      .value (sine_next[s])
    );

    bse_sine_table u_cosine (
      .phase (sample_phase[s][15:8] + 8'd64),
      .value (cosine_next[s])
    );
  end

  always_ff @(posedge clk) begin
    sum_i <= cell_sum[15:8];
    sum_q <= cell_sum[7:0];
    for (int s = 0; s < BINS; s++) begin
      sine[s] <= sine_next[s];
      cosine[s] <= cosine_next[s];
    end
  end

  // products
  always_ff @(posedge clk) begin
    for (int s = 0; s < BINS; s++) begin
      i_cos[s] <= sum_i * cosine[s];
      q_sin[s] <= sum_q * sine[s];
      q_cos[s] <= sum_q * cosine[s];
      i_sin[s] <= sum_i * sine[s];
    end
  end

  // rounded sums, then floor division by 64
  always_comb begin
    for (int s = 0; s < BINS; s++) begin
      real_sum[s] = i_cos[s] + q_sin[s] + 16'sd32;
      imag_sum[s] = q_cos[s] - i_sin[s] + 16'sd32;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < BINS; s++) begin
      rotated_i[s] <= real_sum[s][15:6];
      rotated_q[s] <= imag_sum[s][15:6];
    end
  end

endmodule
