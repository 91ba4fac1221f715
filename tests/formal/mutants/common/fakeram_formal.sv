// Formal model of fakeram_256x64
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);
  logic [63:0] free_word;
  logic [63:0] read_word;
  logic        last_read;
  logic [7:0]  last_addr;
  logic        repeat_read;

  formal_free_word u_free (.value (free_word));

  // Every enabled cycle loads rd_out with the addressed word, as in the kit model. The word
  // is free unless the last enabled cycle read the same address, since nothing can have
  // changed the word in between.
  assign repeat_read = ce_in && !we_in && last_read && last_addr == addr_in;
  assign read_word = repeat_read ? rd_out : free_word;

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= read_word;
      last_read <= !we_in;
      last_addr <= addr_in;
    end
  end
endmodule
