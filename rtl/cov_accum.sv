// Covariance accumulator: 18 bundle sums with close and restart.
module cov_accum #(
  parameter int LANES = 2
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic [LANES-1:0][2:0]       term_valid,
  input  logic [LANES-1:0][2:0][4:0]  term_slot,
  input  logic [LANES-1:0][2:0][29:0] term_value,
  input  logic [LANES-1:0][2:0]       term_last,
  input  logic [LANES-1:0][2:0]       term_err,
  output logic [17:0]                 close_valid,
  output logic [17:0][39:0]           close_value,
  output logic                        close_err,
  output logic                        open
);

  assign close_valid = '0;
  assign close_value = '0;
  assign close_err = 1'b0;
  assign open = 1'b0;

endmodule
