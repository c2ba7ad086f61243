// Version byte of the ID register, set by tie cells so that a metal change can move it.
module cre_version (
  output logic [7:0] version
);

  // TIE CELL PAIRS
  // Each bit has a tie cell of the other polarity beside it with its output
  // open. A new version moves the bit's net to that cell in metal alone.
  TIELOx1_ASAP7_75t_R u_bit0_lo (.L ());
  TIEHIx1_ASAP7_75t_R u_bit0_hi (.H (version[0]));
  TIEHIx1_ASAP7_75t_R u_bit1_hi (.H ());
  TIELOx1_ASAP7_75t_R u_bit1_lo (.L (version[1]));
  TIELOx1_ASAP7_75t_R u_bit2_lo (.L ());
  TIEHIx1_ASAP7_75t_R u_bit2_hi (.H (version[2]));
  TIELOx1_ASAP7_75t_R u_bit3_lo (.L (version[3]));
  TIEHIx1_ASAP7_75t_R u_bit3_hi (.H ());
  TIELOx1_ASAP7_75t_R u_bit4_lo (.L (version[4]));
  TIEHIx1_ASAP7_75t_R u_bit4_hi (.H ());
  TIELOx1_ASAP7_75t_R u_bit5_lo (.L (version[5]));
  TIEHIx1_ASAP7_75t_R u_bit5_hi (.H ());
  TIELOx1_ASAP7_75t_R u_bit6_lo (.L (version[6]));
  TIEHIx1_ASAP7_75t_R u_bit6_hi (.H ());
  TIELOx1_ASAP7_75t_R u_bit7_lo (.L (version[7]));
  TIEHIx1_ASAP7_75t_R u_bit7_hi (.H ());

endmodule
