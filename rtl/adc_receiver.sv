module adc_receiver (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       run,
  input  logic       sample_tick,
  input  logic [7:0] adc_data,
  output logic       adc_sclk,
  output logic       adc_fsync,
  output logic       frame_start,
  output logic       frame_end,
  output logic       cap_valid,
  output logic [1:0] cap_slot,
  output logic [7:0] cap_bits,
  output logic       tick_overrun
);

  logic [2:0] phase;
  logic       sclk_rise;
  logic       sclk_fall;
  logic       tick_sync;
  logic       tick_last;
  logic       tick_rise;
  logic       pending;
  logic       active;
  logic       accept;
  logic       launch;
  logic [1:0] rise_count;
  logic [4:0] bit_index;
  logic [1:0] slot;
  logic       capture_en;
  logic       last_bit;

  // bit clock divider
  // the clk edge that ends phase 7 raises adc_sclk, the one that ends phase 3 lowers it
  assign sclk_rise = (phase == 3'd7);
  assign sclk_fall = (phase == 3'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 3'd4;
      adc_sclk <= 1'b0;
    end else begin
      phase <= phase + 3'd1;
      adc_sclk <= (phase == 3'd7) || (phase < 3'd3);
    end
  end

  // frame request
  sync_2ff u_tick_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (sample_tick),
    .q     (tick_sync)
  );

  assign tick_rise = tick_sync && !tick_last;
  assign accept = tick_rise && run && !pending && !active;
  assign launch = sclk_fall && pending && run;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_last <= 1'b0;
      pending <= 1'b0;
      tick_overrun <= 1'b0;
    end else begin
      tick_last <= tick_sync;
      tick_overrun <= tick_rise && run && (pending || active);
      if (accept) begin
        pending <= 1'b1;
      end else if (sclk_fall || !run) begin
        pending <= 1'b0;
      end
    end
  end

  // frame sequence
  // fsync is launched with the falling edge F(-1) and dropped at F0
  assign capture_en = active && (rise_count == 2'd2) && (phase == 3'd2);
  assign last_bit = (slot == 2'd3) && (bit_index == 5'd23);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adc_fsync <= 1'b0;
      frame_start <= 1'b0;
      active <= 1'b0;
      rise_count <= 2'd0;
      bit_index <= 5'd0;
      slot <= 2'd0;
    end else begin
      frame_start <= launch;
      if (sclk_fall) begin
        adc_fsync <= launch;
      end
      if (launch) begin
        active <= 1'b1;
        rise_count <= 2'd0;
        bit_index <= 5'd0;
        slot <= 2'd0;
      end else if (active) begin
        if (sclk_rise && (rise_count != 2'd2)) begin
          rise_count <= rise_count + 2'd1;
        end
        if (capture_en) begin
          if (bit_index == 5'd23) begin
            bit_index <= 5'd0;
            slot <= slot + 2'd1;
          end else begin
            bit_index <= bit_index + 5'd1;
          end
          if (last_bit) begin
            active <= 1'b0;
          end
        end
      end
    end
  end

  // capture registers
  // adc_data is sampled three cycles after the rising edge of adc_sclk, the pad paths are multicycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_valid <= 1'b0;
      cap_slot <= 2'd0;
      cap_bits <= 8'd0;
      frame_end <= 1'b0;
    end else begin
      cap_valid <= capture_en;
      frame_end <= capture_en && last_bit;
      if (capture_en) begin
        cap_slot <= slot;
        cap_bits <= adc_data;
      end
    end
  end

  capture_phase : assert property (@(posedge clk) disable iff (!rst_n) capture_en |-> (phase == 3'd2) && adc_sclk);

endmodule
