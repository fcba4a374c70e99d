// Regeneration lane: channel times soft symbols, subtracted from the samples.
module regen_lane (
  input  logic         clk,
  input  logic         rst,
  input  logic         load,
  input  logic         load_last,
  input  logic         load_err,
  input  logic [95:0]  rd_smp,
  input  logic [383:0] rd_chn,
  input  logic [127:0] rd_soft,
  output logic         res_valid,
  output logic [1:0]   res_antenna,
  output logic [13:0]  res_re,
  output logic [13:0]  res_im,
  output logic         res_last,
  output logic         res_err,
  output logic [9:0]   res_var_sum,
  output logic         busy
);

  assign res_valid = 1'b0;
  assign res_antenna = '0;
  assign res_re = '0;
  assign res_im = '0;
  assign res_last = 1'b0;
  assign res_err = 1'b0;
  assign res_var_sum = '0;
  assign busy = 1'b0;

endmodule
