// Functional models of the kit cells that the ring node instantiates, for
// the equivalence proof of a ring node mutant only. Both sides of the proof
// read the same models, so their timing and drive do not matter.
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  assign GCLK = CLK & (GATE | SCE);
endmodule

module sg13g2_tiehi (output L_HI);
  assign L_HI = 1'b1;
endmodule

module sg13g2_tielo (output L_LO);
  assign L_LO = 1'b0;
endmodule
