// Empty stand-in for the kit's clock gate cell, so that the proofs can read
// the whole top; no assertion's logic passes through it
(* blackbox *)
module sky130_fd_sc_hd__sdlclkp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);
endmodule
