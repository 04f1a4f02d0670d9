module bist_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [1:0]  lane_ready,
  input  logic [4:0]  lane_fail0,
  input  logic [4:0]  lane_fail1,
  output logic        bist_en,
  output logic        bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [8:0]  bist_addr,
  output logic        bist_data,
  output logic        bist_cmp,
  output logic        running,
  output logic        done,
  output logic [9:0]  fail_flags,
  output logic [15:0] cycles,
  output logic        bist_fail
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] ENTER = 3'd1;
  localparam logic [2:0] MARCH = 3'd2;
  localparam logic [2:0] DRAIN = 3'd3;
  localparam logic [2:0] LEAVE = 3'd4;

  // the lane needs five cycles from a command at its ports to a set fail flag at its outputs
  localparam logic [3:0] DRAIN_CYCLES = 4'd8;
  // bist_en low is followed by two cycles before A_BIST_EN drops in the lanes
  localparam logic [3:0] LEAVE_CYCLES = 4'd4;

  logic [2:0] state;
  logic [2:0] element;
  logic [8:0] word;
  logic       second_op;
  logic [3:0] guard;
  logic       finished;
  logic       single_op;
  logic       is_write;
  logic       last_op;
  logic       descending;

  // march c- elements
  // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  assign single_op = (element == 3'd0) || (element == 3'd5);
  assign is_write = (element == 3'd0) || (second_op && !single_op);
  assign last_op = single_op || second_op;
  assign descending = (element == 3'd3) || (element == 3'd4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      element <= 3'd0;
      word <= 9'd0;
      second_op <= 1'b0;
      guard <= 4'd0;
      bist_en <= 1'b0;
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= 9'd0;
      bist_data <= 1'b0;
      bist_cmp <= 1'b0;
      running <= 1'b0;
      done <= 1'b0;
      finished <= 1'b0;
      fail_flags <= 10'd0;
      cycles <= 16'd0;
      bist_fail <= 1'b0;
    end else begin
      done <= 1'b0;
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_cmp <= 1'b0;
      bist_fail <= finished && (|fail_flags);
      // cycles counts the edges after the one at which the start write takes effect, up to and including the
      // one at which the register interface sets BIST done: the start reaches this block one edge after that
      // write (counted by the 1 loaded below) and done one edge before the interface sets its status bit
      if (running || done) begin
        cycles <= cycles + 16'd1;
      end

      case (state)
        IDLE: begin
          if (start) begin
            state <= ENTER;
            bist_en <= 1'b1;
            running <= 1'b1;
            finished <= 1'b0;
            fail_flags <= 10'd0;
            cycles <= 16'd1;
          end
        end

        ENTER: begin
          if (&lane_ready) begin
            state <= MARCH;
            element <= 3'd0;
            word <= 9'd0;
            second_op <= 1'b0;
          end
        end

        MARCH: begin
          bist_men <= 1'b1;
          bist_wen <= is_write;
          bist_ren <= !is_write;
          bist_cmp <= !is_write;
          bist_addr <= descending ? ~word : word;
          if (is_write) begin
            bist_data <= (element == 3'd1) || (element == 3'd3);
          end else begin
            bist_data <= (element == 3'd2) || (element == 3'd4);
          end
          if (last_op) begin
            second_op <= 1'b0;
            word <= word + 9'd1;
            if (word == 9'd511) begin
              element <= element + 3'd1;
              if (element == 3'd5) begin
                state <= DRAIN;
                guard <= DRAIN_CYCLES;
              end
            end
          end else begin
            second_op <= 1'b1;
          end
        end

        DRAIN: begin
          guard <= guard - 4'd1;
          if (guard == 4'd1) begin
            state <= LEAVE;
            guard <= LEAVE_CYCLES;
            bist_en <= 1'b0;
            fail_flags <= {lane_fail1, lane_fail0};
          end
        end

        LEAVE: begin
          guard <= guard - 4'd1;
          if (guard == 4'd1) begin
            state <= IDLE;
            running <= 1'b0;
            done <= 1'b1;
            finished <= 1'b1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
