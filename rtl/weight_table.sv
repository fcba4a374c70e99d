// Weight table: 32 reliability weights in the core domain.
module weight_table (
  input  logic         clk,
  input  logic         rst,
  input  logic         wr_en,
  input  logic [4:0]   wr_index,
  input  logic [7:0]   wr_data,
  output logic [255:0] weights
);

  logic [31:0][7:0] entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 32; i++) begin
        entry[i] <= 8'(128 - 4 * i);
      end
    end else if (wr_en) begin
      entry[wr_index] <= wr_data;
    end
  end

  assign weights = entry;

endmodule
