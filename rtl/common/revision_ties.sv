// Metal-programmable revision
module revision_ties #(
  parameter logic [7:0] VALUE = 8'h00
) (
  output logic [7:0] revision
);

  // Place a tie-high and a tie-low cell for every bit and take the bit from
  // one of them. A metal change that moves the connection to the other cell
  // flips the bit, so both cells stay even where their output is open.
  for (genvar n = 0; n < 8; n++) begin : g_bit
    logic high;
    logic low;

    TIEHIx1_ASAP7_75t_R u_high (.H(high));
    TIELOx1_ASAP7_75t_R u_low (.L(low));

    assign revision[n] = VALUE[n] ? high : low;
  end

endmodule
