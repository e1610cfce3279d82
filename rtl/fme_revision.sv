// =============================================================================
// fme_revision.sv          Metal-programmable revision field of the ID
// =============================================================================

// The low byte of the ID register comes from one revision cell per bit: a
// tie-high and a tie-low cell of the kit placed side by side. The bit's net
// is on the cell that gives the revision below, and the other cell's output
// is left open, so that a later change of the metal layers alone can move a
// bit's net to its other cell and change the revision. Synthesis and layout
// keep all sixteen cells and the eight nets (dont-touch), so that the
// constant is never folded into the read logic.
//
// Revision 0x03 (release 1.4's ID, 0x464D4503): bits 0 and 1 are high, the
// rest low.

module fme_revision (
  output logic [7:0] rev
);

  // Bit 0: high
  TIEHIx1_ASAP7_75t_R u_rev_hi_0 (.H (rev[0]));
  TIELOx1_ASAP7_75t_R u_rev_lo_0 (.L ());

  // Bit 1: high
  TIEHIx1_ASAP7_75t_R u_rev_hi_1 (.H (rev[1]));
  TIELOx1_ASAP7_75t_R u_rev_lo_1 (.L ());

  // Bit 2: low
  TIEHIx1_ASAP7_75t_R u_rev_hi_2 (.H ());
  TIELOx1_ASAP7_75t_R u_rev_lo_2 (.L (rev[2]));

  // Bit 3: low
  TIEHIx1_ASAP7_75t_R u_rev_hi_3 (.H ());
  TIELOx1_ASAP7_75t_R u_rev_lo_3 (.L (rev[3]));

  // Bit 4: low
  TIEHIx1_ASAP7_75t_R u_rev_hi_4 (.H ());
  TIELOx1_ASAP7_75t_R u_rev_lo_4 (.L (rev[4]));

  // Bit 5: low
  TIEHIx1_ASAP7_75t_R u_rev_hi_5 (.H ());
  TIELOx1_ASAP7_75t_R u_rev_lo_5 (.L (rev[5]));

  // Bit 6: low
  TIEHIx1_ASAP7_75t_R u_rev_hi_6 (.H ());
  TIELOx1_ASAP7_75t_R u_rev_lo_6 (.L (rev[6]));

  // Bit 7: low
  TIEHIx1_ASAP7_75t_R u_rev_hi_7 (.H ());
  TIELOx1_ASAP7_75t_R u_rev_lo_7 (.L (rev[7]));

endmodule
