// Term stage: weighted outer-product terms of one lane's residuals.
module term_stage #(
  parameter int LANE = 0,
  parameter int LANES = 2
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             res_valid,
  input  logic [1:0]       res_antenna,
  input  logic [13:0]      res_re,
  input  logic [13:0]      res_im,
  input  logic             res_last,
  input  logic             res_err,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]       res_var_sum,   // low four bits fall below the weight step
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [255:0]     weights,
  output logic [2:0]       term_valid,
  output logic [2:0][4:0]  term_slot,
  output logic [2:0][29:0] term_value,
  output logic [2:0]       term_last,
  output logic [2:0]       term_err,
  output logic             busy
);

  localparam int DELAY = LANES - 1 - LANE;

  // SCHEDULE
  // phase[k] is high k cycles after residual 0 left the lane.
  logic       first;
  logic [8:1] phase;

  assign first = res_valid & (res_antenna == 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
    end else begin
      phase <= {phase[7:1], first};
    end
  end

  // residual 0 comes at most once a frame
  always_ff @(posedge clk) begin
    if (!rst && first) begin
      assert (phase[7:1] == '0);
    end
  end

  // ELEMENT TAGS AND WEIGHT
  logic       entry_last;
  logic       entry_err;
  logic [4:0] index;
  logic       element_last;   // stable over the element's products
  logic       element_err;
  logic [7:0] weight;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_last <= 1'b0;
      entry_err <= 1'b0;
      element_last <= 1'b0;
      element_err <= 1'b0;
    end else begin
      if (first) begin
        entry_last <= res_last;
        entry_err <= res_err;
      end
      if (phase[1]) begin
        element_last <= entry_last;
        element_err <= entry_err;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (first) begin
      index <= res_var_sum[9] ? 5'd31 : res_var_sum[8:4];
    end
    if (phase[2]) begin
      weight <= weights[8 * index +: 8];
    end
  end

  // RESIDUALS
  logic [3:0][13:0] hold_re;
  logic [3:0][13:0] hold_im;

  always_ff @(posedge clk) begin
    if (res_valid) begin
      hold_re[res_antenna] <= res_re;
      hold_im[res_antenna] <= res_im;
    end
  end

  // OPERAND SELECT
  // Each unit forms Re = xi*xj + yi*yj (diagonal with i = j) or
  // Im = yi*xj - xi*yj. The selects are decoded a cycle ahead into one-hot
  // registers, so no tag from the lane reaches the multipliers. Source 4 is
  // the residual arriving from the lane in the same cycle.
  logic [1:0][4:0] row_next;
  logic [1:0][4:0] column_next;
  logic [1:0]      imaginary_next;
  logic [1:0][4:0] slot_next;
  logic [1:0][4:0] row;
  logic [1:0][4:0] column;
  logic [1:0]      imaginary;
  logic [1:0][4:0] slot;
  logic            active;

  always_comb begin
    row_next = '0;
    column_next = '0;
    imaginary_next = '0;
    slot_next = '0;
    case (1'b1)
      phase[1]: begin
        slot_next = {5'd1, 5'd0};
        row_next = {5'b10000, 5'b00001};
        column_next = {5'b10000, 5'b00001};
      end
      phase[2]: begin
        slot_next = {5'd5, 5'd4};
        row_next = {5'b00001, 5'b00001};
        column_next = {5'b00010, 5'b00010};
        imaginary_next = 2'b10;
      end
      phase[3]: begin
        slot_next = {5'd6, 5'd2};
        row_next = {5'b00001, 5'b10000};
        column_next = {5'b10000, 5'b10000};
      end
      phase[4]: begin
        slot_next = {5'd10, 5'd7};
        row_next = {5'b00010, 5'b00001};
        column_next = {5'b00100, 5'b00100};
        imaginary_next = 2'b01;
      end
      phase[5]: begin
        slot_next = {5'd3, 5'd11};
        row_next = {5'b10000, 5'b00010};
        column_next = {5'b10000, 5'b00100};
        imaginary_next = 2'b01;
      end
      phase[6]: begin
        slot_next = {5'd9, 5'd8};
        row_next = {5'b00001, 5'b00001};
        column_next = {5'b01000, 5'b01000};
        imaginary_next = 2'b10;
      end
      phase[7]: begin
        slot_next = {5'd13, 5'd12};
        row_next = {5'b00010, 5'b00010};
        column_next = {5'b01000, 5'b01000};
        imaginary_next = 2'b10;
      end
      phase[8]: begin
        slot_next = {5'd15, 5'd14};
        row_next = {5'b00100, 5'b00100};
        column_next = {5'b01000, 5'b01000};
        imaginary_next = 2'b10;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      row <= '0;
      column <= '0;
      imaginary <= '0;
      slot <= '0;
      active <= 1'b0;
    end else begin
      row <= row_next;
      column <= column_next;
      imaginary <= imaginary_next;
      slot <= slot_next;
      active <= |phase[8:1];
    end
  end

  function automatic logic [13:0] pick(logic [4:0] select, logic [3:0][13:0] hold, logic [13:0] arriving);
    pick = select[4] ? arriving : '0;
    for (int a = 0; a < 4; a++) begin
      pick = pick | (select[a] ? hold[a] : '0);
    end
  endfunction

  // TERM UNITS
  logic [1:0]       product_valid;
  logic [1:0][4:0]  product_slot;
  logic [1:0]       product_last;
  logic [1:0]       product_err;
  logic [1:0][28:0] product;
  logic [1:0]       unit_valid;
  logic [1:0][4:0]  unit_slot;
  logic [1:0]       unit_last;
  logic [1:0]       unit_err;
  logic [1:0][29:0] unit_value;

  for (genvar u = 0; u < 2; u++) begin : g_unit
    logic signed [13:0] row_x;
    logic signed [13:0] row_y;
    logic signed [13:0] left_a;
    logic signed [13:0] left_b;
    logic signed [13:0] right_a;
    logic signed [13:0] right_b;
    logic signed [13:0] correction;
    logic signed [27:0] first_product;
    logic signed [27:0] second_product;
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [37:0] weighted;
    /* verilator lint_on UNUSEDSIGNAL */

    // products
    // For Im the second product is negated as ~xi * yj + yj, which keeps both
    // products and the correction in one adder tree.
    assign row_x = pick(row[u], hold_re, res_re);
    assign row_y = pick(row[u], hold_im, res_im);
    assign right_a = pick(column[u], hold_re, res_re);
    assign right_b = pick(column[u], hold_im, res_im);
    assign left_a = imaginary[u] ? row_y : row_x;
    assign left_b = imaginary[u] ? ~row_x : row_y;
    assign correction = imaginary[u] ? right_b : '0;
    assign first_product = left_a * right_a;
    assign second_product = left_b * right_b;

    always_ff @(posedge clk) begin
      if (active) begin
        product[u] <= 29'(first_product) + 29'(second_product) + 29'(correction);
      end
    end

    // weighting, rounded half away from zero
    assign weighted = $signed(product[u]) * $signed({1'b0, weight}) + 38'(product[u][28] ? 63 : 64);

    always_ff @(posedge clk) begin
      if (product_valid[u]) begin
        unit_value[u] <= weighted[36:7];
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        product_valid[u] <= 1'b0;
        product_slot[u] <= '0;
        product_last[u] <= 1'b0;
        product_err[u] <= 1'b0;
        unit_valid[u] <= 1'b0;
        unit_slot[u] <= '0;
        unit_last[u] <= 1'b0;
        unit_err[u] <= 1'b0;
      end else begin
        product_valid[u] <= active;
        product_slot[u] <= slot[u];
        product_last[u] <= element_last;
        product_err[u] <= element_err;
        unit_valid[u] <= product_valid[u];
        unit_slot[u] <= product_slot[u];
        unit_last[u] <= product_last[u];
        unit_err[u] <= product_err[u];
      end
    end
  end

  // WEIGHT AND COUNT CHANNEL
  logic        count_valid;
  logic [4:0]  count_slot;
  logic        count_last;
  logic        count_err;
  logic [29:0] count_value;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_valid <= 1'b0;
      count_slot <= '0;
      count_last <= 1'b0;
      count_err <= 1'b0;
    end else begin
      count_valid <= phase[3] | phase[4];
      count_slot <= phase[3] ? 5'd16 : 5'd17;
      count_last <= element_last;
      count_err <= element_err;
    end
  end

  always_ff @(posedge clk) begin
    if (phase[3] || phase[4]) begin
      count_value <= phase[3] ? 30'(weight) : 30'd1;
    end
  end

  // LANE ALIGNMENT
  logic [2:0]       stage_valid;
  logic [2:0][4:0]  stage_slot;
  logic [2:0][29:0] stage_value;
  logic [2:0]       stage_last;
  logic [2:0]       stage_err;
  logic             align_busy;

  assign stage_valid = {count_valid, unit_valid};
  assign stage_slot = {count_slot, unit_slot};
  assign stage_value = {count_value, unit_value};
  assign stage_last = {count_last, unit_last};
  assign stage_err = {count_err, unit_err};

  if (DELAY == 0) begin : g_direct
    assign term_valid = stage_valid;
    assign term_slot = stage_slot;
    assign term_value = stage_value;
    assign term_last = stage_last;
    assign term_err = stage_err;
    assign align_busy = 1'b0;
  end else begin : g_delay
    logic [DELAY-1:0][2:0]       delay_valid;
    logic [DELAY-1:0][2:0][4:0]  delay_slot;
    logic [DELAY-1:0][2:0][29:0] delay_value;
    logic [DELAY-1:0][2:0]       delay_last;
    logic [DELAY-1:0][2:0]       delay_err;

    always_ff @(posedge clk) begin
      if (rst) begin
        delay_valid <= '0;
        delay_slot <= '0;
        delay_last <= '0;
        delay_err <= '0;
      end else begin
        delay_valid[0] <= stage_valid;
        delay_slot[0] <= stage_slot;
        delay_last[0] <= stage_last;
        delay_err[0] <= stage_err;
        for (int d = 1; d < DELAY; d++) begin
          delay_valid[d] <= delay_valid[d-1];
          delay_slot[d] <= delay_slot[d-1];
          delay_last[d] <= delay_last[d-1];
          delay_err[d] <= delay_err[d-1];
        end
      end
    end

    always_ff @(posedge clk) begin
      delay_value[0] <= stage_value;
      for (int d = 1; d < DELAY; d++) begin
        delay_value[d] <= delay_value[d-1];
      end
    end

    assign term_valid = delay_valid[DELAY-1];
    assign term_slot = delay_slot[DELAY-1];
    assign term_value = delay_value[DELAY-1];
    assign term_last = delay_last[DELAY-1];
    assign term_err = delay_err[DELAY-1];
    assign align_busy = |delay_valid;
  end

  assign busy = |phase | active | (|product_valid) | (|stage_valid) | align_busy;

endmodule
