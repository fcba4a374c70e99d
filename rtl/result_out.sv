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
  logic [BUFFERS-1:0]             fill_buffer;  // one-hot
  logic [2:0]                     fill_age;     // cycles since the bundle's first close
  logic                           any_close;
  logic                           filled;
  logic                           bundle_err;
  logic [17:0]                    fill_closed;
  logic                           fill_err;

  // The buffer pointers are one-hot, so no index can fall outside the three
  // buffers.
  always_comb begin
    fill_closed = '0;
    fill_err = 1'b0;
    for (int b = 0; b < BUFFERS; b++) begin
      fill_closed = fill_closed | (fill_buffer[b] ? closed[b] : '0);
      fill_err = fill_err | (fill_buffer[b] & buffer_err[b]);
    end
  end

  assign any_close = |close_valid;
  assign filled = any_close && (&(fill_closed | close_valid));
  assign bundle_err = fill_err || (any_close && close_err);

  always_ff @(posedge clk) begin
    for (int b = 0; b < BUFFERS; b++) begin
      for (int k = 0; k < 18; k++) begin
        if (fill_buffer[b] && close_valid[k]) begin
          value[b][k] <= close_value[k];
        end
      end
    end
  end

  // SEND
  // The accumulator closes the slots of a bundle in the term stage's fixed
  // order within eight cycles. Beat 0 leaves four cycles after the first
  // close, which lets the others follow one per cycle. A beat whose slots
  // are still open waits.
  logic [BUFFERS-1:0] read_buffer;   // one-hot
  logic [17:0]        read_closed;
  logic               read_err;
  logic [17:0][39:0]  read_value;
  logic [2:0] beat;
  logic [3:0] sequence_number;
  logic       out_free;
  logic [7:0] beat_ready;
  logic       start;
  logic       send;
  logic       send_last;

  always_comb begin
    read_closed = '0;
    read_err = 1'b0;
    read_value = '0;
    for (int b = 0; b < BUFFERS; b++) begin
      read_closed = read_closed | (read_buffer[b] ? closed[b] : '0);
      read_err = read_err | (read_buffer[b] & buffer_err[b]);
      read_value = read_value | (read_buffer[b] ? value[b] : '0);
    end
  end

  always_comb begin
    beat_ready = '0;
    for (int n = 0; n < BEATS; n++) begin
      beat_ready[n] = &read_closed[3 * n +: 3];
    end
  end

  assign out_free = !res_valid || res_ready;
  assign start = &read_closed || (read_buffer == fill_buffer && fill_age >= 3'(START));
  assign send = out_free && beat_ready[beat] && (beat != 3'd0 || start);
  assign send_last = beat == 3'(BEATS - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      closed <= '0;
      buffer_err <= '0;
      fill_buffer <= BUFFERS'(1);
      fill_age <= '0;
      bundles <= '0;
      error_set <= 1'b0;
      read_buffer <= BUFFERS'(1);
      beat <= '0;
      sequence_number <= '0;
      res_valid <= 1'b0;
      res_last <= 1'b0;
    end else begin
      for (int b = 0; b < BUFFERS; b++) begin
        if (fill_buffer[b]) begin
          closed[b] <= closed[b] | close_valid;
          buffer_err[b] <= bundle_err;
        end
      end
      if (filled) begin
        fill_buffer <= {fill_buffer[BUFFERS-2:0], fill_buffer[BUFFERS-1]};
        bundles <= bundles + 16'd1;
      end
      if (filled || !(|fill_closed)) begin
        fill_age <= 3'(any_close && !filled);
      end else if (fill_age != 3'd7) begin
        fill_age <= fill_age + 3'd1;
      end
      error_set <= filled && bundle_err;
      if (send && send_last) begin
        for (int b = 0; b < BUFFERS; b++) begin
          if (read_buffer[b]) begin
            closed[b] <= '0;
            buffer_err[b] <= 1'b0;
          end
        end
        read_buffer <= {read_buffer[BUFFERS-2:0], read_buffer[BUFFERS-1]};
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
      beat_word[n] = {read_value[3 * n + 2], read_value[3 * n + 1], read_value[3 * n]};
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      res_data <= {read_err, beat, sequence_number, beat_word[beat]};
    end
  end

  assign credit_return = res_valid && res_ready && res_last;

  // ACTIVITY
  assign active = any_close | (|closed) | res_valid | error_set;

endmodule
