// Revision byte set in metal
//
// Each bit of the ID register's revision byte has a high and a low tie cell
// of its own, placed side by side. The bit's output is wired to the tie that
// REVISION selects; the other tie drives nothing. A later metal-only change
// sets another revision by moving each changed bit's wire from one tie to the
// other, with no cell added or removed. Synthesis keeps both ties of every
// bit by their dont_touch attribute, and the layout by their names.

module gme_revision #(
  parameter logic [7:0] REVISION = 8'h02
) (
  output logic [7:0] revision
);

  for (genvar b = 0; b < 8; b++) begin : g_bit
    logic high;
    logic low;

    (* dont_touch = "true" *) TIEHIx1_ASAP7_75t_L u_high (.H(high));
    (* dont_touch = "true" *) TIELOx1_ASAP7_75t_L u_low (.L(low));

    assign revision[b] = REVISION[b] ? high : low;
  end

endmodule
