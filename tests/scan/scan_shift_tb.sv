// Scan shift through every chain of the stitched netlist, checked at scan_out and at every flop.
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 1024;
  localparam int EXTRA = 64;                // shifted past the longest chain
  localparam int SNAPSHOTS = 8;             // last shifts after which every flop is probed
  localparam real PERIOD = 10.0;            // tester clock, 100 MHz

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;

  // STREAM INPUTS
  logic smp_valid = 1'b0;
  logic smp_last = 1'b0;
  logic [95:0] smp_data = '0;
  logic chn_valid = 1'b0;
  logic chn_last = 1'b0;
  logic [383:0] chn_data = '0;
  logic llr_valid = 1'b0;
  logic llr_last = 1'b0;
  logic [191:0] llr_data = '0;
  logic [7:0] llr_mod = '0;
  logic res_ready = 1'b0;

  // AHB INPUTS
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 1'b0;
  logic [2:0] hsize = '0;
  logic [31:0] hwdata = '0;
  logic hready = 1'b1;

  // TEST INPUTS
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [15:0] scan_in = '0;

  // OUTPUTS
  wire smp_ready;
  wire chn_ready;
  wire llr_ready;
  wire res_valid;
  wire res_last;
  wire [127:0] res_data;
  wire hreadyout;
  wire [31:0] hrdata;
  wire hresp;
  wire [15:0] scan_out;

  matlock_nce dut (.*);

  // TESTER CLOCK
  // Both clock ports take the same edge in shift mode.
  always begin
    #(PERIOD / 2);
    clk = ~clk;
    hclk = clk;
  end

  // CHAINS
  int chain_length [CHAINS];
  bit chain_inverts [CHAINS];
  bit pattern [CHAINS][MAX_LENGTH + EXTRA];
  int shifts;
  int edges;
  int errors = 0;
  int checked = 0;

  // The flop at a position holds the bit shifted in that many edges before the last one, inverted as the
  // stitch step traced it from scan_in. Several snapshots tell apart two flops that one random bit would not.
  task automatic probe_flop(input int chain, input int position, input logic inverts, input logic value);
    logic expected;
    expected = pattern[chain][edges - 1 - position] ^ inverts;
    checked++;
    if (value !== expected) begin
      if (errors < 20) begin
        $display("chain %0d flop %0d holds %b, expected %b", chain, position, value, expected);
      end
      errors++;
    end
  endtask

  `include "scan_probes.svh"

  initial begin
    int seed;
    int shortest;
    int longest;
    int leaving;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    set_chains();
    shortest = MAX_LENGTH;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_length[chain] < 1 || chain_length[chain] > MAX_LENGTH) begin
        $fatal(1, "chain %0d has %0d flops, outside 1 to %0d", chain, chain_length[chain], MAX_LENGTH);
      end
      shortest = chain_length[chain] < shortest ? chain_length[chain] : shortest;
      longest = chain_length[chain] > longest ? chain_length[chain] : longest;
    end
    shifts = longest + EXTRA;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < shifts; bit_index++) begin
        pattern[chain][bit_index] = $urandom_range(1);
      end
    end

    // SHIFT
    // The input changes at the falling edge and the output is sampled just before it, after the rising edge
    // has moved every chain by one flop.
    for (int edge_index = 0; edge_index < shifts; edge_index++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][edge_index];
      end
      @(posedge clk);
      edges = edge_index + 1;
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        leaving = edge_index - chain_length[chain] + 1;
        if (leaving >= 0) begin
          checked++;
          if (scan_out[chain] !== (pattern[chain][leaving] ^ chain_inverts[chain])) begin
            if (errors < 20) begin
              $display("scan_out[%0d] at shift %0d is %b, expected %b", chain, edge_index, scan_out[chain],
                       pattern[chain][leaving] ^ chain_inverts[chain]);
            end
            errors++;
          end
        end
      end
      if (edges > shifts - SNAPSHOTS) begin
        probe_flops();
      end
    end

    if (errors == 0) begin
      $display("scan shift: %0d chains, %0d to %0d flops, %0d shifts, every flop probed after the last %0d, %0d checks passed",
               CHAINS, shortest, longest, shifts, SNAPSHOTS, checked);
    end else begin
      $error("scan shift: %0d of %0d checks failed", errors, checked);
    end
    $finish;
  end

endmodule
