`timescale 1ns/1ps

module adc_model #(
  parameter int INDEX = 0,
  parameter int MAX_FRAMES = 128
) (
  input  logic rst_n,
  input  logic adc_sclk,
  input  logic adc_fsync,
  output logic adc_data
);

  logic [23:0] samples [0:MAX_FRAMES*32-1];
  realtime     last_launch_edge [0:MAX_FRAMES-1];
  int          frame_count = 0;
  int          frames_loaded = 0;
  int          frame = 0;
  int          bit_index = 0;
  logic        active = 1'b0;
  logic        armed = 1'b0;
  logic [95:0] shift = '0;
  int          errors = 0;

  initial begin
    adc_data = 1'b0;
    for (int f = 0; f < MAX_FRAMES; f++)
      last_launch_edge[f] = 0.0;
  end

  // the chip's outputs mean nothing before its first reset has acted
  always @(posedge rst_n)
    armed = 1'b1;

  task automatic load(input string path, input int frames);
    $readmemh(path, samples);
    frames_loaded = frames;
  endtask

  // launch after 12 ns clock-to-out, as the part does
  task automatic launch(input logic value);
    fork
      begin
        #12.0;
        adc_data = value;
      end
    join_none
  endtask

  always @(posedge adc_sclk) begin
    if (active) begin
      if (bit_index < 96) begin
        launch(shift[95 - bit_index]);
        if (bit_index == 95)
          last_launch_edge[frame] = $realtime;
        bit_index = bit_index + 1;
      end else begin
        active = 1'b0;
        launch(1'b0);
      end
    end
    if (armed && rst_n === 1'b1 && adc_fsync === 1'b1) begin
      frame = frame_count;
      frame_count = frame_count + 1;
      if (frame >= frames_loaded) begin
        $display("BENCH ERROR adc %0d: frame %0d requested, case data has %0d", INDEX, frame, frames_loaded);
        errors = errors + 1;
        frame = MAX_FRAMES - 1;
        shift = '0;
      end else begin
        for (int c = 0; c < 4; c++)
          shift[95 - 24*c -: 24] = samples[frame*32 + INDEX*4 + c];
      end
      active = 1'b1;
      bit_index = 0;
    end
  end

endmodule
