// Gusset-LLR top-level testbench
`timescale 1ns/1ps

module gusset_llr_tb;

  // Ring register map
  localparam logic [7:0] ADDR_ID          = 8'h00;
  localparam logic [7:0] ADDR_PREAMBLE    = 8'h01;
  localparam logic [7:0] ADDR_CW_LEN      = 8'h02;
  localparam logic [7:0] ADDR_LLR_GAIN    = 8'h06;
  localparam logic [7:0] ADDR_DESC_WINDOW = 8'h07;
  localparam logic [7:0] ADDR_SEED_ONU    = 8'h10;
  localparam logic [7:0] ADDR_SEED_DATA0  = 8'h11;
  localparam logic [7:0] ADDR_SEED_CMD    = 8'h15;
  localparam logic [7:0] ADDR_BIST_CMD    = 8'h16;
  localparam logic [7:0] ADDR_STATUS      = 8'h20;
  localparam logic [7:0] ADDR_DESC_STALE  = 8'h21;
  localparam logic [7:0] ADDR_RX_IGNORED  = 8'h24;
  localparam logic [7:0] ADDR_BURSTS      = 8'h27;
  localparam logic [15:0] ID_VALUE        = 16'h4C52;

  localparam int STATUS_PENDING = 0;
  localparam int STATUS_READY   = 1;
  localparam int STATUS_BUSY    = 2;
  localparam int STATUS_DONE    = 3;
  localparam int STATUS_PASS    = 4;
  localparam int STATUS_REFUSED = 5;

  localparam int RING_PERIOD_NS = 10;
  localparam int CLEAR_CYCLES = 256;
  localparam int GRANT_SLACK = 16;

  // Ports
  logic        clk_core = 1'b0;
  logic        clk_ring = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_ring_n = 1'b0;
  logic [71:0] rx_sample = '0;
  logic        rx_start = 1'b0;
  wire  [71:0] llr_data;
  wire         llr_valid;
  wire         llr_first_burst;
  wire         llr_first_cw;
  wire  [7:0]  llr_onu_id;
  logic        dec_cw_strobe = 1'b0;
  logic        desc_valid = 1'b0;
  logic [31:0] desc_data = '0;
  wire         desc_ready;
  logic [15:0] ring_in_data = '0;
  logic        ring_in_valid = 1'b0;
  wire  [15:0] ring_out_data;
  wire         ring_out_valid;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  gusset_llr dut (
    .clk_core        (clk_core),
    .rx_sample       (rx_sample),
    .rx_start        (rx_start),
    .llr_data        (llr_data),
    .llr_valid       (llr_valid),
    .llr_first_burst (llr_first_burst),
    .llr_first_cw    (llr_first_cw),
    .llr_onu_id      (llr_onu_id),
    .dec_cw_strobe   (dec_cw_strobe),
    .desc_valid      (desc_valid),
    .desc_data       (desc_data),
    .desc_ready      (desc_ready),
    .clk_ring        (clk_ring),
    .rst_core_n      (rst_core_n),
    .rst_ring_n      (rst_ring_n),
    .ring_in_data    (ring_in_data),
    .ring_in_valid   (ring_in_valid),
    .ring_out_data   (ring_out_data),
    .ring_out_valid  (ring_out_valid),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Clocks
  real core_period = 0.9645;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.9645;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  // The ring starts 3.3 ns in, so its edges drift against the core's.
  initial begin
    #3.3;
    forever #(RING_PERIOD_NS / 2.0) clk_ring = ~clk_ring;
  end

  longint core_edge = 0;
  longint ring_edge = 0;
  always @(posedge clk_core) core_edge <= core_edge + 1;
  always @(posedge clk_ring) ring_edge <= ring_edge + 1;

  // Results
  int    errors = 0;
  longint checks = 0;
  longint words_checked = 0;
  string test_name = "";

  function automatic void finish_bench();
    $display("%0d checks, %0d LLR words compared, %0d core cycles", checks, words_checked, core_edge);
    if (errors == 0 && checks > 0)
      $display("BENCH PASS");
    else if (errors == 0)
      $display("BENCH FAIL no check was made");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (errors >= 12) begin
      $display("stopping after %0d errors", errors);
      finish_bench();
    end
  endfunction

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition)
      fail(message);
  endfunction

  // Reset tracking. A domain is in reset from the third edge that samples its pin low
  // up to the third edge that samples it high, where it runs again.
  typedef enum int {UNKNOWN, RUNNING, ENTERING, IN_RESET} domain_mode_t;

  typedef struct packed {
    domain_mode_t mode;
    int           low_run;
    int           high_run;
    bit           first_run;
  } domain_state_t;

  function automatic domain_state_t next_state(domain_state_t state, logic pin);
    domain_state_t result;
    result = state;
    result.first_run = 1'b0;
    if (!pin) begin
      result.high_run = 0;
      result.low_run = state.low_run + 1;
      if (result.low_run >= 3)
        result.mode = IN_RESET;
      else if (state.mode == RUNNING || state.mode == ENTERING)
        result.mode = ENTERING;
    end else begin
      result.low_run = 0;
      result.high_run = state.high_run + 1;
      if (state.mode == IN_RESET && result.high_run >= 3) begin
        result.mode = RUNNING;
        result.first_run = 1'b1;
      end else if (state.mode == ENTERING) begin
        result.mode = RUNNING;
      end
    end
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Ring master and monitor
  // ---------------------------------------------------------------------------

  // Register model of the ring node
  logic [15:0] shadow [256];
  bit          shadow_known [256];

  function automatic logic [15:0] register_mask(logic [7:0] address);
    case (address)
      8'h01: return 16'h03FF;
      8'h02: return 16'h0FFF;
      8'h03: return 16'h0377;
      8'h04: return 16'h00FF;
      8'h05: return 16'h007F;
      8'h06: return 16'h00FF;
      8'h07: return 16'hFFFF;
      8'h10: return 16'h00FF;
      8'h11, 8'h12, 8'h13, 8'h14: return 16'hFFFF;
      default: return 16'h0000;
    endcase
  endfunction

  function automatic logic [15:0] reset_value(logic [7:0] address);
    case (address)
      8'h00: return ID_VALUE;
      8'h01: return 16'd64;
      8'h02: return 16'd1440;
      8'h03: return 16'h0342;
      8'h04: return 16'd128;
      8'h05: return 16'h007F;
      8'h06: return 16'd32;
      8'h07: return 16'd4096;
      default: return 16'h0000;
    endcase
  endfunction

  function automatic bit is_unused(logic [7:0] address);
    return !((address <= 8'h07) || (address >= 8'h10 && address <= 8'h16)
             || (address >= 8'h20 && address <= 8'h27));
  endfunction

  function automatic void reset_shadow();
    for (int a = 0; a < 256; a++) begin
      shadow[a] = reset_value(8'(a));
      shadow_known[a] = 1'b1;
    end
  endfunction

  logic         ring_reset_request = 1'b0;
  domain_mode_t ring_mode = UNKNOWN;
  domain_mode_t ring_launch_mode = UNKNOWN;
  domain_state_t ring_state = '{UNKNOWN, 0, 0, 1'b0};

  // Words waiting to be driven: {valid, data} and the tag of their packet
  logic [16:0]  ring_tx_word [$];
  int           ring_tx_tag [$];
  int           next_tag = 1;
  bit           ring_noise = 1'b0;
  bit           ring_inject_first = 1'b0;
  logic [15:0]  ring_inject_header = '0;
  int           ring_inject_tag = 0;

  // Node state as the bench predicts it
  typedef enum int {PENDING_FORWARD, PENDING_WRITE, PENDING_READ} pending_t;
  bit           node_previous_valid = 1'b0;
  bit           node_last_header = 1'b0;
  pending_t     node_pending = PENDING_FORWARD;
  logic [7:0]   node_address = '0;

  // Expected output of the word driven at the last edge
  bit           expect_ring_valid = 1'b0;
  logic [15:0]  expect_ring_data = '0;
  bit           expect_ring_read = 1'b0;
  logic [7:0]   expect_ring_address = '0;
  bit           expect_ring_last = 1'b0;

  // Returned packets, by tag
  bit           tag_seen [int];
  bit           tag_lost [int];
  logic [15:0]  tag_data [int];
  longint       tag_core_edge [int];
  int           driven_tag = 0;
  longint       last_answer_edge = 0;

  function automatic void node_write(logic [7:0] address, logic [15:0] value);
    if (register_mask(address) != 0) begin
      shadow[address] = value & register_mask(address);
      shadow_known[address] = 1'b1;
    end
  endfunction

  // Output of the node one ring cycle after it received word {valid, data}
  function automatic void predict_ring_word(logic valid, logic [15:0] data);
    bit header;
    logic [1:0] command;
    logic [3:0] hop;
    expect_ring_read = 1'b0;
    expect_ring_last = 1'b0;
    if (!valid) begin
      expect_ring_valid = 1'b0;
      expect_ring_data = '0;
      node_previous_valid = 1'b0;
      return;
    end
    expect_ring_valid = 1'b1;
    header = !node_previous_valid || !node_last_header;
    if (header) begin
      command = data[15:14];
      hop = data[13:10];
      node_address = data[7:0];
      if (command <= 2'd1 && hop != 4'd0) begin
        expect_ring_data = {command, hop - 4'd1, data[9:0]};
        node_pending = PENDING_FORWARD;
      end else if (command == 2'd0) begin
        expect_ring_data = {2'd2, data[13:0]};
        node_pending = PENDING_WRITE;
      end else if (command == 2'd1) begin
        expect_ring_data = {2'd3, data[13:0]};
        node_pending = PENDING_READ;
      end else begin
        expect_ring_data = data;
        node_pending = PENDING_FORWARD;
      end
    end else begin
      expect_ring_last = 1'b1;
      expect_ring_data = data;
      if (node_pending == PENDING_WRITE)
        node_write(node_address, data);
      if (node_pending == PENDING_READ) begin
        expect_ring_read = 1'b1;
        expect_ring_address = node_address;
      end
    end
    node_previous_valid = 1'b1;
    node_last_header = header;
  endfunction

  function automatic void check_ring_output();
    logic [15:0] want;
    bit known;
    if (driven_tag != 0) begin
      tag_seen[driven_tag] = 1'b1;
      tag_lost[driven_tag] = !(ring_launch_mode == RUNNING && expect_ring_last);
      tag_data[driven_tag] = ring_out_data;
      tag_core_edge[driven_tag] = core_edge;
      driven_tag = 0;
    end
    case (ring_launch_mode)
      IN_RESET: begin
        check(ring_out_valid == 1'b0 && ring_out_data == 16'h0000,
              $sformatf("ring output 0x%04h valid %0b while the ring node is in reset",
                        ring_out_data, ring_out_valid));
      end
      RUNNING: begin
        if (!expect_ring_valid) begin
          check(ring_out_valid == 1'b0 && ring_out_data == 16'h0000,
                $sformatf("ring output 0x%04h valid %0b, expected no word (data zero)",
                          ring_out_data, ring_out_valid));
        end else if (!expect_ring_read) begin
          check(ring_out_valid == 1'b1 && ring_out_data == expect_ring_data,
                $sformatf("ring output 0x%04h valid %0b, expected 0x%04h",
                          ring_out_data, ring_out_valid, expect_ring_data));
        end else begin
          check(ring_out_valid == 1'b1,
                $sformatf("ring read response of 0x%02h missing", expect_ring_address));
          known = 1'b0;
          want = '0;
          if (expect_ring_address == ADDR_ID) begin
            known = 1'b1;
            want = ID_VALUE;
          end else if (is_unused(expect_ring_address)) begin
            known = 1'b1;
          end else if (register_mask(expect_ring_address) != 0 && shadow_known[expect_ring_address]) begin
            known = 1'b1;
            want = shadow[expect_ring_address];
          end
          if (known)
            check(ring_out_data == want,
                  $sformatf("ring read of 0x%02h returned 0x%04h, expected 0x%04h",
                            expect_ring_address, ring_out_data, want));
        end
      end
      default: ;
    endcase
  endfunction

  always @(negedge clk_ring) begin : ring_side
    logic [16:0] word;
    int tag;
    bit first_run;

    check_ring_output();

    rst_ring_n <= ring_reset_request;
    ring_state = next_state(ring_state, ring_reset_request);
    ring_mode = ring_state.mode;
    first_run = ring_state.first_run;

    tag = 0;
    if (first_run && ring_inject_first) begin
      word = {1'b1, ring_inject_header};
      ring_tx_word.push_front({1'b1, 16'($urandom)});
      ring_tx_tag.push_front(ring_inject_tag);
      ring_inject_first = 1'b0;
    end else if (ring_noise && ring_mode != RUNNING) begin
      word = {1'b1, 16'($urandom)};
    end else if (ring_tx_word.size() > 0) begin
      word = ring_tx_word.pop_front();
      tag = ring_tx_tag.pop_front();
    end else begin
      word = {1'b0, 16'($urandom)};
    end
    ring_in_valid <= word[16];
    ring_in_data <= word[15:0];
    driven_tag = tag;

    if (ring_mode == IN_RESET) begin
      reset_shadow();
      node_previous_valid = 1'b0;
      node_last_header = 1'b0;
    end
    if (ring_mode == RUNNING) begin
      if (first_run)
        node_previous_valid = 1'b0;
      predict_ring_word(word[16], word[15:0]);
    end
    ring_launch_mode = ring_mode;
  end

  // Packet transfers
  function automatic int queue_packet(logic [15:0] header, logic [15:0] data, bit gap);
    int tag;
    tag = next_tag++;
    tag_seen[tag] = 1'b0;
    tag_lost[tag] = 1'b0;
    ring_tx_word.push_back({1'b1, header});
    ring_tx_tag.push_back(0);
    ring_tx_word.push_back({1'b1, data});
    ring_tx_tag.push_back(tag);
    if (gap) begin
      ring_tx_word.push_back({1'b0, 16'h0000});
      ring_tx_tag.push_back(0);
    end
    return tag;
  endfunction

  function automatic logic [15:0] make_header(logic [1:0] command, logic [3:0] hop, logic [7:0] address);
    return {command, hop, 2'($urandom), address};
  endfunction

  // Every tagged word is resolved at the next ring cycle, returned or dropped.
  function automatic logic [15:0] take_tag(int tag);
    check(!tag_lost[tag], "ring packet dropped by a node that should be running");
    return tag_data[tag];
  endfunction

  task automatic wait_tag(int tag);
    while (!tag_seen[tag]) @(negedge clk_ring);
  endtask

  // Register sequences. The perform_ tasks run only in the sequencer process below,
  // because Verilator expands a timed task at every call site.
  task automatic perform_access(logic [1:0] command, logic [7:0] address, logic [15:0] value,
                                output logic [15:0] result);
    int tag;
    tag = queue_packet(make_header(command, 4'd0, address), value, 1'b1);
    wait_tag(tag);
    result = take_tag(tag);
    last_answer_edge = tag_core_edge[tag];
  endtask

  task automatic perform_write(logic [7:0] address, logic [15:0] value);
    logic [15:0] ignored;
    perform_access(2'd0, address, value, ignored);
  endtask

  task automatic perform_read(logic [7:0] address, output logic [15:0] value);
    perform_access(2'd1, address, 16'($urandom), value);
  endtask

  // Status polling with the time of each answer in core edges
  logic [15:0] status_value = '0;
  longint      status_edge = 0;

  task automatic perform_read_status();
    perform_read(ADDR_STATUS, status_value);
    status_edge = last_answer_edge;
  endtask

  task automatic perform_wait_status(int bit_index, logic level, int timeout_ring, string what);
    longint start;
    start = ring_edge;
    perform_read_status();
    while (status_value[bit_index] !== level) begin
      if (ring_edge - start > timeout_ring) begin
        fail($sformatf("time-out waiting for %s (STATUS 0x%04h)", what, status_value));
        return;
      end
      perform_read_status();
    end
  endtask

  task automatic perform_wait_ready(int timeout_ring);
    longint start;
    start = ring_edge;
    perform_read_status();
    while (!(status_value[STATUS_READY] && !status_value[STATUS_PENDING])) begin
      if (ring_edge - start > timeout_ring) begin
        fail($sformatf("time-out waiting for core ready and configuration loaded (STATUS 0x%04h)",
                       status_value));
        return;
      end
      perform_read_status();
    end
  endtask

  // Seed access
  logic [15:0] seed_cmd_value = '0;
  longint      seed_cmd_edge = 0;

  task automatic perform_read_seed_cmd();
    perform_read(ADDR_SEED_CMD, seed_cmd_value);
    seed_cmd_edge = last_answer_edge;
    check(seed_cmd_value[15:2] == 0 && !(seed_cmd_value[0] && seed_cmd_value[1]),
          $sformatf("SEED_CMD reads 0x%04h", seed_cmd_value));
  endtask

  task automatic perform_wait_seed_done(int timeout_ring, string what);
    longint start;
    start = ring_edge;
    perform_read_seed_cmd();
    while (!(seed_cmd_value[1] && !seed_cmd_value[0])) begin
      if (ring_edge - start > timeout_ring) begin
        fail($sformatf("time-out waiting for %s (SEED_CMD 0x%04h)", what, seed_cmd_value));
        return;
      end
      perform_read_seed_cmd();
    end
  endtask

  task automatic perform_seed_registers(logic [7:0] onu, logic [63:0] word);
    perform_write(ADDR_SEED_ONU, {8'h00, onu});
    for (int part = 0; part < 4; part++)
      perform_write(ADDR_SEED_DATA0 + 8'(part), word[16 * part +: 16]);
  endtask

  task automatic perform_seed_write(logic [7:0] onu, logic [63:0] word);
    perform_seed_registers(onu, word);
    perform_write(ADDR_SEED_CMD, 16'h0001);
    perform_wait_seed_done(600, $sformatf("seed write of ONU %0d", onu));
  endtask

  task automatic perform_post_seed_read(logic [7:0] onu);
    perform_write(ADDR_SEED_ONU, {8'h00, onu});
    for (int part = 0; part < 4; part++)
      shadow_known[ADDR_SEED_DATA0 + part] = 1'b0;
    perform_write(ADDR_SEED_CMD, 16'h0002);
  endtask

  task automatic perform_fetch_seed_data(output logic [63:0] word);
    logic [15:0] part_value;
    for (int part = 0; part < 4; part++) begin
      perform_read(ADDR_SEED_DATA0 + 8'(part), part_value);
      word[16 * part +: 16] = part_value;
      shadow[ADDR_SEED_DATA0 + part] = part_value;
      shadow_known[ADDR_SEED_DATA0 + part] = 1'b1;
    end
  endtask

  task automatic perform_seed_read(logic [7:0] onu, output logic [63:0] word);
    perform_post_seed_read(onu);
    perform_wait_seed_done(600, $sformatf("seed read of ONU %0d", onu));
    perform_fetch_seed_data(word);
  endtask

  // ---------------------------------------------------------------------------
  // Core side: stimulus player, MAC queue, descriptor reference, LLR checker
  // ---------------------------------------------------------------------------

  logic         core_reset_request = 1'b0;
  domain_mode_t core_mode = UNKNOWN;
  domain_mode_t core_launch_mode = UNKNOWN;
  domain_state_t core_state = '{UNKNOWN, 0, 0, 1'b0};
  longint       core_run_edge = -1;
  bit           core_inject_first = 1'b0;

  // Case contents
  logic [107:0] stim [$];
  logic [83:0]  expected [$];
  logic [23:0]  setup_lines [$];
  logic [71:0]  seed_lines [$];
  logic [23:0]  check_lines [$];
  logic [71:0]  seed_expect_lines [$];
  logic         ready_lines [$];
  int           burst_words [$];
  logic [7:0]   burst_onu [$];
  int           burst_first_word [$];
  string        case_root = "tests/cases";
  string        case_name = "";

  // Player
  bit           play_active = 1'b0;
  int           play_index = 0;
  longint       play_first_edge = 0;
  bit           drop_strobe [int];

  // Single-edge injections
  bit           inject_rx_start = 1'b0;
  bit           inject_descriptor = 1'b0;

  // MAC queue
  logic [31:0]  mac_queue [$];
  int           mac_queue_id [$];
  int           mac_next_id = 0;
  int           push_line_id [int];

  // Descriptor and burst reference. It replays the rules of the specification at the pins
  // and predicts desc_ready exactly while traffic runs.
  bit           bist_ready_low = 1'b0;
  bit           reference_on = 1'b0;
  int           config_preamble = 64;
  int           config_window = 4096;
  bit           held = 1'b0;
  longint       held_edge = 0;
  logic [31:0]  held_data = '0;
  int           held_id = -1;
  longint       ready_from = 0;
  bit           have_previous = 1'b0;
  longint       previous_start = 0;
  int           previous_preamble = 0;
  int           previous_accepted = 0;
  int           emitted_bursts = 0;
  longint       burst_last_preamble [$];
  longint       payload_cycles = 0;
  int           reference_count [8];
  longint       descriptor_accept_edge [int];
  longint       descriptor_start_edge [int];
  int           descriptor_fate [int];

  localparam int FATE_FULL = 1, FATE_LATE = 2, FATE_STALE = 3, FATE_QUEUE_FULL = 4, FATE_NO_LENGTH = 5;
  localparam int COUNT_STALE = 1, COUNT_LATE = 2, COUNT_NO_DESC = 3, COUNT_IGNORED = 4,
                 COUNT_QUEUE_FULL = 5, COUNT_OVERFLOW = 6, COUNT_BURSTS = 7;

  // LLR checker
  bit           llr_expect_on = 1'b0;
  int           word_index = 0;
  longint       last_word_edge = -10;
  int           bursts_done = 0;
  int           current_burst = -1;
  longint       codewords_started = 0;
  longint       strobes_to_previous = 0;
  longint       strobes_to_last = 0;
  longint       grant_floor = 0;
  longint       words_received = 0;
  longint       latency_max = 0;
  bit           latency_measured = 1'b0;
  logic         sampled_desc_ready = 1'b0;

  function automatic string word_fields(logic [83:0] word);
    return $sformatf("first_burst %0b first_cw %0b onu %0d data %018h",
                     word[83], word[82], word[81:74], word[71:0]);
  endfunction

  function automatic string where(longint edge_number);
    if (reference_on && edge_number >= play_first_edge)
      return $sformatf("edge %0d (line %0d of %s)", edge_number, edge_number - play_first_edge, case_name);
    return $sformatf("edge %0d", edge_number);
  endfunction

  function automatic void check_llr_word(longint sample_edge);
    logic [83:0] seen;
    logic [83:0] want;
    seen = {llr_first_burst, llr_first_cw, llr_onu_id, 2'b00, llr_data};
    checks++;
    if (!llr_expect_on || word_index >= expected.size()) begin
      fail($sformatf("unexpected LLR word at %s: %s", where(sample_edge), word_fields(seen)));
      return;
    end
    want = expected[word_index];
    if (seen != want)
      fail($sformatf("LLR word %0d at %s: got %s, expected %s",
                     word_index, where(sample_edge), word_fields(seen), word_fields(want)));
    if (!want[82] && last_word_edge != sample_edge - 1)
      fail($sformatf("LLR word %0d continues a codeword but the word before it left at edge %0d, not %0d",
                     word_index, last_word_edge, sample_edge - 1));
    // A codeword can use strobes up to two edges before its first word, and one strobe may
    // still sit in the input register beyond the 15 grants held, hence the slack of 16.
    if (want[82]) begin
      codewords_started++;
      check(codewords_started <= strobes_to_previous,
            $sformatf("codeword %0d started at edge %0d with only %0d strobes before it",
                      codewords_started, sample_edge, strobes_to_previous));
      check(codewords_started - strobes_to_previous <= GRANT_SLACK + grant_floor,
            $sformatf("codeword %0d started at edge %0d although at most 15 grants are held",
                      codewords_started, sample_edge));
    end
    // Latency runs from the edge that sampled the last preamble cycle to the edge at which
    // the decoder samples the burst's first word.
    if (want[83]) begin
      current_burst++;
      if (current_burst < burst_last_preamble.size()) begin
        if (sample_edge - burst_last_preamble[current_burst] > latency_max)
          latency_max = sample_edge - burst_last_preamble[current_burst];
        latency_measured = 1'b1;
      end else begin
        fail($sformatf("burst %0d left before the bench saw it start", current_burst));
      end
    end
    word_index++;
    words_received++;
    words_checked++;
    last_word_edge = sample_edge;
    if (bursts_done < burst_first_word.size() - 1 && word_index == burst_first_word[bursts_done + 1])
      bursts_done++;
    else if (word_index == expected.size())
      bursts_done = burst_first_word.size();
  endfunction

  function automatic void check_core_outputs(longint sample_edge);
    logic zero_east;
    zero_east = (llr_data == '0) && !llr_first_burst && !llr_first_cw && (llr_onu_id == '0);
    sampled_desc_ready = desc_ready;
    case (core_launch_mode)
      IN_RESET: begin
        check(!llr_valid && zero_east, "east outputs not zero while the core is in reset");
        check(!desc_ready, "desc_ready high while the core is in reset");
      end
      RUNNING, ENTERING: begin
        if (llr_valid) begin
          check_llr_word(sample_edge);
        end else begin
          check(zero_east, $sformatf("east outputs not zero while llr_valid is low (data %018h, onu %0d, first %0b%0b)",
                                     llr_data, llr_onu_id, llr_first_burst, llr_first_cw));
          if (llr_expect_on && word_index > 0 && word_index < expected.size()
              && !expected[word_index][82] && last_word_edge == sample_edge - 1)
            fail($sformatf("gap inside a codeword before LLR word %0d at edge %0d", word_index, sample_edge));
        end
        if (core_launch_mode == RUNNING) begin
          if (core_run_edge >= 0 && sample_edge - 1 < core_run_edge + CLEAR_CYCLES)
            check(!desc_ready, $sformatf("desc_ready high at edge %0d, %0d cycles after the reset",
                                         sample_edge, sample_edge - core_run_edge));
          else if (bist_ready_low)
            check(!desc_ready, "desc_ready high during BIST");
          else if (reference_on)
            check(desc_ready == (!held && sample_edge >= ready_from),
                  $sformatf("desc_ready %0b at %s, expected %0b", desc_ready, where(sample_edge),
                            !held && sample_edge >= ready_from));
        end
      end
      default: ;
    endcase
    if (core_launch_mode != UNKNOWN && core_launch_mode != IN_RESET) begin
      if (codewords_started - strobes_to_last < grant_floor)
        grant_floor = codewords_started - strobes_to_last;
    end
  endfunction

  function automatic void count_reference(int counter);
    reference_count[counter] = (reference_count[counter] + 1) % 65536;
  endfunction

  // Bursts and descriptors at one edge, in the order of the specification
  function automatic void reference_edge(longint edge_number, logic start, logic valid, logic ready,
                                         logic [31:0] data, int id);
    int age;
    int length;
    bit matched;
    int accepted_words;
    if (held && edge_number == held_edge + config_window + 1) begin
      held = 1'b0;
      ready_from = edge_number + 1;
      count_reference(COUNT_STALE);
      descriptor_fate[held_id] = FATE_STALE;
    end
    if (valid && ready) begin
      held = 1'b1;
      held_edge = edge_number;
      held_data = data;
      held_id = id;
      descriptor_accept_edge[id] = edge_number;
    end
    if (!start)
      return;
    if (have_previous && (edge_number < previous_start + previous_preamble + 80
                          || edge_number < previous_start + previous_preamble + previous_accepted)) begin
      count_reference(COUNT_IGNORED);
      return;
    end
    matched = 1'b0;
    length = 0;
    if (held) begin
      age = int'(edge_number - held_edge);
      held = 1'b0;
      ready_from = edge_number + 2;
      descriptor_start_edge[held_id] = edge_number;
      if (age <= 7) begin
        count_reference(COUNT_LATE);
        descriptor_fate[held_id] = FATE_LATE;
      end else begin
        matched = 1'b1;
        length = int'(held_data[31:8]);
      end
    end
    accepted_words = 0;
    if (!matched || length == 0) begin
      count_reference(COUNT_NO_DESC);
      if (matched)
        descriptor_fate[held_id] = FATE_NO_LENGTH;
    end else if (emitted_bursts - bursts_done >= 4) begin
      count_reference(COUNT_QUEUE_FULL);
      descriptor_fate[held_id] = FATE_QUEUE_FULL;
    end else begin
      count_reference(COUNT_BURSTS);
      descriptor_fate[held_id] = FATE_FULL;
      if (emitted_bursts >= burst_words.size()) begin
        fail($sformatf("bench reference starts a burst with LLRs at edge %0d that the case does not expect",
                       edge_number));
      end else begin
        accepted_words = burst_words[emitted_bursts];
        if (burst_onu[emitted_bursts] != held_data[7:0])
          fail($sformatf("bench reference gives burst %0d ONU %0d, the case gives %0d",
                         emitted_bursts, held_data[7:0], burst_onu[emitted_bursts]));
        if (accepted_words > length)
          fail($sformatf("case expects %0d words from burst %0d of length %0d",
                         accepted_words, emitted_bursts, length));
        if (accepted_words < length)
          count_reference(COUNT_OVERFLOW);
      end
      burst_last_preamble.push_back(edge_number + config_preamble - 1);
      payload_cycles += length;
      emitted_bursts++;
    end
    have_previous = 1'b1;
    previous_start = edge_number;
    previous_preamble = config_preamble;
    previous_accepted = accepted_words;
  endfunction

  function automatic void drive_core_inputs(longint edge_number);
    logic [107:0] line;
    logic start;
    logic strobe;
    logic [71:0] samples;
    logic valid;
    logic [31:0] data;
    int id;
    bit first_run;

    rst_core_n <= core_reset_request;
    core_state = next_state(core_state, core_reset_request);
    core_mode = core_state.mode;
    first_run = core_state.first_run;
    if (core_mode == IN_RESET) begin
      codewords_started = 0;
      strobes_to_previous = 0;
      strobes_to_last = 0;
      grant_floor = 0;
    end
    if (first_run)
      core_run_edge = edge_number;

    start = 1'b0;
    strobe = 1'b0;
    samples = '0;
    if (play_active) begin
      line = stim[play_index];
      if (play_index < ready_lines.size())
        check(sampled_desc_ready == ready_lines[play_index],
              $sformatf("desc_ready %0b at line %0d of %s, the model gives %0b", sampled_desc_ready,
                        play_index, case_name, ready_lines[play_index]));
      start = line[107];
      samples = line[106:35];
      strobe = line[1] && !drop_strobe.exists(play_index);
      if (line[34]) begin
        mac_queue.push_back(line[33:2]);
        mac_queue_id.push_back(mac_next_id);
        push_line_id[play_index] = mac_next_id;
        mac_next_id++;
      end
      if (play_index == 0)
        play_first_edge = edge_number;
      play_index++;
      if (play_index >= stim.size())
        play_active = 1'b0;
    end
    if (inject_rx_start) begin
      start = 1'b1;
      inject_rx_start = 1'b0;
    end
    if (first_run && core_inject_first) begin
      start = 1'b1;
      strobe = 1'b1;
      inject_descriptor = 1'b1;
      core_inject_first = 1'b0;
    end

    id = -1;
    if (inject_descriptor) begin
      valid = 1'b1;
      data = $urandom;
      inject_descriptor = 1'b0;
    end else if (mac_queue.size() > 0) begin
      valid = 1'b1;
      data = mac_queue[0];
      id = mac_queue_id[0];
    end else begin
      valid = 1'b0;
      data = $urandom;
    end

    rx_start <= start;
    rx_sample <= samples;
    dec_cw_strobe <= strobe;
    desc_valid <= valid;
    desc_data <= data;

    strobes_to_previous = strobes_to_last;
    if (strobe && core_mode == RUNNING)
      strobes_to_last++;

    if (valid && sampled_desc_ready && core_mode == RUNNING && id >= 0) begin
      void'(mac_queue.pop_front());
      void'(mac_queue_id.pop_front());
    end
    if (reference_on)
      reference_edge(edge_number, start, valid, sampled_desc_ready, data, id);
    core_launch_mode = core_mode;
  endfunction

  // Outputs are sampled and inputs changed at the falling edge, so both belong to the rising
  // edge that follows.
  always @(negedge clk_core) begin : core_side
    longint edge_number;
    edge_number = core_edge + 1;
    check_core_outputs(edge_number);
    drive_core_inputs(edge_number);
  end

  // ---------------------------------------------------------------------------
  // Case files
  // ---------------------------------------------------------------------------

  logic [127:0] loaded [$];

  function automatic int load_hex(string path, int digits, bit required);
    int fd;
    string text;
    int line_number;
    logic [127:0] value;
    int digit_count;
    int tokens;
    bit in_token;
    bit bad;
    byte character;
    logic [3:0] nibble;
    loaded.delete();
    fd = $fopen(path, "r");
    if (fd == 0) begin
      if (required)
        fail($sformatf("cannot open %s", path));
      return -1;
    end
    line_number = 0;
    while ($fgets(text, fd) > 0) begin
      line_number++;
      value = '0;
      digit_count = 0;
      tokens = 0;
      in_token = 1'b0;
      bad = 1'b0;
      for (int i = 0; i < text.len(); i++) begin
        character = text.getc(i);
        if (character == "/" && i + 1 < text.len() && text.getc(i + 1) == "/")
          break;
        if (character == " " || character == "\t" || character == "\n" || character == "\r") begin
          in_token = 1'b0;
          continue;
        end
        if (!in_token) begin
          tokens++;
          in_token = 1'b1;
        end
        if (character >= "0" && character <= "9")
          nibble = 4'(character - "0");
        else if (character >= "a" && character <= "f")
          nibble = 4'(character - "a" + 10);
        else if (character >= "A" && character <= "F")
          nibble = 4'(character - "A" + 10);
        else
          bad = 1'b1;
        value = {value[123:0], nibble};
        digit_count++;
      end
      if (tokens == 0)
        continue;
      if (bad || tokens != 1 || digit_count != digits) begin
        fail($sformatf("%s line %0d is not %0d hex digits", path, line_number, digits));
        continue;
      end
      loaded.push_back(value);
    end
    $fclose(fd);
    return loaded.size();
  endfunction

  task automatic perform_load_case(string name);
    string folder;
    case_name = name;
    folder = {case_root, "/", name, "/"};
    stim.delete();
    expected.delete();
    setup_lines.delete();
    seed_lines.delete();
    check_lines.delete();
    seed_expect_lines.delete();
    ready_lines.delete();
    burst_words.delete();
    burst_onu.delete();
    burst_first_word.delete();
    drop_strobe.delete();

    if (load_hex({folder, "stim.hex"}, 27, 1'b1) > 0)
      foreach (loaded[i]) stim.push_back(loaded[i][107:0]);
    if (load_hex({folder, "expect.hex"}, 21, 1'b1) >= 0)
      foreach (loaded[i]) expected.push_back(loaded[i][83:0]);
    if (load_hex({folder, "setup.hex"}, 6, 1'b1) >= 0)
      foreach (loaded[i]) setup_lines.push_back(loaded[i][23:0]);
    if (load_hex({folder, "seeds.hex"}, 18, 1'b1) >= 0)
      foreach (loaded[i]) seed_lines.push_back(loaded[i][71:0]);
    if (load_hex({folder, "check.hex"}, 6, 1'b1) >= 0)
      foreach (loaded[i]) check_lines.push_back(loaded[i][23:0]);
    if (load_hex({folder, "seeds_expect.hex"}, 18, 1'b0) >= 0)
      foreach (loaded[i]) seed_expect_lines.push_back(loaded[i][71:0]);
    if (load_hex({folder, "ready.hex"}, 1, 1'b0) >= 0)
      foreach (loaded[i]) ready_lines.push_back(loaded[i][0]);
    if (ready_lines.size() != 0 && ready_lines.size() != stim.size())
      fail($sformatf("case %s: ready.hex has %0d lines for %0d stimulus lines", name,
                     ready_lines.size(), stim.size()));

    if (stim.size() == 0)
      fail($sformatf("case %s has no stimulus", name));
    if (check_lines.size() == 0)
      fail($sformatf("case %s has no register checks", name));
    foreach (expected[i]) begin
      if (expected[i][83]) begin
        burst_first_word.push_back(i);
        burst_words.push_back(0);
        burst_onu.push_back(expected[i][81:74]);
      end else if (i == 0) begin
        fail($sformatf("case %s: the first expected word does not start a burst", name));
      end
      if (burst_words.size() > 0)
        burst_words[burst_words.size() - 1]++;
    end
    $display("case %s: %0d stimulus lines, %0d expected words in %0d bursts",
             name, stim.size(), expected.size(), burst_words.size());
  endtask

  // ---------------------------------------------------------------------------
  // Case sequence
  // ---------------------------------------------------------------------------

  logic [15:0] counter_base [8];
  int          counter_extra [8];

  task automatic wait_core_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count) @(negedge clk_ring);
  endtask

  task automatic perform_apply_setup();
    bit written [8];
    foreach (written[i]) written[i] = 1'b0;
    foreach (setup_lines[i])
      if (setup_lines[i][23:16] >= 8'h01 && setup_lines[i][23:16] <= 8'h07)
        written[setup_lines[i][23:16]] = 1'b1;
    for (int address = 1; address <= 7; address++)
      if (!written[address] && shadow[address] != reset_value(8'(address)))
        perform_write(8'(address), reset_value(8'(address)));
    foreach (setup_lines[i])
      perform_write(setup_lines[i][23:16], setup_lines[i][15:0]);
  endtask

  task automatic perform_apply_seeds();
    foreach (seed_lines[i])
      perform_seed_write(seed_lines[i][71:64], seed_lines[i][63:0]);
  endtask

  task automatic perform_read_counter_base();
    for (int counter = 1; counter <= 7; counter++) begin
      perform_read(ADDR_STATUS + 8'(counter), counter_base[counter]);
      counter_extra[counter] = 0;
      reference_count[counter] = 0;
    end
  endtask

  // Everything up to the first stimulus line
  task automatic perform_prepare_case();
    perform_apply_setup();
    perform_apply_seeds();
    perform_wait_ready(1000);
    perform_read_counter_base();
    config_preamble = int'(shadow[ADDR_PREAMBLE]);
    config_window = int'(shadow[ADDR_DESC_WINDOW]);
  endtask

  task automatic start_traffic();
    mac_queue.delete();
    mac_queue_id.delete();
    push_line_id.delete();
    descriptor_accept_edge.delete();
    descriptor_start_edge.delete();
    descriptor_fate.delete();
    held = 1'b0;
    ready_from = 0;
    have_previous = 1'b0;
    emitted_bursts = 0;
    burst_last_preamble.delete();
    payload_cycles = 0;
    word_index = 0;
    last_word_edge = -10;
    bursts_done = 0;
    current_burst = -1;
    words_received = 0;
    llr_expect_on = 1'b1;
    reference_on = 1'b1;
    play_index = 0;
    play_first_edge = 64'h7FFF_FFFF_FFFF_FFFF;
    play_active = 1'b1;
  endtask

  // Stops traffic at once, as before a reset
  function automatic void stop_traffic();
    play_active = 1'b0;
    reference_on = 1'b0;
    mac_queue.delete();
    mac_queue_id.delete();
  endfunction

  task automatic wait_all_words(int timeout);
    longint start;
    while (play_active) @(negedge clk_core);
    start = core_edge;
    while (word_index < expected.size()) begin
      if (core_edge - start > timeout) begin
        fail($sformatf("case %s: %0d of %0d LLR words arrived within %0d cycles of the last stimulus line",
                       case_name, word_index, expected.size(), timeout));
        return;
      end
      @(negedge clk_core);
    end
  endtask

  task automatic perform_check_registers(logic [15:0] status_mask);
    logic [15:0] value;
    logic [15:0] delta;
    int counter;
    foreach (check_lines[i]) begin
      perform_read(check_lines[i][23:16], value);
      if (check_lines[i][23:16] > ADDR_STATUS && check_lines[i][23:16] <= ADDR_BURSTS) begin
        counter = check_lines[i][23:16] - ADDR_STATUS;
        delta = value - counter_base[counter];
        check(delta == 16'(check_lines[i][15:0] + counter_extra[counter]),
              $sformatf("case %s: counter 0x%02h rose by %0d, expected %0d", case_name,
                        check_lines[i][23:16], delta, 16'(check_lines[i][15:0] + counter_extra[counter])));
        check(reference_count[counter] == int'(check_lines[i][15:0]),
              $sformatf("case %s: bench reference counts %0d at 0x%02h, the case %0d", case_name,
                        reference_count[counter], check_lines[i][23:16], check_lines[i][15:0]));
      end else if (check_lines[i][23:16] == ADDR_STATUS) begin
        check((value & status_mask) == (check_lines[i][15:0] & status_mask),
              $sformatf("case %s: STATUS 0x%04h, expected 0x%04h under mask 0x%04h", case_name,
                        value, check_lines[i][15:0], status_mask));
      end else begin
        check(value == check_lines[i][15:0],
              $sformatf("case %s: register 0x%02h reads 0x%04h, expected 0x%04h", case_name,
                        check_lines[i][23:16], value, check_lines[i][15:0]));
      end
    end
  endtask

  logic [63:0] seed_override [int];
  logic [7:0]  probe_onus [$];

  task automatic perform_check_seed_words();
    logic [63:0] word;
    logic [63:0] want;
    foreach (seed_expect_lines[i]) begin
      perform_seed_read(seed_expect_lines[i][71:64], word);
      want = seed_expect_lines[i][63:0];
      if (seed_override.exists(int'(seed_expect_lines[i][71:64])))
        want = seed_override[int'(seed_expect_lines[i][71:64])];
      check(word == want, $sformatf("case %s: seed of ONU %0d reads %016h, expected %016h", case_name,
                                    seed_expect_lines[i][71:64], word, want));
    end
  endtask

  // From the last stimulus line to the register checks
  task automatic perform_finish_case(logic [15:0] status_mask);
    wait_all_words(4000);
    // Counters reach the ring as a snapshot about every 100 ns, and the last sweep needs 80 cycles.
    wait_core_cycles(400);
    check(emitted_bursts == burst_words.size(),
          $sformatf("case %s: bench reference starts %0d bursts with LLRs, the case expects %0d",
                    case_name, emitted_bursts, burst_words.size()));
    check(mac_queue.size() == 0, $sformatf("case %s: %0d descriptors never accepted", case_name,
                                           mac_queue.size()));
    perform_check_registers(status_mask);
    perform_check_seed_words();
  endtask

  task automatic play_case(string name);
    load_case(name);
    prepare_case();
    start_traffic();
    finish_case(16'hFFFF);
  endtask

  // Resets
  task automatic power_up(bit hold_core);
    core_reset_request = 1'b0;
    ring_reset_request = 1'b0;
    while (!(ring_mode == IN_RESET && core_mode == IN_RESET)) @(negedge clk_ring);
    wait_ring_cycles(2);
    ring_reset_request = 1'b1;
    while (!(ring_mode == RUNNING)) @(negedge clk_ring);
    if (!hold_core) begin
      core_reset_request = 1'b1;
      while (!(core_mode == RUNNING)) @(negedge clk_core);
    end
  endtask

  task automatic core_reset(int cycles, bit inject);
    stop_traffic();
    core_reset_request = 1'b0;
    while (!(core_mode == IN_RESET)) @(negedge clk_core);
    llr_expect_on = 1'b0;
    wait_core_cycles(cycles);
    core_inject_first = inject;
    core_reset_request = 1'b1;
    while (!(core_mode == RUNNING)) @(negedge clk_core);
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------

  function automatic int find_start_line(int count);
    int seen;
    seen = 0;
    foreach (stim[i])
      if (stim[i][107]) begin
        if (seen == count)
          return i;
        seen++;
      end
    return -1;
  endfunction

  task automatic run_workload();
    power_up(1'b0);
    play_case("workload");
    if (payload_cycles > 0 && latency_measured) begin
      $display("FIGURE llr_per_cycle %0.3f", 12.0 * real'(words_received) / real'(payload_cycles));
      $display("FIGURE latency_cycles %0d", latency_max);
    end else begin
      fail("workload gave no payload to measure");
    end
  endtask

  task automatic run_case(string name);
    power_up(1'b0);
    play_case(name);
  endtask

  function automatic int mac_push(logic [31:0] data);
    mac_queue.push_back(data);
    mac_queue_id.push_back(mac_next_id);
    return mac_next_id++;
  endfunction

  function automatic logic [63:0] seed_word(logic [8:0] tap0, logic [8:0] tap1, logic [8:0] tap2,
                                            logic [8:0] tap3, logic [8:0] tap4);
    return {1'b1, 18'd0, tap4, tap3, tap2, tap1, tap0};
  endfunction

  function automatic bit onu_in_case(logic [7:0] onu);
    foreach (stim[i])
      if (stim[i][34] && stim[i][9:2] == onu)
        return 1'b1;
    foreach (seed_lines[i])
      if (seed_lines[i][71:64] == onu)
        return 1'b1;
    foreach (seed_expect_lines[i])
      if (seed_expect_lines[i][71:64] == onu)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic perform_counter_totals(string when);
    logic [15:0] value;
    logic [15:0] delta;
    int counter;
    foreach (check_lines[i]) begin
      if (check_lines[i][23:16] > ADDR_STATUS && check_lines[i][23:16] <= ADDR_BURSTS) begin
        counter = check_lines[i][23:16] - ADDR_STATUS;
        perform_read(check_lines[i][23:16], value);
        delta = value - counter_base[counter];
        check(delta == 16'(check_lines[i][15:0] + counter_extra[counter]),
              $sformatf("%s: counter 0x%02h rose by %0d, expected %0d", when, check_lines[i][23:16],
                        delta, 16'(check_lines[i][15:0] + counter_extra[counter])));
      end
    end
  endtask

  task automatic perform_counters_cleared(int ignored, string when);
    logic [15:0] value;
    for (int counter = 1; counter <= 7; counter++) begin
      perform_read(ADDR_STATUS + 8'(counter), value);
      check(value == ((counter == ADDR_RX_IGNORED - ADDR_STATUS) ? 16'(ignored) : 16'd0),
            $sformatf("%s: counter 0x%02h reads %0d", when, ADDR_STATUS + 8'(counter), value));
    end
  endtask

  // Seeds: a ring write against the write-back of the same ONU, then against a held descriptor
  task automatic run_seeds();
    int target_line;
    int id;
    logic [7:0] target_onu;
    logic [7:0] other_onu;
    logic [63:0] ring_word;
    logic [63:0] other_word;
    logic [63:0] word;
    longint burst_end;
    longint drop_edge;
    longint start;
    longint posted_edge;

    power_up(1'b0);
    load_case("seeds");
    prepare_case();

    target_line = -1;
    foreach (stim[i])
      if (stim[i][34])
        target_line = i;
    if (target_line < 0) begin
      fail("case seeds has no descriptor");
      return;
    end
    target_onu = stim[target_line][9:2];
    ring_word = seed_word(9'h1F3, 9'h005, 9'h04A, 9'h1FA, 9'h002);
    set_seed_registers(target_onu, ring_word);

    start_traffic();
    while (!(push_line_id.exists(target_line))) @(negedge clk_core);
    id = push_line_id[target_line];
    while (!(descriptor_accept_edge.exists(id))) @(negedge clk_core);
    ring_write(ADDR_SEED_CMD, 16'h0001);
    posted_edge = last_answer_edge;
    start = ring_edge;
    read_seed_cmd();
    while (!seed_cmd_value[1]) begin
      check(seed_cmd_value[0], "SEED_CMD shows neither busy nor done after a seed write");
      if (ring_edge - start > 2000) begin
        fail("time-out waiting for the seed write held by a burst of its ONU");
        break;
      end
      read_seed_cmd();
    end
    if (!descriptor_fate.exists(id) || descriptor_fate[id] != FATE_FULL) begin
      fail($sformatf("case seeds: the descriptor of ONU %0d queued at line %0d started no burst",
                     target_onu, target_line));
    end else begin
      burst_end = descriptor_start_edge[id] + config_preamble - 1;
      $display("seed write to ONU 0x%02h posted by edge %0d, its burst starts at edge %0d, done seen at edge %0d",
               target_onu, posted_edge, descriptor_start_edge[id], seed_cmd_edge);
      check(seed_cmd_edge > burst_end,
            $sformatf("seed write to ONU %0d done by edge %0d, before its burst's preamble ended at edge %0d",
                      target_onu, seed_cmd_edge, burst_end));
    end
    seed_override[int'(target_onu)] = ring_word;
    finish_case(16'hFFFF);
    seed_read(target_onu, word);
    check(word == ring_word, $sformatf("seed of ONU %0d reads %016h after the write-back, the ring wrote %016h",
                                       target_onu, word, ring_word));

    // Held descriptor: another ONU completes at once, the held ONU waits for the drop
    other_onu = 8'hC3;
    while (onu_in_case(other_onu))
      other_onu++;
    other_word = seed_word(9'h003, 9'h1F0, 9'h050, 9'h00C, 9'h1FF);
    ring_write(ADDR_DESC_WINDOW, 16'd3000);
    wait_core_ready(200);
    config_window = 3000;
    id = mac_push({24'd5, target_onu});
    while (!(descriptor_accept_edge.exists(id))) @(negedge clk_core);
    drop_edge = descriptor_accept_edge[id] + config_window + 1;
    seed_write(other_onu, other_word);
    $display("seed write to ONU 0x%02h: done seen at edge %0d", other_onu, seed_cmd_edge);
    check(seed_cmd_edge < drop_edge,
          $sformatf("seed write to ONU %0d waited for a descriptor of ONU %0d", other_onu, target_onu));
    set_seed_registers(target_onu, other_word ^ 64'h0000_0000_0000_1111);
    ring_write(ADDR_SEED_CMD, 16'h0001);
    ring_write(ADDR_SEED_CMD, 16'h0002);
    ring_write(ADDR_BIST_CMD, 16'h0001);
    set_seed_registers(other_onu, ~other_word);
    start = ring_edge;
    read_seed_cmd();
    while (!seed_cmd_value[1]) begin
      check(seed_cmd_value[0], "SEED_CMD shows neither busy nor done after a seed write");
      if (ring_edge - start > 800) begin
        fail("time-out waiting for the seed write held by a descriptor");
        break;
      end
      read_seed_cmd();
    end
    $display("seed write to ONU 0x%02h with its descriptor held: done seen at edge %0d, the descriptor drops at edge %0d",
             target_onu, seed_cmd_edge, drop_edge);
    check(seed_cmd_edge > drop_edge,
          $sformatf("seed write to ONU %0d done by edge %0d while its descriptor was held until edge %0d",
                    target_onu, seed_cmd_edge, drop_edge));
    check(descriptor_fate.exists(id) && descriptor_fate[id] == FATE_STALE,
          "bench reference did not drop the held descriptor");
    read_status();
    check(status_value[5:2] == 4'b0000,
          $sformatf("STATUS 0x%04h after a BIST start written while a seed access was busy", status_value));
    seed_read(target_onu, word);
    check(word == (other_word ^ 64'h0000_0000_0000_1111),
          $sformatf("seed of ONU %0d reads %016h after the held write", target_onu, word));
    seed_read(other_onu, word);
    check(word == other_word, $sformatf("seed of ONU %0d reads %016h, written %016h", other_onu, word, other_word));
    counter_extra[ADDR_DESC_STALE - ADDR_STATUS]++;
    check_counter_totals("seeds after the held descriptor");
  endtask

  // Strobes of reset_b less the first, which the bench gives in the first cycle after the reset
  task automatic move_first_strobe();
    int codewords;
    int strobes;
    codewords = 0;
    foreach (expected[i])
      if (expected[i][82])
        codewords++;
    strobes = 0;
    foreach (stim[i])
      if (stim[i][1]) begin
        if (strobes == 0 || strobes >= codewords)
          drop_strobe[i] = 1'b1;
        strobes++;
      end
    if (strobes < codewords)
      fail($sformatf("case %s grants %0d of %0d codewords", case_name, strobes, codewords));
  endtask

  task automatic post_seed_access(logic [7:0] onu, bit write_access);
    if (write_access)
      ring_write(ADDR_SEED_CMD, 16'h0001);
    else
      post_seed_read(onu);
  endtask

  task automatic check_seeds_invalid(string when);
    logic [63:0] word;
    foreach (probe_onus[i]) begin
      seed_read(probe_onus[i], word);
      check(!word[63], $sformatf("%s: seed of ONU 0x%02h reads %016h, expected the valid bit clear",
                                 when, probe_onus[i], word));
    end
  endtask

  task automatic run_core_reset();
    int line;
    int cut;
    logic [15:0] value;
    logic [63:0] word;

    power_up(1'b0);
    for (int round = 0; round < 2; round++) begin
      if (round == 1) begin
        core_reset(20, 1'b0);
        wait_core_ready(1000);
      end
      load_case("reset_a");

      // Valid seeds at both ends of the store, to be invalidated by the reset
      probe_onus = '{8'h00, 8'h5C, 8'hFF, 8'h90, 8'h91};
      foreach (probe_onus[i]) begin
        seed_write(probe_onus[i], seed_word(9'h002, 9'h1FC, 9'h041, 9'h1F0, 9'h001));
        seed_read(probe_onus[i], word);
        check(word[63], $sformatf("seed of ONU 0x%02h not valid after its write", probe_onus[i]));
      end
      prepare_case();
      line = find_start_line(1);
      if (line < 0)
        line = find_start_line(0);
      if (line < 0) begin
        fail("case reset_a has no burst");
        return;
      end
      if (round == 0)
        cut = line + config_preamble / 2;
      else
        cut = line + config_preamble + 40;
      if (cut >= stim.size()) begin
        fail("case reset_a ends before the reset point");
        return;
      end
      start_traffic();
      while (!(play_index >= cut)) @(negedge clk_core);
      $display("core reset at line %0d of reset_a, %0d LLR words out", cut, word_index);
      stop_traffic();
      core_reset_request = 1'b0;
      while (!(core_mode == IN_RESET)) @(negedge clk_core);
      llr_expect_on = 1'b0;

      // The ring keeps forwarding and storing
      ring_read(ADDR_ID, value);
      ring_read(ADDR_PREAMBLE, value);
      ring_write(ADDR_LLR_GAIN, shadow[ADDR_LLR_GAIN]);
      ring_read(ADDR_LLR_GAIN, value);
      post_seed_read(round == 0 ? 8'hFF : 8'h00);
      wait_core_cycles(40);

      core_inject_first = 1'b1;
      core_reset_request = 1'b1;
      while (!(core_mode == RUNNING)) @(negedge clk_core);

      // The reset lasted longer than the status snapshot lags, so this read is from the clear.
      read_status();
      check(!status_value[STATUS_READY] && status_edge < core_run_edge + CLEAR_CYCLES,
            $sformatf("STATUS 0x%04h at edge %0d, during the clear after the reset at edge %0d",
                      status_value, status_edge, core_run_edge));
      wait_core_ready(1000);
      check_counters_cleared(1, "after the core reset");
      wait_seed_done(200, "seed read held by the core reset");
      fetch_seed_data(word);
      check(!word[63], $sformatf("seed read posted during the core reset returned the valid word %016h", word));
      probe_onus.push_back(burst_onu[0]);
      check_seeds_invalid("after the core reset");

      load_case("reset_b");
      move_first_strobe();
      prepare_case();
      start_traffic();
      finish_case(16'hFFFF);
    end

    // Resets around the end of a preamble, where the burst's write-back may be pending. Each
    // also posts a seed access to one end of the store during the reset or during the clear.
    for (int step = 0; step < 5; step++) begin
      logic [7:0] onu;
      logic [63:0] written;
      bit write_access;
      bit during_clear;
      onu = step[0] ? 8'hFF : 8'h00;
      write_access = step[1];
      during_clear = step[0] ^ step[2];
      written = seed_word(9'(step), 9'h1F7, 9'h03E, 9'h00D, 9'h1FB);
      seed_write(onu, seed_word(9'h004, 9'h1F9, 9'h045, 9'h1EE, 9'h003));
      load_case("reset_b");
      prepare_case();
      if (write_access)
        set_seed_registers(onu, written);
      cut = find_start_line(0) + config_preamble + 2 + 3 * step;
      start_traffic();
      while (play_index < cut) @(negedge clk_core);
      stop_traffic();
      core_reset_request = 1'b0;
      while (core_mode != IN_RESET) @(negedge clk_core);
      llr_expect_on = 1'b0;
      if (!during_clear)
        post_seed_access(onu, write_access);
      wait_core_cycles(10);
      core_reset_request = 1'b1;
      while (core_mode != RUNNING) @(negedge clk_core);
      if (during_clear)
        post_seed_access(onu, write_access);
      wait_core_ready(1000);
      wait_seed_done(200, "seed access held by the post-reset clear");
      probe_onus = '{burst_onu[0]};
      if (write_access) begin
        seed_read(onu, word);
        check(word == written, $sformatf("seed of ONU 0x%02h reads %016h, written %016h %s the core reset",
                                         onu, word, written, during_clear ? "after" : "during"));
      end else begin
        fetch_seed_data(word);
        check(!word[63], $sformatf("seed read of ONU 0x%02h posted %s the core reset returned %016h", onu,
                                   during_clear ? "after" : "during", word));
        probe_onus.push_back(onu);
      end
      check_seeds_invalid($sformatf("after a core reset %0d lines after the preamble", 2 + 3 * step));
    end
  endtask

  task automatic run_ring_reset();
    int tag;
    power_up(1'b0);
    load_case("reset_a");
    prepare_case();
    start_traffic();
    while (!(play_index >= stim.size() / 2)) @(negedge clk_core);
    $display("ring reset at line %0d of reset_a", play_index);

    // Words keep arriving through the reset and must be dropped
    ring_noise = 1'b1;
    ring_reset_request = 1'b0;
    while (!(ring_mode == IN_RESET)) @(negedge clk_ring);
    wait_ring_cycles(4);
    tag = next_tag++;
    tag_seen[tag] = 1'b0;
    tag_lost[tag] = 1'b0;
    ring_inject_header = make_header(2'd1, 4'd0, ADDR_PREAMBLE);
    ring_inject_tag = tag;
    ring_inject_first = 1'b1;
    ring_reset_request = 1'b1;
    while (!(ring_mode == RUNNING)) @(negedge clk_ring);
    ring_noise = 1'b0;
    wait_tag(tag);
    check(take_tag(tag) == reset_value(ADDR_PREAMBLE),
          $sformatf("PREAMBLE reads %0d in the first ring cycle after the reset", tag_data[tag]));

    finish_case(16'hFFFF);
    for (int address = 1; address <= 7; address++) begin
      logic [15:0] value;
      ring_read(8'(address), value);
    end
  endtask

  // Index of the macro whose model carries a cell fault (+fault_macro), else -1
  int fault_macro = -1;

  // One BIST run, with probes of what the core must refuse or hold meanwhile
  task automatic perform_bist_run(bit inject, logic [4:0] index, bit probes);
    logic [15:0] ignored_before;
    logic [15:0] ignored_after;
    logic [63:0] word;
    logic [63:0] written;
    string what;
    what = inject ? $sformatf("BIST with a fault in macro %0d", index) : "BIST";
    stop_traffic();
    written = seed_word(9'h011, 9'h1EE, 9'h03C, 9'h022, 9'h1DD);
    if (probes)
      perform_read(ADDR_RX_IGNORED, ignored_before);
    perform_write(ADDR_BIST_CMD, {3'b000, index, 3'b000, inject, 3'b000, 1'b1});
    perform_wait_status(STATUS_BUSY, 1'b1, 120, {what, " busy"});
    bist_ready_low = 1'b1;
    check(!status_value[STATUS_REFUSED], $sformatf("%s: STATUS[5] still set after an accepted start", what));
    check(!status_value[STATUS_READY], $sformatf("%s: STATUS[1] core ready during BIST", what));
    if (probes) begin
      inject_rx_start = 1'b1;
      repeat (8) begin
        @(negedge clk_core);
        inject_descriptor = 1'b1;
      end
      perform_post_seed_read(8'hFF);
      perform_read_status();
      while (status_value[STATUS_BUSY]) begin
        perform_read_seed_cmd();
        check(seed_cmd_value[0] && !seed_cmd_value[1], "seed read carried out during BIST");
        perform_read_status();
      end
    end else if (inject && index == 0) begin
      perform_seed_registers(8'h00, written);
      perform_write(ADDR_SEED_CMD, 16'h0001);
    end
    perform_wait_status(STATUS_DONE, 1'b1, 600, {what, " done"});
    bist_ready_low = 1'b0;
    $display("%s: STATUS 0x%04h at edge %0d", what, status_value, status_edge);
    check(!status_value[STATUS_BUSY], $sformatf("%s: busy and done together", what));
    if (inject)
      check(!status_value[STATUS_PASS] && status_value[12:8] == index,
            $sformatf("%s: STATUS 0x%04h, expected a fail in macro %0d", what, status_value, index));
    else if (fault_macro >= 0)
      check(!status_value[STATUS_PASS] && status_value[12:8] == 5'(fault_macro),
            $sformatf("%s: STATUS 0x%04h, expected a fail in macro %0d from its cell fault", what,
                      status_value, fault_macro));
    else
      check(status_value[STATUS_PASS], $sformatf("%s: STATUS 0x%04h, expected a pass", what, status_value));
    perform_wait_ready(200);
    if (probes) begin
      perform_wait_seed_done(200, "seed read held by BIST");
      perform_fetch_seed_data(word);
      check(!word[63], $sformatf("seed of ONU 0xFF reads %016h after BIST, expected the valid bit clear", word));
      perform_read(ADDR_RX_IGNORED, ignored_after);
      check(ignored_after == ignored_before + 16'd1,
            $sformatf("RX_IGNORED rose by %0d over BIST with one rx_start", ignored_after - ignored_before));
    end
    if (inject && index == 0) begin
      perform_wait_seed_done(200, "seed write held by BIST");
      perform_seed_read(8'h00, word);
      check(word == written, $sformatf("seed of ONU 0x00 reads %016h after BIST, written %016h", word, written));
    end
  endtask

  task automatic run_bist();
    int line;
    logic [63:0] word;
    logic [15:0] value;
    power_up(1'b0);
    load_case("bist_traffic");
    prepare_case();
    line = find_start_line(0);
    if (line < 0) begin
      fail("case bist_traffic has no burst");
      return;
    end

    // A start with a burst in flight is refused and changes nothing
    start_traffic();
    while (!(play_index > line)) @(negedge clk_core);
    check(have_previous && previous_start == play_first_edge + line,
          "case bist_traffic: the first rx_start started no burst");
    ring_write(ADDR_BIST_CMD, 16'h0001);
    wait_status(STATUS_REFUSED, 1'b1, 100, "STATUS[5] after a BIST start during traffic");
    check(!status_value[STATUS_BUSY] && !status_value[STATUS_DONE],
          $sformatf("BIST ran during traffic (STATUS 0x%04h)", status_value));
    finish_case(16'hFFDF);
    read_status();
    check(status_value[STATUS_REFUSED] && !status_value[STATUS_DONE],
          $sformatf("STATUS 0x%04h after the refused start", status_value));

    seed_write(8'hFF, seed_word(9'h001, 9'h002, 9'h040, 9'h1FE, 9'h1FF));
    seed_read(8'hFF, word);
    check(word[63], "seed of ONU 0xFF not valid after its write");
    bist_run(1'b0, 5'd0, 1'b1);
    for (int index = 0; index <= 16; index++)
      bist_run(1'b1, 5'(index), 1'b0);

    // Traffic after BIST, with every seed invalid
    prepare_case();
    start_traffic();
    finish_case(16'h0003);
    read_status();
    check(status_value[STATUS_DONE] && !status_value[STATUS_PASS] && status_value[12:8] == 5'd16
          && !status_value[STATUS_REFUSED] && !status_value[STATUS_BUSY],
          $sformatf("STATUS 0x%04h after traffic, expected the last BIST result (fail in macro 16)",
                    status_value));
  endtask

  // BIST against the cell fault of one macro model, which only the full march order finds
  task automatic run_cell_fault();
    int victim;
    int aggressor;
    power_up(1'b0);
    if (!$value$plusargs("fault_addr=%d", victim) || !$value$plusargs("fault_aggressor=%d", aggressor)
        || fault_macro < 0 || fault_macro > 16 || victim <= aggressor) begin
      fail("run cell_fault needs +fault_macro=0 to 16 and +fault_addr above +fault_aggressor");
      return;
    end
    wait_core_ready(1000);
    bist_run(1'b0, 5'd0, 1'b0);
  endtask

  // Reads of all 256 addresses back to back
  task automatic perform_sweep(logic [15:0] status_expected, string when);
    int tags [256];
    for (int address = 0; address < 256; address++)
      tags[address] = queue_packet(make_header(2'd1, 4'd0, 8'(address)), 16'($urandom), address == 255);
    wait_tag(tags[255]);
    for (int address = 0; address < 256; address++) begin
      check(tag_seen[tags[address]], $sformatf("%s: no answer from address 0x%02h", when, address));
      if (address == ADDR_SEED_CMD || (address >= ADDR_DESC_STALE && address <= ADDR_BURSTS))
        check(tag_data[tags[address]] == 16'h0000,
              $sformatf("%s: 0x%02h reads 0x%04h", when, address, tag_data[tags[address]]));
      if (address == ADDR_STATUS)
        check(tag_data[tags[address]] == status_expected,
              $sformatf("%s: STATUS reads 0x%04h, expected 0x%04h", when, tag_data[tags[address]],
                        status_expected));
    end
  endtask

  task automatic run_ring();
    logic [15:0] value;
    logic [15:0] patterns [5];
    logic [63:0] word;
    logic [63:0] written;
    int tag;

    power_up(1'b1);
    sweep_addresses(16'h0000, "reset values with the core in reset");
    core_reset_request = 1'b1;
    while (!(core_mode == RUNNING)) @(negedge clk_core);
    wait_core_ready(1000);
    sweep_addresses(16'h0002, "reset values with the core ready");

    // Read and write of every writable register
    patterns = '{16'hFFFF, 16'h0000, 16'hA5A5, 16'h5A5A, 16'($urandom)};
    for (int address = 1; address <= 8'h14; address++) begin
      if (register_mask(8'(address)) == 0)
        continue;
      foreach (patterns[p]) begin
        ring_write(8'(address), patterns[p]);
        ring_read(8'(address), value);
      end
      ring_write(8'(address), reset_value(8'(address)));
    end
    wait_core_ready(200);

    // Writes to read-only and unused addresses are acknowledged and change nothing
    for (int address = 0; address < 256; address++)
      if (register_mask(8'(address)) == 0 && address != ADDR_SEED_CMD && address != ADDR_BIST_CMD)
        tag = queue_packet(make_header(2'd0, 4'd0, 8'(address)), 16'hFFFF, address == 255);
    wait_tag(tag);
    wait_core_cycles(300);
    sweep_addresses(16'h0002, "after writes to read-only and unused addresses");

    // Other nodes' packets, acknowledges and responses
    for (int hop = 0; hop < 16; hop++) begin
      if (hop != 0) begin
        tag = queue_packet(make_header(2'd0, 4'(hop), ADDR_PREAMBLE), 16'($urandom), 1'b1);
        tag = queue_packet(make_header(2'd1, 4'(hop), 8'($urandom)), 16'($urandom), 1'b1);
      end
      tag = queue_packet(make_header(2'd2, 4'(hop), 8'($urandom)), 16'($urandom), 1'b1);
      tag = queue_packet(make_header(2'd3, 4'(hop), 8'($urandom)), 16'($urandom), hop == 15);
    end
    wait_tag(tag);
    ring_read(ADDR_PREAMBLE, value);

    // Back-to-back packets of every kind
    for (int packet = 0; packet < 24; packet++) begin
      logic [1:0] command;
      logic [3:0] hop;
      logic [7:0] address;
      command = 2'($urandom);
      hop = ($urandom % 3 == 0) ? 4'($urandom) : 4'd0;
      address = (packet % 2 == 0) ? ADDR_LLR_GAIN : 8'($urandom % 8'h28);
      if (command == 2'd0 && hop == 4'd0 && (address == ADDR_SEED_CMD || address == ADDR_BIST_CMD))
        address = ADDR_CW_LEN;
      tag = queue_packet(make_header(command, hop, address), 16'($urandom), packet == 23);
    end
    wait_tag(tag);
    for (int address = 1; address <= 7; address++)
      ring_write(8'(address), reset_value(8'(address)));
    wait_core_ready(200);

    // Seed access and a command without start bits
    written = seed_word(9'h1FD, 9'h00E, 9'h03F, 9'h007, 9'h1F9);
    seed_write(8'h42, written);
    seed_read(8'h42, word);
    check(word == written, $sformatf("seed of ONU 0x42 reads %016h, written %016h", word, written));
    seed_read(8'h43, word);
    check(!word[63], $sformatf("seed of ONU 0x43 reads %016h although never written", word));
    ring_write(ADDR_SEED_CMD, 16'h0000);
    read_seed_cmd();
    check(!seed_cmd_value[0], "SEED_CMD busy after a write without a command");
    ring_write(ADDR_BIST_CMD, 16'h1F10);
    wait_core_cycles(300);
    read_status();
    check(status_value == 16'h0002, $sformatf("STATUS 0x%04h after BIST_CMD without start", status_value));
  endtask

  task automatic run_config_reset();
    logic [63:0] written;
    logic [63:0] word;

    power_up(1'b1);
    load_case("short");

    // Configuration and a seed write while the core is in reset
    foreach (setup_lines[i])
      ring_write(setup_lines[i][23:16], setup_lines[i][15:0]);
    ring_write(ADDR_PREAMBLE, shadow[ADDR_PREAMBLE]);
    read_status();
    check(status_value[STATUS_PENDING] && !status_value[STATUS_READY],
          $sformatf("STATUS 0x%04h after a configuration write with the core in reset", status_value));
    written = seed_word(9'h1F8, 9'h00B, 9'h047, 9'h1F5, 9'h003);
    set_seed_registers(8'hFF, written);
    ring_write(ADDR_SEED_CMD, 16'h0001);
    read_seed_cmd();
    check(seed_cmd_value[0] && !seed_cmd_value[1], "seed write carried out with the core in reset");
    ring_write(ADDR_SEED_CMD, 16'h0002);
    ring_write(ADDR_BIST_CMD, 16'h0001);
    set_seed_registers(8'h00, written ^ 64'h3FF);
    wait_core_cycles(100);
    read_seed_cmd();
    check(seed_cmd_value[0] && !seed_cmd_value[1], "seed write carried out with the core in reset");

    core_reset_request = 1'b1;
    while (!(core_mode == RUNNING)) @(negedge clk_core);
    wait_core_ready(1000);
    wait_seed_done(200, "seed write held by the core reset");
    read_status();
    check(status_value[5:2] == 4'b0000,
          $sformatf("STATUS 0x%04h after a BIST start written while a seed access was busy", status_value));
    fetch_seed_data(word);
    check(word == (written ^ 64'h3FF), $sformatf("SEED_DATA holds %016h after the held write, the ring wrote %016h since",
                                                 word, written ^ 64'h3FF));
    seed_read(8'hFF, word);
    check(word == written, $sformatf("seed of ONU 0xFF reads %016h after the clear, written %016h", word, written));
    seed_read(8'h00, word);
    check(!word[63], $sformatf("seed of ONU 0x00 reads %016h, from registers changed while busy", word));

    check_counters_cleared(0, "after bring-up");
    prepare_case();
    start_traffic();
    finish_case(16'hFFFF);

    // A configuration written just before a core reset is in force after it
    for (int address = 1; address <= 7; address++)
      ring_write(8'(address), reset_value(8'(address)));
    foreach (setup_lines[i])
      ring_write(setup_lines[i][23:16], setup_lines[i][15:0]);
    core_reset(10, 1'b0);
    wait_core_ready(1000);
    check_counters_cleared(0, "after the second core reset");
    prepare_case();
    start_traffic();
    finish_case(16'hFFFF);
  endtask

  // ---------------------------------------------------------------------------
  // Sequencer: runs one register or case sequence at a time for the run tasks
  // ---------------------------------------------------------------------------

  typedef enum int {
    REQUEST_WRITE, REQUEST_READ, REQUEST_STATUS, REQUEST_SEED_CMD, REQUEST_WAIT_STATUS,
    REQUEST_WAIT_READY, REQUEST_WAIT_SEED, REQUEST_SEED_REGISTERS, REQUEST_SEED_WRITE,
    REQUEST_POST_SEED_READ, REQUEST_FETCH_SEED, REQUEST_SEED_READ, REQUEST_LOAD, REQUEST_PREPARE,
    REQUEST_FINISH, REQUEST_TOTALS, REQUEST_CLEARED, REQUEST_SWEEP, REQUEST_BIST
  } request_t;

  event        request_start;
  event        request_done;
  request_t    request_kind = REQUEST_READ;
  logic [7:0]  request_address = '0;
  logic [15:0] request_value = '0;
  logic [63:0] request_word = '0;
  int          request_number = 0;
  bit          request_flag = 1'b0;
  bit          request_probe = 1'b0;
  string       request_text = "";
  logic [15:0] request_result = '0;
  logic [63:0] request_word_result = '0;

  initial begin : sequencer
    forever begin
      @(request_start);
      case (request_kind)
        REQUEST_WRITE:          perform_write(request_address, request_value);
        REQUEST_READ:           perform_read(request_address, request_result);
        REQUEST_STATUS:         perform_read_status();
        REQUEST_SEED_CMD:       perform_read_seed_cmd();
        REQUEST_WAIT_STATUS:    perform_wait_status(request_number, request_flag, int'(request_value), request_text);
        REQUEST_WAIT_READY:     perform_wait_ready(request_number);
        REQUEST_WAIT_SEED:      perform_wait_seed_done(request_number, request_text);
        REQUEST_SEED_REGISTERS: perform_seed_registers(request_address, request_word);
        REQUEST_SEED_WRITE:     perform_seed_write(request_address, request_word);
        REQUEST_POST_SEED_READ: perform_post_seed_read(request_address);
        REQUEST_FETCH_SEED:     perform_fetch_seed_data(request_word_result);
        REQUEST_SEED_READ:      perform_seed_read(request_address, request_word_result);
        REQUEST_LOAD:           perform_load_case(request_text);
        REQUEST_PREPARE:        perform_prepare_case();
        REQUEST_FINISH:         perform_finish_case(request_value);
        REQUEST_TOTALS:         perform_counter_totals(request_text);
        REQUEST_CLEARED:        perform_counters_cleared(request_number, request_text);
        REQUEST_SWEEP:          perform_sweep(request_value, request_text);
        REQUEST_BIST:           perform_bist_run(request_flag, request_address[4:0], request_probe);
        default: ;
      endcase
      -> request_done;
    end
  end

  task automatic run_request(request_t kind);
    request_kind = kind;
    -> request_start;
    @(request_done);
  endtask

  task automatic ring_write(logic [7:0] address, logic [15:0] value);
    request_address = address;
    request_value = value;
    run_request(REQUEST_WRITE);
  endtask

  task automatic ring_read(logic [7:0] address, output logic [15:0] value);
    request_address = address;
    run_request(REQUEST_READ);
    value = request_result;
  endtask

  task automatic read_status();
    run_request(REQUEST_STATUS);
  endtask

  task automatic read_seed_cmd();
    run_request(REQUEST_SEED_CMD);
  endtask

  task automatic wait_status(int bit_index, logic level, int timeout_ring, string what);
    request_number = bit_index;
    request_flag = level;
    request_value = 16'(timeout_ring);
    request_text = what;
    run_request(REQUEST_WAIT_STATUS);
  endtask

  task automatic wait_core_ready(int timeout_ring);
    request_number = timeout_ring;
    run_request(REQUEST_WAIT_READY);
  endtask

  task automatic wait_seed_done(int timeout_ring, string what);
    request_number = timeout_ring;
    request_text = what;
    run_request(REQUEST_WAIT_SEED);
  endtask

  task automatic set_seed_registers(logic [7:0] onu, logic [63:0] word);
    request_address = onu;
    request_word = word;
    run_request(REQUEST_SEED_REGISTERS);
  endtask

  task automatic seed_write(logic [7:0] onu, logic [63:0] word);
    request_address = onu;
    request_word = word;
    run_request(REQUEST_SEED_WRITE);
  endtask

  task automatic post_seed_read(logic [7:0] onu);
    request_address = onu;
    run_request(REQUEST_POST_SEED_READ);
  endtask

  task automatic fetch_seed_data(output logic [63:0] word);
    run_request(REQUEST_FETCH_SEED);
    word = request_word_result;
  endtask

  task automatic seed_read(logic [7:0] onu, output logic [63:0] word);
    request_address = onu;
    run_request(REQUEST_SEED_READ);
    word = request_word_result;
  endtask

  task automatic load_case(string name);
    request_text = name;
    run_request(REQUEST_LOAD);
  endtask

  task automatic prepare_case();
    run_request(REQUEST_PREPARE);
  endtask

  task automatic finish_case(logic [15:0] status_mask);
    request_value = status_mask;
    run_request(REQUEST_FINISH);
  endtask

  task automatic check_counter_totals(string when);
    request_text = when;
    run_request(REQUEST_TOTALS);
  endtask

  task automatic check_counters_cleared(int ignored, string when);
    request_number = ignored;
    request_text = when;
    run_request(REQUEST_CLEARED);
  endtask

  task automatic sweep_addresses(logic [15:0] status_expected, string when);
    request_value = status_expected;
    request_text = when;
    run_request(REQUEST_SWEEP);
  endtask

  task automatic bist_run(bit inject, logic [4:0] index, bit probes);
    request_flag = inject;
    request_address = {3'b000, index};
    request_probe = probes;
    run_request(REQUEST_BIST);
  endtask

  initial begin : main
    int watchdog_ns;
    reset_shadow();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("fault_macro=%d", fault_macro))
      fault_macro = -1;
    if (!$value$plusargs("cases=%s", case_root))
      case_root = "tests/cases";
    $display("run %s, clk_core period %0.4f ns", test_name, core_period);
    case (test_name)
      "workload": run_workload();
      "descriptors", "contention", "dc_offset", "hist_hits": run_case(test_name);
      "seeds": run_seeds();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "bist": run_bist();
      "ring": run_ring();
      "config_reset": run_config_reset();
      "cell_fault": run_cell_fault();
      default: fail($sformatf("unknown run '%s'", test_name));
    endcase
    finish_bench();
  end

  initial begin : watchdog
    #200000;
    fail("watchdog: the run did not finish within 200 us");
    finish_bench();
  end

endmodule
