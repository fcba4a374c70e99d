// Issue: frame counter and element issue to the lanes.
module issue_ctrl #(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 rst,

  // SLOT STATE, INDEXED [SLOT][STREAM]
  input  logic [1:0][7:0]      complete,
  input  logic [1:0][7:0]      soft_written,
  input  logic [1:0][2:0][7:0] taken,
  input  logic [1:0][2:0]      ended,
  input  logic [1:0][2:0]      overrun,

  output logic [2:0]           phase,
  output logic [1:0]           issue_bundle,
  output logic [6:0]           issue_index,     // elements of issue_bundle issued
  output logic                 issue_valid,
  output logic                 issue_soon,      // issue_valid will be high in the next cycle
  output logic                 close_valid,

  // LANE READ
  output logic [7:0]           read_address,
  output logic [1:0]           read_lane,
  output logic                 read_last,
  output logic                 read_err
);

  // FRAME
  // Lane i reads in phase i, so its read is decided in phase i - 1.
  logic [2:0] next_phase;
  logic       deciding;

  assign next_phase = phase + 3'd1;
  assign deciding = next_phase < 3'(LANES);

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
    end else begin
      phase <= next_phase;
    end
  end

  // NEXT ELEMENT
  logic       slot;
  logic [6:0] index;
  logic [7:0] count;
  logic [2:0] match;
  logic       ready;
  logic       last;
  logic       err;

  assign slot = issue_bundle[0];
  assign count = {1'b0, index} + 8'd1;
  assign ready = complete[slot] >= count && soft_written[slot] >= count;

  always_comb begin
    for (int x = 0; x < 3; x++) begin
      match[x] = taken[slot][x] == count;
    end
  end

  // The bundle ends at the first element that some stream ended on. Every
  // stream must have ended there, and none may have run past 128 beats.
  assign last = |(ended[slot] & match);
  assign err = |(~ended[slot] | ~match | overrun[slot]);

  // DECISION
  // Every bundle holds a result buffer from admission, so only the end rate
  // can hold back a last element.
  logic frame_last;   // a last element was issued in this frame
  logic allow_last;

  assign allow_last = next_phase == 3'd0 || !frame_last;
  assign issue_valid = deciding && ready && (!last || allow_last);
  assign close_valid = issue_valid && last;

  // An element ready in phase 6 issues in phase 7, where no rule holds it
  // back, so the ingress can count it as gone one cycle early.
  assign issue_soon = phase == 3'd6 && ready;
  assign issue_index = index;
  assign read_address = {slot, index};
  assign read_lane = next_phase[1:0];
  assign read_last = last;
  assign read_err = last && err;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_bundle <= '0;
      index <= '0;
      frame_last <= 1'b0;
    end else begin
      if (issue_valid) begin
        index <= last ? 7'd0 : index + 7'd1;
      end
      if (close_valid) begin
        issue_bundle <= issue_bundle + 2'd1;
      end
      if (next_phase == 3'd0) begin
        frame_last <= close_valid;
      end else if (close_valid) begin
        frame_last <= 1'b1;
      end
    end
  end

endmodule
