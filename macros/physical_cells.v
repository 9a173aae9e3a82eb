// Filler and tap cells of the routed slice netlist, which carry no logic and no ports.
// The kit's Liberty has no entry for them, so the top's gate-level runs need these.
module FILLER_ASAP7_75t_L ();
endmodule

module FILLER_ASAP7_75t_R ();
endmodule

module FILLER_ASAP7_75t_SL ();
endmodule

module FILLERxp5_ASAP7_75t_L ();
endmodule

module FILLERxp5_ASAP7_75t_R ();
endmodule

module FILLERxp5_ASAP7_75t_SL ();
endmodule

module TAPCELL_ASAP7_75t_L ();
endmodule
