// Soft-symbol mapper: LLRs to per-layer mean and variance, fixed latency.
module soft_mapper #(
  parameter int TAG_WIDTH = 8
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 in_valid,
  input  logic [191:0]         in_llr,
  input  logic [7:0]           in_mod,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [127:0]         out_soft,
  output logic [TAG_WIDTH-1:0] out_tag
);

  assign out_valid = 1'b0;
  assign out_soft = '0;
  assign out_tag = '0;

endmodule
