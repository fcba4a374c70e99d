// Bundle buffer: six SRAMs holding two bundle slots, and the lane load.
module bundle_buffer #(
  parameter int LANES = 2
) (
  input  logic             clk,
  input  logic             rst,

  // LANE READ
  input  logic             read_valid,
  input  logic [7:0]       read_address,
  input  logic [1:0]       read_lane,
  input  logic             read_last,
  input  logic             read_err,

  // STREAM WRITES
  input  logic             smp_write,
  input  logic [7:0]       smp_address,
  input  logic [95:0]      smp_write_data,
  input  logic             chn_write,
  input  logic [7:0]       chn_address,
  input  logic [383:0]     chn_write_data,
  input  logic             soft_write,
  input  logic [7:0]       soft_address,
  input  logic [127:0]     soft_write_data,

  // LANE LOAD
  output logic [LANES-1:0] load,
  output logic [LANES-1:0] load_last,
  output logic [LANES-1:0] load_err,
  output logic [95:0]      rd_smp,
  output logic [383:0]     rd_chn,
  output logic [127:0]     rd_soft,

  output logic             active,
  output logic             busy
);

  // OPERATION REGISTERS
  // Each stream owns its SRAMs and writes only in write phases, so a read
  // never meets a write and needs no arbitration.
  logic         smp_ce;
  logic         smp_we;
  logic [7:0]   smp_addr;
  logic [95:0]  smp_wd;
  logic         chn_ce;
  logic         chn_we;
  logic [7:0]   chn_addr;
  logic [383:0] chn_wd;
  logic         soft_ce;
  logic         soft_we;
  logic [7:0]   soft_addr;
  logic [127:0] soft_wd;

  always_ff @(posedge clk) begin
    if (rst) begin
      smp_ce <= 1'b0;
      smp_we <= 1'b0;
      smp_addr <= '0;
      chn_ce <= 1'b0;
      chn_we <= 1'b0;
      chn_addr <= '0;
      soft_ce <= 1'b0;
      soft_we <= 1'b0;
      soft_addr <= '0;
    end else begin
      smp_ce <= read_valid | smp_write;
      smp_we <= smp_write;
      chn_ce <= read_valid | chn_write;
      chn_we <= chn_write;
      soft_ce <= read_valid | soft_write;
      soft_we <= soft_write;
      if (read_valid) begin
        smp_addr <= read_address;
        chn_addr <= read_address;
        soft_addr <= read_address;
      end else begin
        if (smp_write) begin
          smp_addr <= smp_address;
        end
        if (chn_write) begin
          chn_addr <= chn_address;
        end
        if (soft_write) begin
          soft_addr <= soft_address;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (smp_write) begin
      smp_wd <= smp_write_data;
    end
    if (chn_write) begin
      chn_wd <= chn_write_data;
    end
    if (soft_write) begin
      soft_wd <= soft_write_data;
    end
  end

  // MACROS
  sram_256x128 u_chn_ram0 (
    .clk(clk),
    .ce(chn_ce),
    .we(chn_we),
    .addr(chn_addr),
    .wdata(chn_wd[127:0]),
    .rdata(rd_chn[127:0])
  );

  sram_256x128 u_chn_ram1 (
    .clk(clk),
    .ce(chn_ce),
    .we(chn_we),
    .addr(chn_addr),
    .wdata(chn_wd[255:128]),
    .rdata(rd_chn[255:128])
  );

  sram_256x128 u_chn_ram2 (
    .clk(clk),
    .ce(chn_ce),
    .we(chn_we),
    .addr(chn_addr),
    .wdata(chn_wd[383:256]),
    .rdata(rd_chn[383:256])
  );

  sram_256x128 u_soft_ram (
    .clk(clk),
    .ce(soft_ce),
    .we(soft_we),
    .addr(soft_addr),
    .wdata(soft_wd),
    .rdata(rd_soft)
  );

  sram_256x64 u_smp_ram_lo (
    .clk(clk),
    .ce(smp_ce),
    .we(smp_we),
    .addr(smp_addr),
    .wdata(smp_wd[63:0]),
    .rdata(rd_smp[63:0])
  );

  sram_256x32 u_smp_ram_hi (
    .clk(clk),
    .ce(smp_ce),
    .we(smp_we),
    .addr(smp_addr),
    .wdata(smp_wd[95:64]),
    .rdata(rd_smp[95:64])
  );

  // LANE LOAD
  // The read data leaves the macros in the cycle after the read, and the lane
  // captures it at the end of that cycle.
  logic       reading;
  logic [1:0] reading_lane;
  logic       reading_last;
  logic       reading_err;
  logic       loading_last;
  logic       loading_err;

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      reading_lane <= '0;
      reading_last <= 1'b0;
      reading_err <= 1'b0;
      load <= '0;
      loading_last <= 1'b0;
      loading_err <= 1'b0;
    end else begin
      reading <= read_valid;
      reading_lane <= read_lane;
      reading_last <= read_last;
      reading_err <= read_err;
      for (int i = 0; i < LANES; i++) begin
        load[i] <= reading && reading_lane == 2'(i);
      end
      loading_last <= reading_last;
      loading_err <= reading_err;
    end
  end

  assign load_last = {LANES{loading_last}};
  assign load_err = {LANES{loading_err}};

  // ACTIVITY
  assign active = read_valid | smp_write | chn_write | soft_write | smp_ce | chn_ce | soft_ce
                | reading | (|load);
  assign busy = reading | (|load);

endmodule
