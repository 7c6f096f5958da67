// one revision bit: the load takes the cell that gives VALUE, and the other cell's output stays open, so that a
// metal change can move the load to it
module dnr_rev_tie #(
  parameter [0:0] VALUE = 1'b0
) (
  output wire value
);

  wire high;
  wire low;

  (* dont_touch = "true" *) TIEHIx1_ASAP7_75t_R u_high (.H(high));
  (* dont_touch = "true" *) TIELOx1_ASAP7_75t_R u_low (.L(low));

  generate
    if (VALUE) begin : g_high
      assign value = high;
    end else begin : g_low
      assign value = low;
    end
  endgenerate

endmodule
