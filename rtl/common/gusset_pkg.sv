// Shared types of the core
package gusset_pkg;

  // Framing of one cycle of samples, carried beside them through the equalizer
  typedef struct packed {
    logic        pre;
    logic        first;
    logic        last_pre;
    logic [11:0] ref_bits;
    logic        ref_prev;
    logic        pay;
    logic        pay_first;
    logic        cw_first;
  } burst_tag_t;

endpackage
