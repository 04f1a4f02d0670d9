`timescale 1ns/1ps

module spi_host (
  input  logic clk,
  output logic spi_sck,
  output logic spi_cs_n,
  output logic spi_mosi,
  input  logic spi_miso
);

  real     half_ns = 50.0;
  real     phase_ns = 0.1;
  int      half_cycles = 0;
  logic    selected = 1'b0;
  int      burst_edges = 0;
  realtime last_rise = 0.0;
  realtime address_rise = 0.0;

  initial begin
    spi_sck = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
  end

  task automatic setup(input real half, input real phase);
    half_ns = half;
    phase_ns = phase;
    half_cycles = 0;
  endtask

  // every spi_sck and spi_cs_n edge a fixed phase after a clk edge, so that the
  // slave samples each at a known clk edge
  task automatic setup_clocked(input int cycles, input real phase);
    half_cycles = cycles;
    phase_ns = phase;
  endtask

  task automatic half_bit();
    if (half_cycles > 0) begin
      repeat (half_cycles) @(posedge clk);
      #(phase_ns);
    end else begin
      #(half_ns);
    end
  endtask

  task automatic transfer(input logic [23:0] frame, input logic hold, output logic [15:0] data);
    transfer_bits(frame, 24, hold, data);
  endtask

  // select is aligned to a core clock edge so that the phase offset sets
  // where the slave's synchronizers see each edge; with fewer than 24 bits
  // the deselect that follows aborts the transaction
  task automatic transfer_bits(input logic [23:0] frame, input int bits, input logic hold, output logic [15:0] data);
    data = '0;
    if (!selected) begin
      @(posedge clk);
      #(phase_ns);
      spi_cs_n = 1'b0;
      selected = 1'b1;
      burst_edges = 0;
    end
    for (int i = 23; i >= 24 - bits; i--) begin
      spi_mosi = frame[i];
      half_bit();
      spi_sck = 1'b1;
      last_rise = $realtime;
      if (i == 16)
        address_rise = $realtime;
      burst_edges = burst_edges + 1;
      if (i < 16)
        data[i] = spi_miso;
      half_bit();
      spi_sck = 1'b0;
    end
    if (!hold) begin
      half_bit();
      spi_cs_n = 1'b1;
      spi_mosi = 1'b0;
      selected = 1'b0;
      repeat (3) half_bit();
    end
  endtask

endmodule
