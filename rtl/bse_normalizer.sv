module bse_normalizer (
  input  logic signed [7:0] sample,
  input  logic        [7:0] a_select,
  input  logic              a_negate,
  input  logic        [7:0] b_select,
  input  logic              b_negate,
  output logic signed [7:0] scaled
);

  // shift by one-hot select
  logic signed [17:0] extended;
  logic        [17:0] a_shifted;
  logic        [17:0] b_shifted;

  assign extended = 18'(sample);

  always_comb begin
    a_shifted = '0;
    b_shifted = '0;
    for (int shift = 0; shift < 8; shift++) begin
      a_shifted = a_shifted | ({18{a_select[shift]}} & 18'(extended <<< shift));
      b_shifted = b_shifted | ({18{b_select[shift]}} & 18'(extended <<< shift));
    end
  end

  // a negated term is inverted here and gets its +1 as a carry into the sum
  logic signed [17:0] total;
  logic signed [17:0] rounded;

  assign total = (a_shifted ^ {18{a_negate}}) + (b_shifted ^ {18{b_negate}}) + 18'd8 + 18'(a_negate) + 18'(b_negate);
  assign rounded = total >>> 4;

  // round and saturate
  logic positive_overflow;
  logic negative_overflow;

  assign positive_overflow = rounded > 18'sd127;
  assign negative_overflow = rounded < -18'sd127;
  assign scaled = positive_overflow ? 8'sd127 : negative_overflow ? -8'sd127 : rounded[7:0];

endmodule
