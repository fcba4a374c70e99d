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

  // Channel that carries each slot
  function automatic int slot_channel(int slot);
    case (slot)
      0, 4, 2, 7, 11, 8, 12, 14: slot_channel = 0;
      1, 5, 6, 10, 3, 9, 13, 15: slot_channel = 1;
      default: slot_channel = 2;
    endcase
  endfunction

  // LANE MASKS
  // The tags come straight from the term stage registers, so the masks settle
  // early and only the value AND sits in front of the adder.
  logic [LANES-1:0][2:0] current;   // lane belongs to the running bundle
  logic [LANES-1:0][2:0] next;      // lane starts the following bundle
  logic [2:0]            closing;
  logic [2:0]            any_valid;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      logic seen_last;
      seen_last = 1'b0;
      any_valid[c] = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        current[l][c] = term_valid[l][c] & ~seen_last;
        next[l][c] = term_valid[l][c] & seen_last;
        any_valid[c] = any_valid[c] | term_valid[l][c];
        seen_last = seen_last | (term_valid[l][c] & term_last[l][c]);
      end
      closing[c] = seen_last;
    end
  end

  // lanes agree on the slot, and one bundle ends at a time
  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int c = 0; c < 3; c++) begin
        for (int l = 1; l < LANES; l++) begin
          for (int j = 0; j < l; j++) begin
            if (term_valid[l][c] && term_valid[j][c]) begin
              assert (term_slot[l][c] == term_slot[j][c]);
              assert (!(term_last[l][c] && term_last[j][c]));
            end
          end
        end
      end
    end
  end

  // CHANNEL OPERANDS
  logic [2:0][LANES-1:0][39:0] current_value;
  logic [2:0][39:0]            restart_value;
  logic [2:0]                  restart_open;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      restart_value[c] = '0;
      restart_open[c] = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        current_value[c][l] = current[l][c] ? 40'(signed'(term_value[l][c])) : '0;
        if (next[l][c]) begin
          restart_value[c] = restart_value[c] + 40'(signed'(term_value[l][c]));
        end
        restart_open[c] = restart_open[c] | next[l][c];
      end
    end
  end

  // SLOT DECODE
  logic [17:0] hit;

  always_comb begin
    for (int k = 0; k < 18; k++) begin
      hit[k] = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        if (term_valid[l][slot_channel(k)] && term_slot[l][slot_channel(k)] == 5'(k)) begin
          hit[k] = 1'b1;
        end
      end
    end
  end

  // SUMS
  logic [17:0][39:0] sum;
  logic [17:0]       holding;   // sum holds part of a bundle
  logic [17:0][39:0] total;

  always_comb begin
    for (int k = 0; k < 18; k++) begin
      total[k] = holding[k] ? sum[k] : '0;
      for (int l = 0; l < LANES; l++) begin
        total[k] = total[k] + current_value[slot_channel(k)][l];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 18; k++) begin
      if (hit[k]) begin
        if (closing[slot_channel(k)]) begin
          sum[k] <= restart_value[slot_channel(k)];
        end else begin
          sum[k] <= total[k];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      holding <= '0;
    end else begin
      for (int k = 0; k < 18; k++) begin
        if (hit[k]) begin
          if (closing[slot_channel(k)]) begin
            holding[k] <= restart_open[slot_channel(k)];
          end else begin
            holding[k] <= 1'b1;
          end
        end
      end
    end
  end

  // CLOSE
  // The result is the adder output itself, so the result buffer registers it
  // in the closing cycle.
  always_comb begin
    for (int k = 0; k < 18; k++) begin
      close_valid[k] = hit[k] & closing[slot_channel(k)];
    end
  end

  assign close_value = total;

  always_comb begin
    close_err = 1'b0;
    for (int c = 0; c < 3; c++) begin
      for (int l = 0; l < LANES; l++) begin
        close_err = close_err | (term_valid[l][c] & term_last[l][c] & term_err[l][c]);
      end
    end
  end

  assign open = |holding;

endmodule
