// Two-entry skid buffer whose ready output comes straight from a register.
module skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  input  logic             admit,        // ready may rise in the next cycle
  output logic             head_valid,
  output logic             spare_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             take
);

  logic [WIDTH-1:0] spare_data;
  logic             accept;
  logic             head_next;
  logic             spare_next;

  assign accept = in_valid & in_ready;
  assign head_next = (head_valid & !take) | spare_valid | accept;
  assign spare_next = (spare_valid & !take) | (accept & head_valid & !take);

  // OCCUPANCY
  // Ready is low when the spare entry will be full, so a beat is accepted
  // only with room for it, and when the owner refuses the next beat.
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      head_valid <= head_next;
      spare_valid <= spare_next;
      in_ready <= !spare_next & admit;
    end
  end

  // ENTRIES
  // An entry that may receive the next beat loads the input whether or not
  // a beat arrives, which keeps the late input valid off the load enables.
  always_ff @(posedge clk) begin
    if (take && spare_valid) begin
      head_data <= spare_data;
    end else if (!head_valid || take) begin
      head_data <= in_data;
    end
    if (head_valid && !take && !spare_valid) begin
      spare_data <= in_data;
    end
  end

endmodule
