// Ring-domain register file. Configuration writes mark the configuration for transfer to
// the core, and SEED_CMD and BIST_CMD post commands to the core. A command completes only
// after two status snapshots have arrived while it was answered, so that STATUS already
// shows its outcome when SEED_CMD reports done.

module ring_regs (
  input  logic         clk,
  input  logic         rst,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [15:0]  reg_wdata,
  output logic [15:0]  reg_rdata,
  output logic [68:0]  config_word,
  output logic         config_send,
  input  logic         config_ready,
  input  logic         config_sent,
  input  logic         core_loaded,
  output logic         post,
  output logic [1:0]   post_op,
  output logic [7:0]   post_onu,
  output logic [63:0]  post_wdata,
  output logic         post_inject,
  output logic [4:0]   post_inject_index,
  output logic         complete,
  input  logic         busy,
  input  logic [1:0]   op,
  input  logic         answered,
  input  logic [63:0]  response,
  input  logic [121:0] status_word,
  input  logic         status_loaded
);

  localparam logic [15:0] BLOCK_ID = 16'h4C52;

  logic [9:0]  preamble;
  logic [11:0] cw_len;
  logic [2:0]  mu;
  logic [2:0]  mu_dc;
  logic        adapt;
  logic        writeback;
  logic [7:0]  ref_level;
  logic [6:0]  prbs_seed;
  logic [7:0]  llr_gain;
  logic [15:0] desc_window;
  logic [7:0]  seed_onu;
  logic [63:0] seed_data;
  logic        done;
  logic        config_dirty;
  logic        config_carried;
  logic [1:0]  snapshots;
  logic        write_config;
  logic        post_seed;
  logic        post_bist;

  // Configuration registers
  always_ff @(posedge clk) begin
    if (rst) begin
      preamble <= 10'd64;
      cw_len <= 12'd1440;
      mu <= 3'd2;
      mu_dc <= 3'd4;
      adapt <= 1'b1;
      writeback <= 1'b1;
      ref_level <= 8'd128;
      prbs_seed <= 7'h7F;
      llr_gain <= 8'd32;
      desc_window <= 16'd4096;
    end else if (reg_write) begin
      case (reg_addr)
        8'h01: preamble <= reg_wdata[9:0];
        8'h02: cw_len <= reg_wdata[11:0];
        8'h03: begin
          mu <= reg_wdata[2:0];
          mu_dc <= reg_wdata[6:4];
          adapt <= reg_wdata[8];
          writeback <= reg_wdata[9];
        end
        8'h04: ref_level <= reg_wdata[7:0];
        8'h05: prbs_seed <= reg_wdata[6:0];
        8'h06: llr_gain <= reg_wdata[7:0];
        8'h07: desc_window <= reg_wdata;
        default: ;
      endcase
    end
  end

  assign config_word = {preamble, cw_len, mu, mu_dc, adapt, writeback, ref_level, prbs_seed,
                        llr_gain, desc_window};

  // Configuration transfer
  // A transfer starts after a configuration write, and whenever the core reports that it
  // has no configuration (after its reset).
  assign write_config = reg_write & (reg_addr >= 8'h01) & (reg_addr <= 8'h07);
  assign config_send = (config_dirty | ~core_loaded) & config_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      config_dirty <= 1'b0;
      config_carried <= 1'b0;
    end else begin
      if (write_config) begin
        config_dirty <= 1'b1;
      end else if (config_send) begin
        config_dirty <= 1'b0;
      end

      if (config_send) begin
        config_carried <= config_dirty;
      end else if (config_sent) begin
        config_carried <= 1'b0;
      end
    end
  end

  // Seed access registers
  always_ff @(posedge clk) begin
    if (rst) begin
      seed_onu <= 8'd0;
      seed_data <= 64'd0;
    end else begin
      if (reg_write && reg_addr == 8'h10) begin
        seed_onu <= reg_wdata[7:0];
      end

      if (complete && op == 2'd1) begin
        seed_data <= response;
      end else if (reg_write) begin
        case (reg_addr)
          8'h11: seed_data[15:0] <= reg_wdata;
          8'h12: seed_data[31:16] <= reg_wdata;
          8'h13: seed_data[47:32] <= reg_wdata;
          8'h14: seed_data[63:48] <= reg_wdata;
          default: ;
        endcase
      end
    end
  end

  // Commands
  assign post_seed = reg_write & (reg_addr == 8'h15) & (reg_wdata[0] | reg_wdata[1]);
  assign post_bist = reg_write & (reg_addr == 8'h16) & reg_wdata[0];
  assign post = (post_seed | post_bist) & ~busy;
  assign post_op = post_bist ? 2'd2 : (reg_wdata[0] ? 2'd0 : 2'd1);
  assign post_onu = seed_onu;
  assign post_wdata = seed_data;
  assign post_inject = reg_wdata[4];
  assign post_inject_index = reg_wdata[12:8];
  assign complete = answered & (snapshots == 2'd2);

  always_ff @(posedge clk) begin
    if (rst) begin
      snapshots <= 2'd0;
      done <= 1'b0;
    end else begin
      if (!answered) begin
        snapshots <= 2'd0;
      end else if (status_loaded && snapshots != 2'd2) begin
        snapshots <= snapshots + 2'd1;
      end

      if (post) begin
        done <= 1'b0;
      end else if (complete) begin
        done <= 1'b1;
      end
    end
  end

  // Register read
  always_comb begin
    reg_rdata = 16'd0;
    case (reg_addr)
      8'h00: reg_rdata = BLOCK_ID;
      8'h01: reg_rdata[9:0] = preamble;
      8'h02: reg_rdata[11:0] = cw_len;
      8'h03: reg_rdata[9:0] = {writeback, adapt, 1'b0, mu_dc, 1'b0, mu};
      8'h04: reg_rdata[7:0] = ref_level;
      8'h05: reg_rdata[6:0] = prbs_seed;
      8'h06: reg_rdata[7:0] = llr_gain;
      8'h07: reg_rdata = desc_window;
      8'h10: reg_rdata[7:0] = seed_onu;
      8'h11: reg_rdata = seed_data[15:0];
      8'h12: reg_rdata = seed_data[31:16];
      8'h13: reg_rdata = seed_data[47:32];
      8'h14: reg_rdata = seed_data[63:48];
      8'h15: reg_rdata[1:0] = {done, busy};
      8'h20: reg_rdata = {3'd0, status_word[4:0], 2'd0, status_word[9:5], config_dirty | config_carried};
      8'h21: reg_rdata = status_word[121:106];
      8'h22: reg_rdata = status_word[105:90];
      8'h23: reg_rdata = status_word[89:74];
      8'h24: reg_rdata = status_word[73:58];
      8'h25: reg_rdata = status_word[57:42];
      8'h26: reg_rdata = status_word[41:26];
      8'h27: reg_rdata = status_word[25:10];
      default: ;
    endcase
  end

endmodule
