// Four-state check that no control output of the block is unknown after reset.
`ifndef RESET_ID
`define RESET_ID 32'h4E43_4501
`endif

module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_WEIGHT = 12'h100;
  localparam logic [31:0] ID_VALUE = `RESET_ID;   // release 1.2; the ECO's run defines 32'h4E43_4502
  localparam int AHB_TIMEOUT = 200;       // hclk cycles for one data phase
  localparam int CORE_RESET_TRIES = 40;   // STATUS reads before the core must answer OKAY
  localparam real DRIVE_DELAY_NS = 0.2;   // inputs change this long after the hclk edge

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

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
  logic res_ready = 1'b1;

  // AHB INPUTS
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic hready;

  // TEST INPUTS
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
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

  // The block is the only slave on its bus, so the bus's hready is its own hreadyout.
  assign hready = hreadyout;

  matlock_nce dut (.*);

  always #0.452 clk = ~clk;
  always #1.25 hclk = ~hclk;

  // CONTROL OUTPUT WATCH
  int errors = 0;
  bit watching = 1'b0;
  string phase = "power-up reset";

  function automatic bit control_unknown();
    return $isunknown({smp_ready, chn_ready, llr_ready, res_valid, res_last, hreadyout, hresp, scan_out});
  endfunction

  task automatic report_unknown(input string clock);
    errors++;
    if (errors <= 20) begin
      $display("%0t, %s, %s edge: unknown control output: smp_ready=%b chn_ready=%b llr_ready=%b res_valid=%b res_last=%b hreadyout=%b hresp=%b scan_out=%h",
               $realtime, phase, clock, smp_ready, chn_ready, llr_ready, res_valid, res_last, hreadyout, hresp,
               scan_out);
    end
  endtask

  always @(negedge clk) begin
    if (watching && control_unknown()) begin
      report_unknown("clk");
    end
  end

  always @(negedge hclk) begin
    if (watching && control_unknown()) begin
      report_unknown("hclk");
    end
  end

  task automatic fail(input string message);
    errors++;
    $display("%0t, %s: %s", $realtime, phase, message);
  endtask

  // No stream port may take or offer a beat while the core is in reset.
  task automatic expect_streams_closed();
    if ({smp_ready, chn_ready, llr_ready, res_valid} !== 4'b0000) begin
      fail($sformatf("core in reset: smp_ready=%b chn_ready=%b llr_ready=%b res_valid=%b", smp_ready, chn_ready,
                     llr_ready, res_valid));
    end
  endtask

  // AHB
  // Every task starts and ends just after a rising hclk edge. The address phase is driven at once, so a caller
  // that releases hresetn in the same step has the access in the first cycle after the reset.
  task automatic hclk_step(input int cycles = 1);
    repeat (cycles) @(posedge hclk);
    #(DRIVE_DELAY_NS);
  endtask

  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output logic error);
    int waited = 0;

    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = 3'd2;
    hclk_step();

    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = write_data;
    forever begin
      @(negedge hclk);
      if (hreadyout === 1'b1) begin
        break;
      end
      waited++;
      if (waited > AHB_TIMEOUT) begin
        fail($sformatf("AHB %h: no end of the data phase after %0d hclk cycles", address, AHB_TIMEOUT));
        break;
      end
    end
    read_data = hrdata;
    error = hresp;
    hclk_step();
    hwdata = '0;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    logic error;

    ahb_access(1'b0, address, '0, data, error);
    if (error !== 1'b0) begin
      fail($sformatf("read of %s (%h) answered ERROR", what, address));
    end else if (data !== expected) begin
      fail($sformatf("read of %s (%h) gave %h, expected %h", what, address, data, expected));
    end
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input string what);
    logic [31:0] unused;
    logic error;

    ahb_access(1'b1, address, data, unused, error);
    if (error !== 1'b0) begin
      fail($sformatf("write of %h to %s (%h) answered ERROR", data, what, address));
    end
  endtask

  // The core answers ERROR while it is in reset as seen from hclk, so STATUS is polled until it reads OKAY.
  task automatic wait_core_ready();
    logic [31:0] data;
    logic error;

    for (int i = 0; i < CORE_RESET_TRIES; i++) begin
      ahb_access(1'b0, ADDR_STATUS, '0, data, error);
      if (error === 1'b0) begin
        return;
      end
    end
    fail($sformatf("STATUS still answers ERROR after %0d reads", CORE_RESET_TRIES));
  endtask

  function automatic logic [31:0] weight_reset(input int index);
    return 32'(128 - 4 * index);
  endfunction

  // SEQUENCE
  initial begin
    // POWER-UP, BOTH RESETS FROM UNKNOWN
    // The watch starts once both resets have reached every flop and stays on to the end.
    $timeformat(-9, 3, " ns", 12);
    hclk_step(8);
    watching = 1'b1;
    if (control_unknown()) begin
      report_unknown("reset");
    end
    expect_streams_closed();
    hresetn = 1'b1;
    @(posedge clk);
    rst_n = 1'b1;
    phase = "idle after power-up";
    repeat (40) @(posedge clk);
    hclk_step(30);

    // REGISTERS AFTER POWER-UP
    phase = "accesses after power-up";
    expect_read(ADDR_ID, ID_VALUE, "ID");
    expect_read(ADDR_WEIGHT + 12'(4 * 5), weight_reset(5), "WEIGHT[5]");
    expect_write(ADDR_WEIGHT + 12'(4 * 5), 32'h33, "WEIGHT[5]");
    expect_read(ADDR_WEIGHT + 12'(4 * 5), 32'h33, "WEIGHT[5]");
    hclk_step(10);

    // FABRIC RESET ALONE, BUS IDLE
    phase = "hresetn alone";
    hresetn = 1'b0;
    hclk_step(4);
    if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
      fail($sformatf("hresetn low: hreadyout %b hresp %b", hreadyout, hresp));
    end
    hresetn = 1'b1;
    expect_read(ADDR_ID, ID_VALUE, "ID in the first cycle after hresetn");
    expect_read(ADDR_WEIGHT + 12'(4 * 5), 32'h33, "WEIGHT[5] after hresetn");
    hclk_step(30);

    // CORE RESET ALONE, AFTER A COMPLETED WRITE
    // Accesses toggle the request, so a replay shows only if the write leaves the toggle set. A fabric reset
    // clears it, and the write is the first core access after one.
    phase = "rst_n alone after a write";
    hresetn = 1'b0;
    hclk_step(4);
    hresetn = 1'b1;
    hclk_step(4);
    expect_write(ADDR_WEIGHT + 12'(4 * 7), 32'h5A, "WEIGHT[7]");
    hclk_step(4);
    #0.31;
    rst_n = 1'b0;
    repeat (6) @(posedge clk);
    #0.17;
    expect_streams_closed();
    rst_n = 1'b1;
    repeat (40) @(posedge clk);
    hclk_step();
    wait_core_ready();
    expect_read(ADDR_WEIGHT + 12'(4 * 7), weight_reset(7), "WEIGHT[7] after rst_n");
    expect_read(ADDR_WEIGHT + 12'(4 * 5), weight_reset(5), "WEIGHT[5] after rst_n");
    hclk_step(30);

    // IDLE
    phase = "idle at the end";
    repeat (100) @(posedge clk);

    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed (%0d errors)", errors);
      $error("reset check failed");
    end
    $finish;
  end

endmodule
