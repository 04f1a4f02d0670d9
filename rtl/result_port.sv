module result_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        phs_valid0,
  input  logic        phs_first0,
  input  logic [47:0] phs_data0,
  input  logic        phs_valid1,
  input  logic [47:0] phs_data1,
  output logic        phs_credit,
  output logic [15:0] res_data,
  output logic        res_valid,
  output logic        res_sof,
  output logic        res_clk
);

  logic [48:0] fifo0 [8];
  logic [47:0] fifo1 [8];
  logic [2:0]  write_ptr0;
  logic [2:0]  write_ptr1;
  logic [2:0]  read_ptr0;
  logic [2:0]  read_ptr1;
  logic [3:0]  count0;
  logic [3:0]  count1;
  logic        pop0;
  logic        pop1;
  logic        lane_sel;
  logic [1:0]  word;
  logic [48:0] head;
  logic        head_valid;
  logic [15:0] word_data;
  logic        take;

  // phasor fifos
  // each entry has its own clock gate in place of a hold mux on every bit, open during reset
  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic        write_clk0;
    logic        write_clk1;
    logic [48:0] entry0;
    logic [47:0] entry1;

    clock_gate u_clock_gate0 (
      .clk         (clk),
      .enable      (!rst_n || (phs_valid0 && (write_ptr0 == 3'(i)))),
      .test_enable (test_mode),
      .gated_clk   (write_clk0)
    );

    clock_gate u_clock_gate1 (
      .clk         (clk),
      .enable      (!rst_n || (phs_valid1 && (write_ptr1 == 3'(i)))),
      .test_enable (test_mode),
      .gated_clk   (write_clk1)
    );

    always_ff @(posedge write_clk0 or negedge rst_n) begin
      if (!rst_n) begin
        entry0 <= 49'd0;
      end else begin
        entry0 <= {phs_first0, phs_data0};
      end
    end

    always_ff @(posedge write_clk1 or negedge rst_n) begin
      if (!rst_n) begin
        entry1 <= 48'd0;
      end else begin
        entry1 <= phs_data1;
      end
    end

    assign fifo0[i] = entry0;
    assign fifo1[i] = entry1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr0 <= 3'd0;
      write_ptr1 <= 3'd0;
      read_ptr0 <= 3'd0;
      read_ptr1 <= 3'd0;
      count0 <= 4'd0;
      count1 <= 4'd0;
    end else begin
      if (phs_valid0) begin
        write_ptr0 <= write_ptr0 + 3'd1;
      end
      if (phs_valid1) begin
        write_ptr1 <= write_ptr1 + 3'd1;
      end
      if (pop0) begin
        read_ptr0 <= read_ptr0 + 3'd1;
      end
      if (pop1) begin
        read_ptr1 <= read_ptr1 + 3'd1;
      end
      count0 <= count0 + {3'd0, phs_valid0} - {3'd0, pop0};
      count1 <= count1 + {3'd0, phs_valid1} - {3'd0, pop1};
    end
  end

  // word formatter
  // outputs change only on the clk edge that makes res_clk fall
  assign head = lane_sel ? {1'b0, fifo1[read_ptr1]} : fifo0[read_ptr0];
  assign head_valid = lane_sel ? (count1 != 4'd0) : (count0 != 4'd0);
  assign take = res_clk && head_valid;
  assign pop0 = take && (word == 2'd2) && !lane_sel;
  assign pop1 = take && (word == 2'd2) && lane_sel;

  always_comb begin
    case (word)
      2'd0: word_data = head[47:32];
      2'd1: word_data = head[31:16];
      default: word_data = head[15:0];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_clk <= 1'b0;
      res_data <= 16'd0;
      res_valid <= 1'b0;
      res_sof <= 1'b0;
      lane_sel <= 1'b0;
      word <= 2'd0;
      phs_credit <= 1'b0;
    end else begin
      res_clk <= !res_clk;
      phs_credit <= pop1;
      if (res_clk) begin
        res_valid <= head_valid;
        res_sof <= head_valid && !lane_sel && (word == 2'd0) && head[48];
        if (head_valid) begin
          res_data <= word_data;
        end
      end
      if (take) begin
        if (word == 2'd2) begin
          word <= 2'd0;
          lane_sel <= !lane_sel;
        end else begin
          word <= word + 2'd1;
        end
      end
    end
  end

  no_overflow0 : assert property (@(posedge clk) disable iff (!rst_n) phs_valid0 |-> (count0 != 4'd8));
  no_overflow1 : assert property (@(posedge clk) disable iff (!rst_n) phs_valid1 |-> (count1 != 4'd8));

endmodule
