// Term stage: weighted outer-product terms of one lane's residuals.
module term_stage #(
  parameter int LANE = 0,
  parameter int LANES = 2
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            res_valid,
  input  logic [1:0]      res_antenna,
  input  logic [13:0]     res_re,
  input  logic [13:0]     res_im,
  input  logic            res_last,
  input  logic            res_err,
  input  logic [9:0]      res_var_sum,
  input  logic [255:0]    weights,
  output logic [2:0]      term_valid,
  output logic [2:0][4:0] term_slot,
  output logic [2:0][29:0] term_value,
  output logic [2:0]      term_last,
  output logic [2:0]      term_err,
  output logic            busy
);

  assign term_valid = '0;
  assign term_slot = '0;
  assign term_value = '0;
  assign term_last = '0;
  assign term_err = '0;
  assign busy = 1'b0;

endmodule
