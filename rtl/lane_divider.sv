module lane_divider (
  input  logic             gated_clk,
  input  logic             rst_n,

  input  logic             start,
  input  logic             parity,
  input  logic [25:0]      variance,
  input  logic [29:0]      prediction,
  input  logic             valid,
  input  logic [23:0]      sample,

  output logic             busy,
  output logic             done,

  output logic [1:0][23:0] recip_mantissa,
  output logic [1:0][4:0]  recip_length,
  output logic [1:0][24:0] innovation,
  output logic [1:0]       channel_valid
);

  typedef enum logic [1:0] {
    IDLE,
    NORMALIZE,
    DIVIDE,
    FINISH
  } state_t;

  state_t      state;
  logic        parity_q;
  logic [25:0] divisor;
  logic [4:0]  length;
  logic [26:0] remainder;
  logic [23:0] quotient;
  logic [4:0]  count;

  logic [26:0] difference;
  logic        fits;

  assign difference = remainder - {1'b0, divisor};
  assign fits = (remainder >= {1'b0, divisor});

  assign busy = (state != IDLE);
  assign done = (state == FINISH);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      parity_q <= 1'b0;
      count <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= NORMALIZE;
            parity_q <= parity;
          end
        end
        NORMALIZE: begin
          if (divisor[25] || length == 5'd1) begin
            state <= DIVIDE;
            count <= 5'd23;
          end
        end
        DIVIDE: begin
          count <= count - 5'd1;
          if (count == '0) begin
            state <= FINISH;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Sn = S << (26 - L), then 24 restoring steps of 2^48 / Sn
  always_ff @(posedge gated_clk) begin
    case (state)
      IDLE: begin
        divisor <= (variance == '0) ? 26'd1 : variance;
        length <= 5'd26;
      end
      NORMALIZE: begin
        if (!divisor[25] && length != 5'd1) begin
          divisor <= divisor << 1;
          length <= length - 5'd1;
        end
        remainder <= 27'h2000000;
        quotient <= '0;
      end
      DIVIDE: begin
        remainder <= (fits ? difference : remainder) << 1;
        quotient <= {quotient[22:0], fits};
      end
      default: begin
      end
    endcase
  end

  // channel start values, written into the set of the channel's parity
  logic signed [30:0] error;
  logic [24:0]        error_sat;

  assign error = 31'($signed(sample)) - 31'($signed(prediction));
  assign error_sat = (error > 31'sd16777215) ? 25'h0ffffff
                   : (error < -31'sd16777216) ? 25'h1000000
                   : error[24:0];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_valid <= '0;
    end else if (done) begin
      channel_valid[parity_q] <= valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (done) begin
      recip_mantissa[parity_q] <= quotient[23] ? 24'h7fffff : quotient;
      recip_length[parity_q] <= length;
      innovation[parity_q] <= valid ? error_sat : '0;
    end
  end

endmodule
