module lane_host (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  input  logic             req,
  input  logic             write,
  input  logic [2:0]       sel,
  input  logic [8:0]       addr,

  input  logic             grant,
  output logic             pending,

  input  logic [3:0][63:0] word_dout,
  input  logic [31:0]      rot_dout,

  output logic             invalidate,
  output logic [3:0]       invalidate_channel,
  output logic             active,
  output logic             ack,
  output logic [63:0]      rdata
);

  logic [1:0] count;
  logic       running;
  logic [1:0] holdoff;

  // The request and its fields arrive through input registers, so req
  // still shows the served request for two cycles after ack.
  assign pending = req && !running && (holdoff == '0);
  assign active = pending || running;
  assign invalidate = pending && grant && write && !sel[2];
  assign invalidate_channel = addr[8:5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      count <= '0;
      holdoff <= '0;
      ack <= 1'b0;
    end else begin
      ack <= 1'b0;
      if (holdoff != '0) begin
        holdoff <= holdoff - 2'd1;
      end
      if (pending && grant) begin
        running <= 1'b1;
        count <= 2'd3;
      end else if (running) begin
        count <= count - 2'd1;
        if (count == 2'd1) begin
          running <= 1'b0;
          ack <= 1'b1;
          holdoff <= 2'd2;
        end
      end
    end
  end

  logic rdata_clk;

  clock_gate u_rdata_gate (
    .clk        (clk),
    .enable     (running && count == 2'd1),
    .test_enable(test_mode),
    .gated_clk  (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else begin
      case (sel)
        3'd0, 3'd1, 3'd2, 3'd3: rdata <= word_dout[sel[1:0]];
        3'd4: rdata <= {32'd0, rot_dout};
        default: rdata <= '0;
      endcase
    end
  end

endmodule
