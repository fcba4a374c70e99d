module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [256];

  // The array starts at random values, as in silicon, so that a read before the first write of a word gives data.
  initial begin
    for (int word = 0; word < 256; word++) begin
      for (int part = 0; part < 4; part++) begin
        memory[word][32 * part +: 32] = $urandom;
      end
    end
    rd_out = '0;
  end

  // rd_out keeps the last word read through write and idle cycles, as the macro's output latch would, where the
  // verification model drives X. Unknown controls still corrupt the array, and a later read of a lost word gives X.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && (^{addr_in, we_in}) !== 1'bx) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= memory[addr_in];
      end
    end else if (ce_in !== 1'b0) begin
      for (int i = 0; i < 256; i++) begin
        memory[i] <= 'x;
      end
    end
  end

  // Sampled on the bench's clock, because the macro's own clock stops behind its gate when idle.
  always @(posedge power_tb.clk) begin
    if (power_tb.in_window && $isunknown(rd_out)) begin
      power_tb.sram_unknown_cycles++;
    end
  end

endmodule

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [63:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [63:0] memory [256];

  // The array starts at random values, as in silicon, so that a read before the first write of a word gives data.
  initial begin
    for (int word = 0; word < 256; word++) begin
      for (int part = 0; part < 2; part++) begin
        memory[word][32 * part +: 32] = $urandom;
      end
    end
    rd_out = '0;
  end

  // rd_out keeps the last word read through write and idle cycles, as the macro's output latch would, where the
  // verification model drives X. Unknown controls still corrupt the array, and a later read of a lost word gives X.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && (^{addr_in, we_in}) !== 1'bx) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= memory[addr_in];
      end
    end else if (ce_in !== 1'b0) begin
      for (int i = 0; i < 256; i++) begin
        memory[i] <= 'x;
      end
    end
  end

  // Sampled on the bench's clock, because the macro's own clock stops behind its gate when idle.
  always @(posedge power_tb.clk) begin
    if (power_tb.in_window && $isunknown(rd_out)) begin
      power_tb.sram_unknown_cycles++;
    end
  end

endmodule

module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [31:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [31:0] memory [256];

  // The array starts at random values, as in silicon, so that a read before the first write of a word gives data.
  initial begin
    for (int word = 0; word < 256; word++) begin
      for (int part = 0; part < 1; part++) begin
        memory[word][32 * part +: 32] = $urandom;
      end
    end
    rd_out = '0;
  end

  // rd_out keeps the last word read through write and idle cycles, as the macro's output latch would, where the
  // verification model drives X. Unknown controls still corrupt the array, and a later read of a lost word gives X.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && (^{addr_in, we_in}) !== 1'bx) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= memory[addr_in];
      end
    end else if (ce_in !== 1'b0) begin
      for (int i = 0; i < 256; i++) begin
        memory[i] <= 'x;
      end
    end
  end

  // Sampled on the bench's clock, because the macro's own clock stops behind its gate when idle.
  always @(posedge power_tb.clk) begin
    if (power_tb.in_window && $isunknown(rd_out)) begin
      power_tb.sram_unknown_cycles++;
    end
  end

endmodule
