// 64-bit word that is free in every solver step
// Models read by yosys-slang take their free values from here, because yosys-slang ignores
// the anyseq attribute.
module formal_free_word (
  output wire [63:0] value
);
  (* anyseq *) wire [63:0] free;
  assign value = free;
endmodule
