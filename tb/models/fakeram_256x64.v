// Simulation model of the kit macro fakeram_256x64 (single port, read before write)

module fakeram_256x64 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [63:0] wd_in,
  output reg  [63:0] rd_out
);

  reg [63:0] mem [0:255];

  // Cell fault for BIST runs, on only when +fault_macro is 0, the coefficient store. A write
  // that takes bit fault_bit of word fault_aggressor from 1 to 0 also sets that bit of word
  // fault_addr. March C- finds it only in its last read pass, when fault_addr lies above
  // fault_aggressor.
  integer fault_macro = -1;
  integer fault_addr = 0;
  integer fault_aggressor = 0;
  integer fault_bit = 0;
  reg     fault_on = 1'b0;

  initial begin
    if ($value$plusargs("fault_macro=%d", fault_macro)) begin
      void'($value$plusargs("fault_addr=%d", fault_addr));
      void'($value$plusargs("fault_aggressor=%d", fault_aggressor));
      void'($value$plusargs("fault_bit=%d", fault_bit));
      fault_on = (fault_macro == 0);
    end
  end

  // Every enabled cycle drives the addressed word out, so a write shows the old word
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        if (fault_on && addr_in == fault_aggressor && mem[addr_in][fault_bit] && !wd_in[fault_bit])
          mem[fault_addr][fault_bit] <= 1'b1;
      end
      rd_out <= mem[addr_in];
    end
  end

endmodule
