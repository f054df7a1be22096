// Proof harness: the header decoder reads its correlation's sign only in a
// cycle that follows a transform step
//
// Bound into acm_backend by scripts/prove_invariants.sh, which proves every
// assertion below by induction from a start of zeros with any inputs. The
// sign register (magnitude_negative) loads on each step and is read only
// where compare is 1; if the step before every such cycle advanced, loading
// it in every cycle gives the same value there, so the mutant that sticks
// its enable at 1 changes no output. The other assertions are supporting
// invariants of the symbol input and the decoder's step count. BAD_SIGN
// asserts the same of every step, which the first header symbol breaks: the
// script's bad input.

module sign_enable_check (
  input logic        clk,
  input logic        compare,
  input logic        advance,
  input logic        flushing,
  input logic [7:0]  step,
  input logic        frame_start,
  input logic        sym_valid,
  input logic        sym_header,
  input logic [10:0] sym_index,
  input logic [10:0] next_index,
  input logic        frame_open
);
  logic        advance_past;
  logic [10:0] seen;
  logic [8:0]  counted;

  always_ff @(posedge clk) begin
    advance_past <= advance;
  end

  // Header symbols of the frame before this cycle, and the steps taken or due
  assign seen = sym_valid ? sym_index : next_index;
  assign counted = 9'(step) + 9'(advance);

  always_comb begin
`ifdef BAD_SIGN
    assert (!advance || advance_past);
`else
    assert (!compare || advance_past);
`endif
    assert (frame_start
            || (!flushing && 11'(counted) == seen && seen <= 11'd63)
            || (flushing && advance && step >= 8'd63 && step <= 8'd133 && seen >= 11'd64)
            || (!flushing && seen >= 11'd64 && ((step == 8'd134 && advance) || (step == 8'd135 && !advance))));
    assert (next_index <= 11'd1120);
    assert (!frame_open || (next_index >= 11'd1 && next_index <= 11'd1119));
    assert (!sym_valid || sym_index + 11'd1 == next_index);
    assert (sym_header == (sym_valid && sym_index < 11'd64));
  end
endmodule

bind acm_backend sign_enable_check u_sign_enable_check (
  .clk         (clk),
  .compare     (u_header_decoder.compare),
  .advance     (u_header_decoder.advance),
  .flushing    (u_header_decoder.flushing),
  .step        (u_header_decoder.step),
  .frame_start (frame_start),
  .sym_valid   (sym_valid),
  .sym_header  (sym_header),
  .sym_index   (sym_index),
  .next_index  (u_symbol_input.next_index),
  .frame_open  (u_symbol_input.frame_open)
);
