// Result: three result buffers and the six-beat result stream.
module result_out (
  input  logic              clk,
  input  logic              rst,

  // CLOSES
  input  logic [17:0]       close_valid,
  input  logic [17:0][39:0] close_value,
  input  logic              close_err,

  // RESULT STREAM
  output logic              res_valid,
  output logic [127:0]      res_data,
  output logic              res_last,
  input  logic              res_ready,

  output logic              credit_return,
  output logic [15:0]       bundles,      // bundles closed since reset
  output logic              error_set,
  output logic              active
);

  localparam int BEATS = 6;
  localparam int START = 4;
  localparam int BUFFERS = 3;

  // FILL
  // A bundle reserves its buffer when its first beat is accepted, so the
  // buffer being filled has been read out. Every close carries the bundle's
  // error flag.
  logic [BUFFERS-1:0][17:0][39:0] value;
  logic [BUFFERS-1:0][17:0]       closed;
  logic [BUFFERS-1:0]             buffer_err;
  logic [1:0]                     fill_buffer;
  logic [2:0]                     fill_age;     // cycles since the bundle's first close
  logic                           any_close;
  logic                           filled;
  logic                           bundle_err;

  function automatic logic [1:0] following(logic [1:0] buffer);
    following = buffer == 2'(BUFFERS - 1) ? 2'd0 : buffer + 2'd1;
  endfunction

  assign any_close = |close_valid;
  assign filled = any_close && (&(closed[fill_buffer] | close_valid));
  assign bundle_err = buffer_err[fill_buffer] || (any_close && close_err);

  always_ff @(posedge clk) begin
    for (int k = 0; k < 18; k++) begin
      if (close_valid[k]) begin
        value[fill_buffer][k] <= close_value[k];
      end
    end
  end

  // SEND
  // The accumulator closes the slots of a bundle in the term stage's fixed
  // order within eight cycles. Beat 0 leaves four cycles after the first
  // close, which lets the others follow one per cycle. A beat whose slots
  // are still open waits.
  logic [1:0] read_buffer;
  logic [2:0] beat;
  logic [3:0] sequence_number;
  logic       out_free;
  logic [7:0] beat_ready;
  logic       start;
  logic       send;
  logic       send_last;

  always_comb begin
    beat_ready = '0;
    for (int n = 0; n < BEATS; n++) begin
      beat_ready[n] = &closed[read_buffer][3 * n +: 3];
    end
  end

  assign out_free = !res_valid || res_ready;
  assign start = &closed[read_buffer] || (read_buffer == fill_buffer && fill_age >= 3'(START));
  assign send = out_free && beat_ready[beat] && (beat != 3'd0 || start);
  assign send_last = beat == 3'(BEATS - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      closed <= '0;
      buffer_err <= '0;
      fill_buffer <= '0;
      fill_age <= '0;
      bundles <= '0;
      error_set <= 1'b0;
      read_buffer <= '0;
      beat <= '0;
      sequence_number <= '0;
      res_valid <= 1'b0;
      res_last <= 1'b0;
    end else begin
      closed[fill_buffer] <= closed[fill_buffer] | close_valid;
      buffer_err[fill_buffer] <= bundle_err;
      if (filled) begin
        fill_buffer <= following(fill_buffer);
        bundles <= bundles + 16'd1;
      end
      if (filled || !(|closed[fill_buffer])) begin
        fill_age <= 3'(any_close && !filled);
      end else if (fill_age != 3'd7) begin
        fill_age <= fill_age + 3'd1;
      end
      error_set <= filled && bundle_err;
      if (send && send_last) begin
        closed[read_buffer] <= '0;
        buffer_err[read_buffer] <= 1'b0;
        read_buffer <= following(read_buffer);
        beat <= '0;
        sequence_number <= sequence_number + 4'd1;
      end else if (send) begin
        beat <= beat + 3'd1;
      end
      if (out_free) begin
        res_valid <= send;
        res_last <= send && send_last;
      end
    end
  end

  // The beat index runs to 7, so the two words past the last beat read 0.
  logic [7:0][119:0] beat_word;

  always_comb begin
    beat_word = '0;
    for (int n = 0; n < BEATS; n++) begin
      beat_word[n] = {value[read_buffer][3 * n + 2], value[read_buffer][3 * n + 1], value[read_buffer][3 * n]};
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      res_data <= {buffer_err[read_buffer], beat, sequence_number, beat_word[beat]};
    end
  end

  assign credit_return = res_valid && res_ready && res_last;

  // ACTIVITY
  assign active = any_close | (|closed) | res_valid | error_set;

endmodule
