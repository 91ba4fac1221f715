// Reset synchronizer: active-low pin in, synchronous active-high reset out

module reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  output logic rst
);

  logic pin_high;

  // The pin goes straight into the first stage, so the inversion sits after the chain.
  sync_cell #(.RESET_VALUE(1'b0)) u_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (rst_n_pin),
    .q   (pin_high)
  );

  assign rst = ~pin_high;

endmodule
