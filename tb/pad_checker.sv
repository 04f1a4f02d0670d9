`timescale 1ns/1ps

module pad_checker (
  input logic        clk,
  input logic        rst_n,
  input logic        test_mode,
  input logic        adc_sclk,
  input logic        adc_fsync,
  input logic        res_clk,
  input logic [15:0] res_data,
  input logic        res_valid,
  input logic        res_sof,
  input logic        irq,
  input logic        bist_fail,
  input logic        spi_cs_n,
  input logic        spi_miso
);

  real     period_ns = 8.6956;
  realtime clk_rise = -1.0;
  logic    armed = 1'b0;
  int      errors = 0;
  int      reset_cycles = 0;
  int      deselected_cycles = 0;
  realtime sclk_fall = -1.0;
  realtime sclk_edge = -1.0;
  realtime res_clk_fall = -1.0;
  realtime res_clk_edge = -1.0;
  realtime reset_fall = -1.0;
  realtime fsync_rise = -1.0;

  task automatic fail(input string message);
    if (errors < 10)
      $display("BENCH ERROR pad rule at %0.3f us: %s", $realtime / 1000.0, message);
    errors = errors + 1;
  endtask

  function automatic logic near(input realtime a, input realtime b);
    return (a - b < 0.01) && (b - a < 0.01);
  endfunction

  // every output is 0 once the reset has acted
  always @(posedge clk) begin
    if (clk_rise >= 0.0)
      period_ns = $realtime - clk_rise;
    clk_rise = $realtime;
    if (rst_n === 1'b0) begin
      reset_cycles = reset_cycles + 1;
      if (reset_cycles >= 2) begin
        armed = 1'b1;
        if ((res_data & (test_mode ? 16'hff00 : 16'hffff)) !== 16'h0 || res_valid !== 1'b0 || res_sof !== 1'b0 || adc_fsync !== 1'b0)
          fail("result or frame pins not 0 in reset");
        if (irq !== 1'b0 || bist_fail !== 1'b0 || spi_miso !== 1'b0)
          fail("irq, bist_fail or spi_miso not 0 in reset");
      end
    end else begin
      reset_cycles = 0;
    end
    if (spi_cs_n === 1'b1)
      deselected_cycles = deselected_cycles + 1;
    else
      deselected_cycles = 0;
    if (armed && rst_n === 1'b1) begin
      if (bist_fail !== 1'b0)
        fail("bist_fail asserted with fault-free macros");
      if (deselected_cycles > 6 && spi_miso !== 1'b0)
        fail("spi_miso not 0 while spi_cs_n is high");
    end
  end

  always @(negedge rst_n) begin
    reset_fall = $realtime;
    sclk_edge = -1.0;
    res_clk_edge = -1.0;
    fsync_rise = -1.0;
  end

  // divided clocks keep their shape
  always @(adc_sclk) begin
    if (armed && rst_n === 1'b1 && sclk_edge >= 0.0 && !near($realtime - sclk_edge, 4.0 * period_ns))
      fail($sformatf("adc_sclk edge %0.3f ns after the previous one", $realtime - sclk_edge));
    sclk_edge = rst_n === 1'b1 ? $realtime : -1.0;
    if (adc_sclk === 1'b0)
      sclk_fall = $realtime;
  end

  always @(res_clk) begin
    if (armed && rst_n === 1'b1 && res_clk_edge >= 0.0 && !near($realtime - res_clk_edge, period_ns))
      fail($sformatf("res_clk edge %0.3f ns after the previous one", $realtime - res_clk_edge));
    res_clk_edge = rst_n === 1'b1 ? $realtime : -1.0;
    if (res_clk === 1'b0)
      res_clk_fall = $realtime;
  end

  // frame sync moves only with a falling adc_sclk, and is one adc_sclk cycle wide
  always @(adc_fsync) begin
    realtime changed;
    changed = $realtime;
    #0.001;
    if (armed && rst_n === 1'b1 && !near(reset_fall, changed)) begin
      if (!near(sclk_fall, changed))
        fail("adc_fsync changed away from a falling adc_sclk edge");
      if (adc_fsync === 1'b1)
        fsync_rise = changed;
      else if (fsync_rise >= 0.0 && !near(changed - fsync_rise, 8.0 * period_ns))
        fail($sformatf("adc_fsync high for %0.3f ns", changed - fsync_rise));
    end
  end

  // result pins move only with a falling res_clk; in test mode the low byte
  // of res_data carries the scan chain outputs
  logic [7:0] function_low;

  assign function_low = test_mode ? 8'h00 : res_data[7:0];

  always @(res_data[15:8] or function_low or res_valid or res_sof) begin
    realtime changed;
    changed = $realtime;
    #0.001;
    if (armed && rst_n === 1'b1 && !near(reset_fall, changed) && !near(res_clk_fall, changed))
      fail("res_data, res_valid or res_sof changed away from a falling res_clk edge");
  end

endmodule
