// Simulation model of the kit macro fakeregfile_64x64 (one read and one write port)

module fakeregfile_64x64 (
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [5:0]  raddr_in,
  output reg  [63:0] rdata_out,
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [5:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  reg [63:0] mem [0:63];

  // Cell fault for BIST runs, on only in the macro whose BIST index +fault_macro gives. A write
  // that takes bit fault_bit of word fault_aggressor from 1 to 0 also sets that bit of word
  // fault_addr. March C- finds it only in its last read pass, when fault_addr lies above
  // fault_aggressor.
  integer fault_macro = -1;
  integer fault_addr = 0;
  integer fault_aggressor = 0;
  integer fault_bit = 0;
  reg     fault_on = 1'b0;

  // Number after key in the instance path (u_hist.g_lane[4], or its escaped netlist form)
  function automatic integer index_after(input string path, input string key);
    integer value;
    integer position;
    integer matched;
    value = -1;
    position = -1;
    for (int i = 0; i + key.len() <= path.len() && position < 0; i++) begin
      matched = 1;
      for (int j = 0; j < key.len(); j++)
        if (path[i + j] != key[j])
          matched = 0;
      if (matched)
        position = i + key.len();
    end
    if (position < 0)
      return -1;
    while (position < path.len() && !(path[position] >= "0" && path[position] <= "9"))
      position++;
    while (position < path.len() && path[position] >= "0" && path[position] <= "9") begin
      value = (value < 0 ? 0 : value * 10) + (path[position] - "0");
      position++;
    end
    return value;
  endfunction

  initial begin
    if ($value$plusargs("fault_macro=%d", fault_macro)) begin
      void'($value$plusargs("fault_addr=%d", fault_addr));
      void'($value$plusargs("fault_aggressor=%d", fault_aggressor));
      void'($value$plusargs("fault_bit=%d", fault_bit));
      fault_on = index_after($sformatf("%m"), "g_lane") >= 0
                 && fault_macro == 1 + index_after($sformatf("%m"), "g_lane");
    end
  end

  // A read of the word being written returns the old word
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      if (fault_on && waddr_in == fault_aggressor && mem[waddr_in][fault_bit]
          && wmask_in[fault_bit] && !wdata_in[fault_bit])
        mem[fault_addr][fault_bit] <= 1'b1;
    end
  end

endmodule
