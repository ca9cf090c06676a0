module bse_reset_register (
  input  logic clk,
  input  logic clear_n,
  output logic rst_n
);

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      rst_n <= 1'b0;
    end else begin
      rst_n <= 1'b1;
    end
  end

endmodule
