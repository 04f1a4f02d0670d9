module metal_revision #(
  parameter logic [3:0] VALUE = 4'd0
) (
  output logic [3:0] value
);

  // Both cells of a pair are always placed, so a bit flips by moving its net from L_LO to L_HI
  // on metal and vias alone.
  (* keep *) logic [3:0] high;
  (* keep *) logic [3:0] low;

  for (genvar i = 0; i < 4; i++) begin : g_bit
    sg13g2_tiehi u_high (
      .L_HI(high[i])
    );

    sg13g2_tielo u_low (
      .L_LO(low[i])
    );

    assign value[i] = VALUE[i] ? high[i] : low[i];
  end

endmodule
