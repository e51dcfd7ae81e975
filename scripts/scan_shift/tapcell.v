// the kit's models leave out the well tap, which has no pins
module TAPCELL_ASAP7_75t_L ();
endmodule
