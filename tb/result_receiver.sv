`timescale 1ns/1ps

module result_receiver #(
  parameter int MAX_WORDS = 24 * 6144,
  parameter int MAX_SETS = 24
) (
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        res_clk,
  input  logic [15:0] res_data,
  input  logic        res_valid,
  input  logic        res_sof
);

  localparam int SET_WORDS = 6144;

  logic [15:0] expected [0:MAX_WORDS-1];
  realtime     lane_start [0:MAX_SETS-1][0:1];
  int          words_expected = 0;
  int          received = 0;
  int          errors = 0;
  int          aborted = 0;
  int          held = 0;
  logic [15:0] last_word = '0;
  string       run_name = "";

  initial begin
    for (int s = 0; s < MAX_SETS; s++) begin
      lane_start[s][0] = 0.0;
      lane_start[s][1] = 0.0;
    end
  end

  task automatic load(input string path, input int words, input string name);
    if (words > 0)
      $readmemh(path, expected);
    words_expected = words;
    run_name = name;
  endtask

  function automatic string describe(input int index);
    int set, offset, phasor, channel, bin, lane;
    set = index / SET_WORDS;
    offset = index % SET_WORDS;
    phasor = offset / 3;
    lane = phasor % 2;
    channel = (phasor / 2) / 64 + 16 * lane;
    bin = (phasor / 2) % 64;
    return $sformatf("run %s set %0d word %0d (channel %0d bin %0d word %0d)",
                     run_name, set, offset, channel, bin, offset % 3);
  endfunction

  // a reset drops the rest of a set in flight
  always @(negedge rst_n) begin
    last_word = '0;
    if (received % SET_WORDS != 0) begin
      received = (received / SET_WORDS + 1) * SET_WORDS;
      aborted = aborted + 1;
    end
  end

  // between words res_data keeps the last word sent, or 0 after reset; in test mode
  // its low byte carries the scan outputs
  always @(posedge res_clk) begin
    logic [15:0] compared;
    compared = test_mode ? 16'hff00 : 16'hffff;
    if (rst_n === 1'b1 && res_valid === 1'b0) begin
      held = held + 1;
      if ((res_data & compared) !== (last_word & compared)) begin
        if (errors < 10)
          $display("BENCH ERROR run %s: res_data is %04h between words, the last word sent was %04h", run_name, res_data, last_word);
        errors = errors + 1;
      end
    end
    if (rst_n === 1'b1 && res_valid === 1'b1)
      last_word = res_data;
  end

  always @(posedge res_clk) begin
    if (rst_n === 1'b1 && res_valid === 1'b1) begin
      if (received >= words_expected) begin
        if (errors < 10)
          $display("BENCH ERROR run %s: unexpected result word %04h after %0d expected words", run_name, res_data, words_expected);
        errors = errors + 1;
      end else begin
        if (res_sof !== (received % SET_WORDS == 0)) begin
          if (errors < 10)
            $display("BENCH ERROR %s: res_sof is %b", describe(received), res_sof);
          errors = errors + 1;
        end
        if (res_data !== expected[received]) begin
          if (errors < 10)
            $display("BENCH ERROR %s: expected %04h, got %04h", describe(received), expected[received], res_data);
          errors = errors + 1;
        end
        if (received / SET_WORDS < MAX_SETS) begin
          if (received % SET_WORDS == 0)
            lane_start[received / SET_WORDS][0] = $realtime;
          if (received % SET_WORDS == 3)
            lane_start[received / SET_WORDS][1] = $realtime;
        end
        received = received + 1;
      end
    end else if (rst_n === 1'b1 && res_sof === 1'b1) begin
      if (errors < 10)
        $display("BENCH ERROR run %s: res_sof without res_valid after word %0d", run_name, received);
      errors = errors + 1;
    end
  end

endmodule
