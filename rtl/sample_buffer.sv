module sample_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        run,
  input  logic        run_start,
  input  logic [4:0]  decim,
  input  logic        clearing,
  input  logic        frame_start,
  input  logic        frame_end,
  input  logic        cap_valid,
  input  logic [1:0]  cap_slot,
  input  logic [7:0]  cap_bits,
  input  logic [1:0]  lane_busy,
  input  logic [1:0]  lane_done,
  input  logic [3:0]  smp_channel0,
  input  logic [3:0]  smp_channel1,
  output logic        smp_start,
  output logic        smp_output,
  output logic [23:0] smp_sample0,
  output logic [23:0] smp_sample1,
  output logic        discard,
  output logic        busy,
  output logic [15:0] samples
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] FILL = 2'd1;
  localparam logic [1:0] FULL = 2'd2;
  localparam logic [1:0] PASS = 2'd3;

  logic [23:0] bank [2][32];
  logic [1:0]  state [2];
  logic [1:0]  bank_free;
  logic [1:0]  bank_full;
  logic [1:0]  bank_pass;
  logic        fill_bank;
  logic        next_bank;
  logic        pass_bank;
  logic [1:0]  done_seen;
  logic [1:0]  done_now;
  logic        start_ok;
  logic [3:0]  chan0;
  logic [3:0]  chan1;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_free[b] = (state[b] == FREE);
      bank_full[b] = (state[b] == FULL);
      bank_pass[b] = (state[b] == PASS);
    end
  end

  // a pass needs a full bank and two lanes that are neither busy nor clearing
  assign start_ok = run && !clearing && !(|bank_pass) && !(|lane_busy) && bank_full[next_bank];
  assign done_now = done_seen | lane_done;
  assign busy = |(bank_full | bank_pass);

  // bank states
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state[0] <= FREE;
      state[1] <= FREE;
      fill_bank <= 1'b0;
      next_bank <= 1'b0;
      pass_bank <= 1'b0;
      done_seen <= 2'b00;
      smp_start <= 1'b0;
      discard <= 1'b0;
    end else begin
      smp_start <= start_ok;
      discard <= 1'b0;

      if (frame_start) begin
        if (bank_free[0]) begin
          state[0] <= FILL;
          fill_bank <= 1'b0;
        end else if (bank_free[1]) begin
          state[1] <= FILL;
          fill_bank <= 1'b1;
        end else begin
          discard <= 1'b1;
        end
      end

      // a frame that ends while stopped is dropped and counted as lost
      if (frame_end && (state[fill_bank] == FILL)) begin
        state[fill_bank] <= run ? FULL : FREE;
        if (!run) begin
          discard <= 1'b1;
        end
        if (!bank_full[!fill_bank]) begin
          next_bank <= fill_bank;
        end
      end

      if (!run) begin
        for (int b = 0; b < 2; b++) begin
          if (bank_full[b]) begin
            state[b] <= FREE;
          end
        end
      end

      if (start_ok) begin
        state[next_bank] <= PASS;
        pass_bank <= next_bank;
        next_bank <= !next_bank;
      end

      if (|bank_pass) begin
        if (done_now == 2'b11) begin
          state[pass_bank] <= FREE;
          done_seen <= 2'b00;
        end else begin
          done_seen <= done_now;
        end
      end
    end
  end

  // sample banks
  // every capture shifts one bit of each ADC into channel 4k + slot of the filling bank
  // the eight channels of a bank and slot share one clock gate, which saves a hold mux on each of the 1536 bits
  // gates are opened during reset so that every simulator applies the reset value, even without a falling edge of rst_n
  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar s = 0; s < 4; s++) begin : g_slot
      logic        shift_enable;
      logic        shift_clk;
      logic [23:0] entry [8];

      assign shift_enable = !rst_n || (cap_valid && (state[b] == FILL) && (fill_bank == 1'(b)) && (cap_slot == 2'(s)));

      clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (shift_enable),
        .test_enable (test_mode),
        .gated_clk   (shift_clk)
      );

      always_ff @(posedge shift_clk or negedge rst_n) begin
        if (!rst_n) begin
          for (int k = 0; k < 8; k++) begin
            entry[k] <= 24'd0;
          end
        end else begin
          for (int k = 0; k < 8; k++) begin
            entry[k] <= {entry[k][22:0], cap_bits[k]};
          end
        end
      end

      for (genvar k = 0; k < 8; k++) begin : g_adc
        assign bank[b][4 * k + s] = entry[k];
      end
    end
  end

  // lane read ports
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chan0 <= 4'd0;
      chan1 <= 4'd0;
      smp_sample0 <= 24'd0;
      smp_sample1 <= 24'd0;
    end else begin
      chan0 <= smp_channel0;
      chan1 <= smp_channel1;
      smp_sample0 <= bank[pass_bank][{1'b0, chan0}];
      smp_sample1 <= bank[pass_bank][{1'b1, chan1}];
    end
  end

  // pass count and decimation
  // residues modulo 16, 9, 5, 7, 11 and 13 give n mod D for every D from 2 to 16 without a divider
  logic [3:0] mod16;
  logic [3:0] mod9;
  logic [2:0] mod5;
  logic [2:0] mod7;
  logic [3:0] mod11;
  logic [3:0] mod13;
  logic       by2;
  logic       by3;
  logic       by4;
  logic       by5;
  logic       by7;
  logic       by8;
  logic       by9;
  logic       by11;
  logic       by13;
  logic       by16;
  logic       output_pass;

  assign by2 = (mod16[0] == 1'b0);
  assign by4 = (mod16[1:0] == 2'd0);
  assign by8 = (mod16[2:0] == 3'd0);
  assign by16 = (mod16 == 4'd0);
  assign by3 = (mod9 == 4'd0) || (mod9 == 4'd3) || (mod9 == 4'd6);
  assign by9 = (mod9 == 4'd0);
  assign by5 = (mod5 == 3'd0);
  assign by7 = (mod7 == 3'd0);
  assign by11 = (mod11 == 4'd0);
  assign by13 = (mod13 == 4'd0);

  always_comb begin
    case (decim)
      5'd2: output_pass = by2;
      5'd3: output_pass = by3;
      5'd4: output_pass = by4;
      5'd5: output_pass = by5;
      5'd6: output_pass = by2 && by3;
      5'd7: output_pass = by7;
      5'd8: output_pass = by8;
      5'd9: output_pass = by9;
      5'd10: output_pass = by2 && by5;
      5'd11: output_pass = by11;
      5'd12: output_pass = by4 && by3;
      5'd13: output_pass = by13;
      5'd14: output_pass = by2 && by7;
      5'd15: output_pass = by3 && by5;
      default: output_pass = by16;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mod16 <= 4'd0;
      mod9 <= 4'd0;
      mod5 <= 3'd0;
      mod7 <= 3'd0;
      mod11 <= 4'd0;
      mod13 <= 4'd0;
      samples <= 16'd0;
      smp_output <= 1'b0;
    end else if (run_start) begin
      mod16 <= 4'd0;
      mod9 <= 4'd0;
      mod5 <= 3'd0;
      mod7 <= 3'd0;
      mod11 <= 4'd0;
      mod13 <= 4'd0;
      samples <= 16'd0;
    end else if (start_ok) begin
      smp_output <= output_pass;
      mod16 <= mod16 + 4'd1;
      mod9 <= (mod9 == 4'd8) ? 4'd0 : mod9 + 4'd1;
      mod5 <= (mod5 == 3'd4) ? 3'd0 : mod5 + 3'd1;
      mod7 <= (mod7 == 3'd6) ? 3'd0 : mod7 + 3'd1;
      mod11 <= (mod11 == 4'd10) ? 4'd0 : mod11 + 4'd1;
      mod13 <= (mod13 == 4'd12) ? 4'd0 : mod13 + 4'd1;
      samples <= samples + 16'd1;
    end
  end

endmodule
