module thp_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int TONES = 800;
  localparam int LATENCY = 36;
  localparam int LANE_INTERVAL = 11;
  localparam int CYCLES_PER_SYMBOL = 2208;
  localparam int FRAMES = TONES / 4;
  localparam int IDLE_CYCLES = CYCLES_PER_SYMBOL - FRAMES * LANE_INTERVAL;
  localparam int TABLES = 4;
  localparam int FULL_BEATS = 6 * TONES;
  localparam int PART_TONES = 64;
  localparam int PART_BEATS = 6 * PART_TONES;
  localparam int SCALED_TONES = 200;
  localparam int PARAMS = 12;
  localparam int LOST_AFTER = 60;
  localparam int GUARD_CYCLES = 8;
  localparam int ACK_CYCLES = 10;
  localparam int ACK_AFTER_REG_RESET = 21;
  localparam int REG_TIMEOUT = 200;
  localparam int TAGS = 4096;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h001;
  localparam logic [11:0] ADDR_STATUS = 12'h002;
  localparam logic [11:0] ADDR_UPDATE_FIRST = 12'h003;
  localparam logic [11:0] ADDR_UPDATE_COUNT = 12'h004;
  localparam logic [11:0] ADDR_SWAP_SYMBOL = 12'h005;
  localparam logic [11:0] ADDR_SYMBOL_COUNT = 12'h006;
  localparam logic [11:0] ADDR_ACTIVE_SET = 12'h007;
  localparam logic [11:0] ADDR_DROP_COUNT = 12'h008;
  localparam logic [11:0] ADDR_UPDATE_CYCLES = 12'h009;
  localparam logic [11:0] ADDR_BITLOAD = 12'h400;
  localparam logic [31:0] ID_VALUE = 32'h5448_5031;

  localparam logic [31:0] COEF_VALID = 32'h0001;
  localparam logic [31:0] UPDATE_BUSY = 32'h0002;
  localparam logic [31:0] SWAP_ARMED = 32'h0004;
  localparam logic [31:0] COPY_BUSY = 32'h0008;
  localparam logic [31:0] FULL_UPDATE_DONE = 32'h0010;
  localparam logic [31:0] UPDATE_REFUSED = 32'h0100;
  localparam logic [31:0] SWAP_REFUSED = 32'h0200;
  localparam logic [31:0] BITLOAD_REFUSED = 32'h0400;
  localparam logic [31:0] COEF_SATURATED = 32'h0800;
  localparam logic [31:0] ZERO_DIAGONAL = 32'h1000;
  localparam logic [31:0] TONE_DROPPED = 32'h2000;
  localparam logic [31:0] STICKY = 32'h3f00;
  localparam logic [31:0] STATUS_BITS = 32'h3f1f;

  // ports

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic tone_in_valid = 1'b0;
  logic tone_in_sos = 1'b0;
  logic [9:0] tone_in_index = '0;
  logic [95:0] tone_in_data = '0;
  logic tone_out_valid;
  logic tone_out_sos;
  logic [9:0] tone_out_index;
  logic [95:0] tone_out_data;
  logic upd_valid = 1'b0;
  logic [63:0] upd_data = '0;
  logic upd_ready;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  thp_top dut (
    .clk_core(clk_core),
    .clk_reg(clk_reg),
    .rst_core_n(rst_core_n),
    .rst_reg_n(rst_reg_n),
    .tone_in_valid(tone_in_valid),
    .tone_in_sos(tone_in_sos),
    .tone_in_index(tone_in_index),
    .tone_in_data(tone_in_data),
    .tone_out_valid(tone_out_valid),
    .tone_out_sos(tone_out_sos),
    .tone_out_index(tone_out_index),
    .tone_out_data(tone_out_data),
    .upd_valid(upd_valid),
    .upd_data(upd_data),
    .upd_ready(upd_ready),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // case files

  logic [15:0] bitload_a [TONES];
  logic [15:0] bitload_b [TONES];
  logic [63:0] update_a [FULL_BEATS];
  logic [63:0] update_b [PART_BEATS];
  logic [63:0] update_scaled [FULL_BEATS];
  logic [95:0] tone_table [TABLES * TONES];
  logic [95:0] expect_a [TABLES * TONES];
  logic [95:0] expect_b [TABLES * TONES];
  logic [31:0] params [PARAMS];

  int full_first = 0;
  int part_first = 0;
  logic [31:0] flags_a = '0;
  logic [31:0] flags_b = '0;

  // run state

  string test_name = "";
  int errors = 0;
  int max_errors = 20;
  bit finished = 1'b0;
  bit stop_requested = 1'b0;
  real core_period = 9.435;
  real reg_period = 20.0;
  real reg_phase = 0.0;
  bit core_clock_on = 1'b1;
  longint core_cycle = 0;
  longint reg_cycle = 0;

  longint latency_min = NEVER;
  longint latency_max = 0;
  longint outputs_seen = 0;
  logic [31:0] output_digest = '1;
  bit interval_on = 1'b0;
  longint interval_min = NEVER;
  longint lane_last_out [4];
  bit update_figure_on = 1'b0;
  real update_figure = 0.0;
  real sustained_from_ns = 0.0;
  real sustained_to_ns = 0.0;

  typedef struct packed {
    longint cycle;
    logic [9:0] index;
    logic sos;
    logic [95:0] stimulus;
    logic [95:0] data;
    logic [95:0] other;
    logic either;
    logic must;
    logic [15:0] tag;
  } tone_t;

  tone_t pending [$];
  tone_t injected [$];
  int outcome [TAGS];
  int next_tag = 1;
  int maybe_tags [$];

  localparam int OUT_LOST = 1;
  localparam int OUT_DATA = 2;
  localparam int OUT_OTHER = 3;

  typedef enum int {TRAFFIC_OFF, TRAFFIC_SYMBOLS, TRAFFIC_SOS_ONLY, TRAFFIC_BAD_INDEX} traffic_t;
  traffic_t traffic = TRAFFIC_OFF;
  int symbol_position = 0;
  int sos_only_frame = 0;
  bit descending = 1'b0;
  bit sos_pending = 1'b0;
  longint symbol_number = 0;
  longint last_sos_cycle = 0;
  longint descending_symbol = NEVER;
  longint a_from = NEVER;
  longint b_from = NEVER;
  int lane_slot [4];
  longint maybe_from = 0;
  longint must_from = 0;

  typedef enum int {BEATS_IDLE, BEATS_JUNK, BEATS_A, BEATS_B, BEATS_SCALED} beats_t;
  beats_t beat_source = BEATS_IDLE;
  int beat_next = 0;
  int beat_end = 0;
  int beats_taken = 0;
  bit beats_allowed = 1'b0;
  bit beat_gaps = 1'b1;

  real reg_req_time = 0.0;
  real reg_ack_time = 0.0;
  longint reg_ack_cycle = 0;
  real core_reset_time = 0.0;
  real core_release_time = 0.0;
  real quiet_from = 0.0;
  bit req_sampled = 1'b0;
  bit ack_before = 1'b0;

  // reporting

  function automatic void finish_run();
    if (finished) return;
    finished = 1'b1;
    if (outputs_seen > 0) $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE output_digest %0d", ~output_digest);
    if (interval_min != NEVER) $display("FIGURE lane_interval_cycles %0d", interval_min);
    if (update_figure_on) $display("FIGURE update_cycles_per_tone %0.3f", update_figure);
    if (sustained_to_ns > 0.0) begin
      $display("FIGURE sustained_from_ns %0.1f", sustained_from_ns);
      $display("FIGURE sustained_to_ns %0.1f", sustained_to_ns);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("run %s found %0d errors", test_name, errors);
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    if (finished) return;
    errors++;
    $display("ERROR at %0.1f ns, core cycle %0d: %s", $realtime, core_cycle, message);
    if (errors >= max_errors) stop_requested = 1'b1;
  endfunction

  function automatic void fatal(string message);
    fail(message);
    stop_requested = 1'b1;
  endfunction

  initial begin : stopper
    wait (stop_requested);
    finish_run();
  end

  function automatic string status_text(logic [31:0] value);
    string text = "";
    if (value & COEF_VALID) text = {text, " COEF_VALID"};
    if (value & UPDATE_BUSY) text = {text, " UPDATE_BUSY"};
    if (value & SWAP_ARMED) text = {text, " SWAP_ARMED"};
    if (value & COPY_BUSY) text = {text, " COPY_BUSY"};
    if (value & FULL_UPDATE_DONE) text = {text, " FULL_UPDATE_DONE"};
    if (value & UPDATE_REFUSED) text = {text, " UPDATE_REFUSED"};
    if (value & SWAP_REFUSED) text = {text, " SWAP_REFUSED"};
    if (value & BITLOAD_REFUSED) text = {text, " BITLOAD_REFUSED"};
    if (value & COEF_SATURATED) text = {text, " COEF_SATURATED"};
    if (value & ZERO_DIAGONAL) text = {text, " ZERO_DIAGONAL"};
    if (value & TONE_DROPPED) text = {text, " TONE_DROPPED"};
    if (value & ~STATUS_BITS) text = {text, " (undefined bits)"};
    if (text == "") text = " none";
    return text;
  endfunction

  // case file checks

  function automatic logic [31:0] sum_words(logic [95:0] word, int bits);
    logic [31:0] total = '0;
    for (int shift = 0; shift < bits; shift += 32) total += 32'(word >> shift);
    return total;
  endfunction

  function automatic void load_cases();
    logic [31:0] sums [7];
    for (int n = 0; n < 7; n++) sums[n] = '0;
    for (int n = 0; n < PARAMS; n++) params[n] = '1;
    $readmemh("tests/cases/params.hex", params);
    $readmemh("tests/cases/bitload_a.hex", bitload_a);
    $readmemh("tests/cases/bitload_b.hex", bitload_b);
    $readmemh("tests/cases/update_a.hex", update_a);
    $readmemh("tests/cases/update_b.hex", update_b);
    $readmemh("tests/cases/tones.hex", tone_table);
    $readmemh("tests/cases/expect_a.hex", expect_a);
    $readmemh("tests/cases/expect_b.hex", expect_b);
    for (int t = 0; t < TONES; t++) begin
      sums[0] += sum_words(96'(bitload_a[t]), 16);
      sums[1] += sum_words(96'(bitload_b[t]), 16);
    end
    for (int n = 0; n < FULL_BEATS; n++) sums[2] += sum_words(96'(update_a[n]), 64);
    for (int n = 0; n < PART_BEATS; n++) sums[3] += sum_words(96'(update_b[n]), 64);
    for (int n = 0; n < TABLES * TONES; n++) begin
      sums[4] += sum_words(tone_table[n], 96);
      sums[5] += sum_words(expect_a[n], 96);
      sums[6] += sum_words(expect_b[n], 96);
    end
    for (int n = 0; n < 7; n++) begin
      if (sums[n] !== params[5 + n]) fatal($sformatf("case file %0d does not match its checksum; run model/gen_cases.py", n));
    end
    if (params[2] != PART_TONES) fatal("the partial update of the case files is not 64 tones");
    full_first = int'(params[0]);
    part_first = int'(params[1]);
    flags_a = params[3];
    flags_b = params[4];
  endfunction

  // column shifts make the set independent of the scale of each column, so doubling the
  // strongest two or three columns of a tone, which keeps the order, must give the same set
  function automatic void scale_columns();
    for (int n = 0; n < TONES; n++) begin
      logic [383:0] matrix;
      longint norm [4];
      int order [4];
      int doubled = 2 + n % 2;
      bit room = 1'b1;
      for (int b = 0; b < 6; b++) matrix[64 * b +: 64] = update_a[6 * n + b];
      for (int j = 0; j < 4; j++) begin
        norm[j] = 0;
        for (int i = 0; i < 8; i++) begin
          longint part = longint'($signed(matrix[96 * j + 12 * i +: 12]));
          norm[j] += part * part;
        end
      end
      for (int j = 0; j < 4; j++) begin
        order[j] = 0;
        for (int other = 0; other < 4; other++) begin
          if (norm[other] > norm[j] || (norm[other] == norm[j] && other < j)) order[j]++;
        end
      end
      for (int j = 0; j < 4; j++) begin
        for (int i = 0; i < 8; i++) begin
          if (order[j] < doubled && matrix[96 * j + 12 * i + 11] != matrix[96 * j + 12 * i + 10]) room = 1'b0;
        end
      end
      for (int j = 0; j < 4; j++) begin
        if (room && order[j] < doubled) begin
          for (int i = 0; i < 8; i++) matrix[96 * j + 12 * i +: 12] = matrix[96 * j + 12 * i +: 12] << 1;
        end
      end
      for (int b = 0; b < 6; b++) update_scaled[6 * n + b] = matrix[64 * b +: 64];
    end
  endfunction

  function automatic int entry_of(longint symbol, int index);
    return int'(symbol % TABLES) * TONES + index;
  endfunction

  function automatic logic [95:0] expected_data(longint symbol, int index);
    if (symbol >= b_from) return expect_b[entry_of(symbol, index)];
    if (symbol >= a_from) return expect_a[entry_of(symbol, index)];
    return '0;
  endfunction

  // clocks

  task automatic run_core_clock();
    forever begin
      #(core_period / 2.0);
      if (core_clock_on || clk_core) clk_core = ~clk_core;
    end
  endtask

  task automatic run_reg_clock();
    #(reg_phase);
    forever begin
      #(reg_period / 2.0);
      clk_reg = ~clk_reg;
    end
  endtask

  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  always @(posedge clk_reg) reg_cycle <= reg_cycle + 1;

  task automatic wait_cycles(longint cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  // tone stimulus

  function automatic int take_of(longint cycle);
    if (cycle >= must_from) return 2;
    if (cycle >= maybe_from) return 1;
    return 0;
  endfunction

  function automatic tone_t make_tone(int index, bit sos);
    tone_t tone;
    longint symbol;
    int take = take_of(core_cycle);

    // a start of symbol is held back where the tone may be ignored, so the counts stay equal
    if (take != 2) sos = 1'b0;
    if (sos) begin
      symbol_number++;
      last_sos_cycle = core_cycle;
    end
    symbol = symbol_number;
    tone = '0;
    tone.index = 10'(index);
    tone.sos = sos;
    tone.stimulus = tone_table[entry_of(symbol, index)];
    tone.data = expected_data(symbol, index);
    tone.must = take == 2;
    if (take == 0) tone.tag = 16'hffff;
    return tone;
  endfunction

  function automatic bit symbol_tone(output tone_t tone);
    int position;
    int frame;
    int slot;
    int lane = -1;
    tone = '0;
    if (symbol_position == 0) begin
      descending = symbol_number + 1 == descending_symbol;
      sos_pending = 1'b1;
    end
    position = descending ? symbol_position - IDLE_CYCLES : symbol_position;
    symbol_position = (symbol_position + 1) % CYCLES_PER_SYMBOL;
    if (position < 0 || position >= FRAMES * LANE_INTERVAL) return 1'b0;
    frame = position / LANE_INTERVAL;
    slot = position % LANE_INTERVAL;
    for (int l = 0; l < 4; l++) if (lane_slot[l] == slot) lane = l;
    if (lane < 0) return 1'b0;
    tone = make_tone(descending ? 4 * (FRAMES - 1 - frame) + lane : 4 * frame + lane, sos_pending);
    sos_pending = 1'b0;
    return 1'b1;
  endfunction

  function automatic bit sos_only_tone(output tone_t tone);
    int slot = symbol_position;
    int lane = -1;
    tone = '0;
    symbol_position = (symbol_position + 1) % LANE_INTERVAL;
    if (symbol_position == 0) sos_only_frame = (sos_only_frame + 1) % FRAMES;
    for (int l = 0; l < 4; l++) if (lane_slot[l] == slot) lane = l;
    if (lane < 0) return 1'b0;
    tone = make_tone(4 * sos_only_frame + lane, 1'b1);
    return 1'b1;
  endfunction

  function automatic void drive_tone();
    tone_t tone;
    bit present = 1'b0;
    case (traffic)
      TRAFFIC_SYMBOLS: present = symbol_tone(tone);
      TRAFFIC_SOS_ONLY: present = sos_only_tone(tone);
      TRAFFIC_BAD_INDEX: begin
        tone = '0;
        tone.index = 10'(TONES + $urandom_range(0, 1023 - TONES));
        tone.stimulus = {$urandom, $urandom, $urandom};
        tone.tag = 16'hffff;
        present = 1'b1;
      end
      default: begin
        symbol_position = 0;
        if (injected.size() > 0 && injected[0].cycle <= core_cycle) begin
          tone = injected.pop_front();
          present = 1'b1;
        end
      end
    endcase
    if (!present) begin
      tone_in_valid = 1'b0;
      tone_in_sos = 1'($urandom);
      tone_in_index = 10'($urandom);
      tone_in_data = {$urandom, $urandom, $urandom};
      return;
    end
    tone_in_valid = 1'b1;
    tone_in_sos = tone.sos;
    tone_in_index = tone.index;
    tone_in_data = tone.stimulus;
    tone.cycle = core_cycle;
    if (tone.tag == 16'hffff) return;
    if (!tone.must && tone.tag == 0) begin
      tone.tag = 16'(next_tag);
      maybe_tags.push_back(next_tag);
    end
    if (tone.tag != 0) begin
      outcome[tone.tag] = 0;
      next_tag = next_tag % (TAGS - 1) + 1;
    end
    pending.push_back(tone);
  endfunction

  always @(negedge clk_core) drive_tone();

  function automatic int new_tag();
    int tag = next_tag;
    next_tag = next_tag % (TAGS - 1) + 1;
    outcome[tag] = 0;
    return tag;
  endfunction

  // inject one tone with traffic off; the driver presents it at the first negedge at or after cycle
  function automatic void inject(longint cycle, int index, bit sos, logic [95:0] stimulus,
                                 logic [95:0] data, bit must, int tag);
    tone_t tone = '0;
    if (injected.size() > 0 && injected[injected.size() - 1].cycle >= cycle) fatal("bench: tones injected out of order");
    tone.cycle = cycle;
    tone.index = 10'(index);
    tone.sos = sos;
    tone.stimulus = stimulus;
    tone.data = data;
    tone.must = must;
    tone.tag = 16'(tag);
    injected.push_back(tone);
  endfunction

  function automatic void inject_either(longint cycle, int index, logic [95:0] stimulus,
                                        logic [95:0] data, logic [95:0] other, int tag);
    inject(cycle, index, 1'b1, stimulus, data, 1'b1, tag);
    injected[injected.size() - 1].either = 1'b1;
    injected[injected.size() - 1].other = other;
  endfunction

  task automatic start_traffic(traffic_t mode);
    symbol_position = 0;
    sos_only_frame = 0;
    traffic = mode;
  endtask

  task automatic stop_traffic();
    traffic = TRAFFIC_OFF;
    wait_cycles(LOST_AFTER + 4);
  endtask

  task automatic wait_symbol_window();
    while (traffic != TRAFFIC_SYMBOLS || symbol_position < 200 || symbol_position > 1400) @(negedge clk_core);
  endtask

  task automatic wait_symbol(longint symbol);
    while (symbol_number < symbol || symbol_position < 200) @(negedge clk_core);
  endtask

  // output checks

  function automatic void unseen(tone_t tone);
    if (tone.must) fail($sformatf("tone %0d (sos %0d) presented in cycle %0d did not come out",
                                  tone.index, tone.sos, tone.cycle));
    if (tone.tag != 0) outcome[tone.tag] = OUT_LOST;
  endfunction

  function automatic void seen_output();
    tone_t tone;
    longint latency;
    int found = -1;
    int lane;
    for (int i = 0; i < pending.size() && found < 0; i++) begin
      if (pending[i].index == tone_out_index && pending[i].sos == tone_out_sos) found = i;
    end
    if (found < 0) begin
      fail($sformatf("tone %0d (sos %0d) came out but was not taken in", tone_out_index, tone_out_sos));
      return;
    end
    repeat (found) unseen(pending.pop_front());
    tone = pending.pop_front();
    latency = core_cycle - tone.cycle;
    outputs_seen++;
    if (latency < latency_min) latency_min = latency;
    if (latency > latency_max) latency_max = latency;
    if (latency != LATENCY) fail($sformatf("tone %0d presented in cycle %0d came out after %0d cycles, not %0d",
                                           tone.index, tone.cycle, latency, LATENCY));
    lane = int'(tone.index) % 4;
    if (interval_on) begin
      if (lane_last_out[lane] >= 0 && core_cycle - lane_last_out[lane] < interval_min) begin
        interval_min = core_cycle - lane_last_out[lane];
      end
      lane_last_out[lane] = core_cycle;
    end
    if (tone_out_data === tone.data) begin
      if (tone.tag != 0) outcome[tone.tag] = OUT_DATA;
    end else if (tone.either && tone_out_data === tone.other) begin
      if (tone.tag != 0) outcome[tone.tag] = OUT_OTHER;
    end else begin
      fail($sformatf("tone %0d presented in cycle %0d: output %024h, expected %024h%s",
                     tone.index, tone.cycle, tone_out_data, tone.data,
                     tone.either ? $sformatf(" or %024h", tone.other) : ""));
    end
  endfunction

  // the data registers of tone_out_* have no reset and take the zero of the pipeline at the
  // second rising edge of clk_core after rst_core_n falls, so they are judged from there. The
  // reset held from power-up has no falling edge, and in run C10's gate-level simulations the
  // outputs still held power-up values at its second edge in two of four power-up states, so
  // judging starts once that reset has been released.
  int edges_since_reset = 0;
  bit reset_released = 1'b0;

  always @(negedge rst_core_n) edges_since_reset = 0;

  always @(posedge rst_core_n) reset_released = 1'b1;

  always @(posedge clk_core) if (edges_since_reset < 2) edges_since_reset++;

  function automatic void check_idle_outputs();
    if (!reset_released || edges_since_reset < 2 || tone_out_valid !== 1'b0) return;
    if ({tone_out_sos, tone_out_index, tone_out_data} !== '0) begin
      fail($sformatf("tone_out_valid is low but sos %b, index %03h, data %024h are not zero",
                     tone_out_sos, tone_out_index, tone_out_data));
    end
  endfunction

  function automatic void check_outputs();
    check_idle_outputs();
    if (rst_core_n !== 1'b1) begin
      if (tone_out_valid !== 1'b0) fail("tone_out_valid is not low during the core reset");
      if (upd_ready !== 1'b0) fail("upd_ready is not low during the core reset");
      return;
    end
    while (pending.size() > 0 && core_cycle - pending[0].cycle > LOST_AFTER) unseen(pending.pop_front());
    if (tone_out_valid === 1'b1) seen_output();
    else if (tone_out_valid !== 1'b0) fail("tone_out_valid is unknown");
  endfunction

  always @(negedge clk_core) check_outputs();

  // crc-32 of every output beat with its cycle, printed in decimal because figures are read as numbers
  function automatic void digest_output();
    logic [143:0] beat = {32'(core_cycle), 5'd0, tone_out_sos, tone_out_index, tone_out_data};
    for (int n = 0; n < 144; n++) begin
      output_digest = (output_digest >> 1) ^ ((output_digest[0] ^ beat[n]) ? 32'hedb8_8320 : 32'h0);
    end
  endfunction

  always @(negedge clk_core) begin
    if (tone_out_valid === 1'b1) digest_output();
  end

  task automatic check_reset_window();
    int taken = 0;
    wait_cycles(LOST_AFTER + 8);
    foreach (maybe_tags[i]) begin
      if (outcome[maybe_tags[i]] == 0) fail("bench: a tone after a core reset was never resolved");
      if (outcome[maybe_tags[i]] >= OUT_DATA) taken++;
      else if (taken > 0) fail("a tone after the core reset was ignored although an earlier one was taken");
    end
    maybe_tags.delete();
  endtask

  // update stream

  function automatic void drive_beat();
    bit stream = (beat_source == BEATS_A || beat_source == BEATS_B || beat_source == BEATS_SCALED) && beat_next < beat_end;
    if (rst_core_n !== 1'b1) begin
      upd_valid = beat_source != BEATS_IDLE;
      upd_data = {$urandom, $urandom};
      return;
    end
    if (upd_ready === 1'b1 && !beats_allowed) begin
      fail($sformatf("upd_ready is high while no update expects beats (%0d taken)", beats_taken));
    end
    if (beat_source == BEATS_IDLE) begin
      upd_valid = 1'b0;
      upd_data = {$urandom, $urandom};
      return;
    end
    if (beat_gaps && $urandom_range(0, 3) == 0) begin
      upd_valid = 1'b0;
      upd_data = {$urandom, $urandom};
      return;
    end
    upd_valid = 1'b1;
    if (!stream) upd_data = {$urandom, $urandom};
    else if (beat_source == BEATS_A) upd_data = update_a[beat_next];
    else if (beat_source == BEATS_SCALED) upd_data = update_scaled[beat_next];
    else upd_data = update_b[beat_next];
    if (upd_ready === 1'b1 && beats_allowed && stream) begin
      beat_next++;
      beats_taken++;
      if (beat_next == beat_end) beats_allowed = 1'b0;
    end
  endfunction

  always @(negedge clk_core) drive_beat();

  task automatic open_stream(beats_t source, int first_beat, int beats);
    beat_source = source;
    beat_next = first_beat;
    beat_end = first_beat + beats;
    beats_taken = 0;
    beats_allowed = 1'b1;
  endtask

  task automatic offer_junk();
    beats_allowed = 1'b0;
    beat_source = BEATS_JUNK;
  endtask

  // register port

  // every acknowledge answers a request that the port sampled
  always @(posedge clk_reg) req_sampled <= reg_req;

  always @(negedge clk_reg) begin
    if (rst_reg_n === 1'b0 && reg_ack !== 1'b0) fail("reg_ack is not low during the register reset");
    if (reg_ack === 1'b1 && !ack_before && !req_sampled) fail("reg_ack rose with no request");
    ack_before = reg_ack === 1'b1;
  end

  function automatic void scramble_request();
    reg_we = 1'($urandom);
    reg_addr = 12'($urandom);
    reg_wdata = $urandom;
  endfunction

  // raises reg_req at once; returns without done when a register reset cuts the transfer
  task automatic port_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit done);
    longint start = reg_cycle;
    bit timed = $realtime > quiet_from;
    done = 1'b0;
    read_data = '0;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    reg_req_time = $realtime;
    forever begin
      @(negedge clk_reg);
      if (rst_reg_n !== 1'b1) begin
        reg_req = 1'b0;
        scramble_request();
        return;
      end
      if (reg_ack === 1'b1) break;
      if (reg_cycle - start > REG_TIMEOUT) begin
        reg_req = 1'b0;
        fatal($sformatf("no reg_ack for register %03h within %0d clk_reg cycles", address, REG_TIMEOUT));
        return;
      end
    end
    reg_ack_time = $realtime;
    reg_ack_cycle = reg_cycle;
    read_data = reg_rdata;
    if (timed && reg_ack_time < quiet_from) timed = 1'b0;
    if (timed && reg_cycle - start > ACK_CYCLES + 1) begin
      fail($sformatf("reg_ack for register %03h rose %0d clk_reg cycles after reg_req", address, reg_cycle - start));
    end
    reg_req = 1'b0;
    scramble_request();
    start = reg_cycle;
    forever begin
      @(negedge clk_reg);
      if (reg_ack === 1'b0 || rst_reg_n !== 1'b1) break;
      if (!write && reg_rdata !== read_data) begin
        fail($sformatf("reg_rdata of register %03h changed from %08h to %08h while reg_ack was high", address, read_data, reg_rdata));
      end
      if (reg_cycle - start > REG_TIMEOUT) begin
        fatal($sformatf("reg_ack for register %03h stays high after reg_req fell", address));
        return;
      end
    end
    if (timed && $realtime > quiet_from && reg_cycle - start > ACK_CYCLES + 1) begin
      fail($sformatf("reg_ack for register %03h fell %0d clk_reg cycles after reg_req", address, reg_cycle - start));
    end
    done = 1'b1;
  endtask

  // one process owns the port, so the many call sites below stay small in the compiled bench
  localparam int AGENT_RAW = 0;
  localparam int AGENT_COMPLETE = 1;
  localparam int AGENT_COMPARE = 2;

  bit agent_go = 1'b0;
  bit agent_aligned = 1'b0;
  bit agent_write = 1'b0;
  int agent_mode = AGENT_RAW;
  logic [11:0] agent_address = '0;
  logic [31:0] agent_data = '0;
  logic [31:0] agent_mask = '0;
  logic [31:0] agent_expected = '0;
  string agent_what = "";
  logic [31:0] agent_result = '0;
  bit agent_done = 1'b0;

  function automatic void agent_check();
    if (agent_mode == AGENT_RAW) return;
    if (!agent_done) begin
      fail($sformatf("%s: transfer of register %03h was cut", agent_what, agent_address));
    end else if (agent_mode == AGENT_COMPARE && (agent_result & agent_mask) !== (agent_expected & agent_mask)) begin
      if (agent_address == ADDR_STATUS) begin
        fail($sformatf("%s: STATUS has%s, expected%s within%s", agent_what, status_text(agent_result & agent_mask),
                       status_text(agent_expected & agent_mask), status_text(agent_mask)));
      end else begin
        fail($sformatf("%s: register %03h reads %08h, expected %08h", agent_what, agent_address,
                       agent_result & agent_mask, agent_expected & agent_mask));
      end
    end
  endfunction

  initial begin : register_agent
    forever begin
      wait (agent_go);
      if (agent_aligned) @(negedge clk_reg);
      port_transfer(agent_write, agent_address, agent_data, agent_result, agent_done);
      agent_check();
      agent_go = 1'b0;
    end
  end

  task automatic agent_call(bit aligned, bit write, logic [11:0] address, logic [31:0] data, int mode,
                            logic [31:0] mask, logic [31:0] expected, string what);
    agent_aligned = aligned;
    agent_write = write;
    agent_address = address;
    agent_data = data;
    agent_mode = mode;
    agent_mask = mask;
    agent_expected = expected;
    agent_what = what;
    agent_go = 1'b1;
    wait (!agent_go);
  endtask

  // raises reg_req at once and may be cut by a register reset
  task automatic reg_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit done);
    agent_call(1'b0, write, address, data, AGENT_RAW, '0, '0, "");
    read_data = agent_result;
    done = agent_done;
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    agent_call(1'b1, 1'b1, address, data, AGENT_COMPLETE, '0, '0, "write");
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    agent_call(1'b1, 1'b0, address, '0, AGENT_COMPLETE, '0, '0, "read");
    data = agent_result;
  endtask

  task automatic check_reg(logic [11:0] address, logic [31:0] expected, string what);
    agent_call(1'b1, 1'b0, address, '0, AGENT_COMPARE, '1, expected, what);
  endtask

  task automatic read_status(output logic [31:0] value);
    reg_read(ADDR_STATUS, value);
  endtask

  task automatic check_status(logic [31:0] mask, logic [31:0] expected, string what);
    agent_call(1'b1, 1'b0, ADDR_STATUS, '0, AGENT_COMPARE, mask, expected, what);
  endtask

  task automatic clear_sticky();
    reg_write(ADDR_STATUS, STICKY);
    check_status(STICKY, '0, "sticky bits after a write of ones");
  endtask

  task automatic wait_status(logic [31:0] mask, logic [31:0] expected, longint cycles, string what);
    logic [31:0] value;
    longint start = core_cycle;
    forever begin
      read_status(value);
      if ((value & mask) == expected) return;
      if (core_cycle - start > cycles) begin
        fatal($sformatf("%s: STATUS still has%s after %0d cycles", what, status_text(value), cycles));
        return;
      end
    end
  endtask

  task automatic check_bitload(int tone, logic [31:0] expected, string what);
    check_reg(ADDR_BITLOAD + 12'(tone), expected, $sformatf("%s, BITLOAD[%0d]", what, tone));
  endtask

  task automatic check_symbol_count(string what);
    check_reg(ADDR_SYMBOL_COUNT, 32'(symbol_number[15:0]), what);
  endtask

  // resets

  function automatic void core_reset_asserted(longint release_cycle);
    pending.delete();
    maybe_tags.delete();
    maybe_from = release_cycle + 2;
    must_from = release_cycle + 3;
    symbol_number = 0;
    a_from = NEVER;
    b_from = NEVER;
    descending_symbol = NEVER;
    beats_allowed = 1'b0;
    if (beat_source == BEATS_A || beat_source == BEATS_B) beat_source = BEATS_JUNK;
    for (int l = 0; l < 4; l++) lane_last_out[l] = -1;
  endfunction

  // asserted a quarter period after a falling edge, held for cycles rising edges
  task automatic core_reset(int cycles);
    @(negedge clk_core);
    #(core_period / 4.0);
    rst_core_n = 1'b0;
    core_reset_time = $realtime;
    quiet_from = 1.0e30;
    core_reset_asserted(core_cycle + cycles);
    repeat (cycles) @(posedge clk_core);
    @(negedge clk_core);
    #(core_period / 4.0);
    rst_core_n = 1'b1;
    core_release_time = $realtime;
    quiet_from = $realtime + 25.0 * reg_period;
  endtask

  // asserted 1 ns after a falling edge of clk_reg, so the host sees reg_ack of that edge first
  task automatic register_reset(int cycles);
    @(negedge clk_reg);
    #1;
    rst_reg_n = 1'b0;
    quiet_from = 1.0e30;
    repeat (cycles) @(posedge clk_reg);
    @(negedge clk_reg);
    #1;
    rst_reg_n = 1'b1;
    quiet_from = $realtime + 25.0 * reg_period;
  endtask

  task automatic power_up();
    logic [31:0] value;
    bit done;
    longint released;
    quiet_from = 1.0e30;
    core_reset_asserted(3);
    fork
      begin
        repeat (3) @(posedge clk_core);
        @(negedge clk_core);
        #(core_period / 4.0);
        rst_core_n = 1'b1;
      end
      begin
        repeat (3) @(posedge clk_reg);
        @(negedge clk_reg);
        #1;
        rst_reg_n = 1'b1;
      end
    join

    // a request in the first cycle after both resets
    released = reg_cycle;
    reg_transfer(1'b0, ADDR_ID, '0, value, done);
    if (!done || value !== ID_VALUE) fail($sformatf("first ID read after power-up gave %08h", value));
    if (reg_ack_cycle - released < GUARD_CYCLES) fail("reg_ack came before the guard after power-up");
    if (reg_ack_cycle - released > ACK_AFTER_REG_RESET + 1) fail("reg_ack came late after power-up");
    quiet_from = $realtime;
  endtask

  // update and swap steps

  task automatic start_update(int first, int count);
    reg_write(ADDR_UPDATE_FIRST, 32'(first));
    reg_write(ADDR_UPDATE_COUNT, 32'(count));
    reg_write(ADDR_CONTROL, 32'h1);
  endtask

  task automatic write_bitloads(bit second);
    for (int t = 0; t < TONES; t++) begin
      if (!second) reg_write(ADDR_BITLOAD + 12'(t), {~bitload_a[t], bitload_a[t]});
      else if (bitload_b[t] != bitload_a[t]) reg_write(ADDR_BITLOAD + 12'(t), {16'(t), bitload_b[t]});
    end
  endtask

  // full update of set a and the bit loading of every tone, as after every core reset
  task automatic preload();
    logic [31:0] cycles;
    real start_req;
    clear_sticky();
    open_stream(BEATS_A, 0, FULL_BEATS);
    start_update(full_first, TONES);
    start_req = reg_req_time;
    write_bitloads(1'b0);
    wait_status(UPDATE_BUSY, '0, 110 * TONES, "full update");
    reg_read(ADDR_UPDATE_CYCLES, cycles);
    if (cycles < 6 * TONES || real'(cycles) > (reg_ack_time - start_req) / core_period) begin
      fail($sformatf("UPDATE_CYCLES reads %0d after the full update", cycles));
    end
    if (beats_taken != FULL_BEATS) fail($sformatf("the full update took %0d beats, not %0d", beats_taken, FULL_BEATS));
    check_status(STICKY | FULL_UPDATE_DONE | SWAP_ARMED | COPY_BUSY, flags_a | FULL_UPDATE_DONE,
                 "after the full update");
    offer_junk();
  endtask

  task automatic partial_update(bit with_bitload);
    clear_sticky();
    if (with_bitload) write_bitloads(1'b1);
    open_stream(BEATS_B, 0, PART_BEATS);
    start_update(part_first, PART_TONES);
    wait_status(UPDATE_BUSY, '0, 110 * PART_TONES, "partial update");
    if (beats_taken != PART_BEATS) fail($sformatf("the partial update took %0d beats, not %0d", beats_taken, PART_BEATS));
    check_status(STICKY, flags_b, "after the partial update");
    offer_junk();
  endtask

  // arms a swap two symbols ahead, away from a start of symbol
  task automatic arm_swap(output longint target);
    wait_symbol_window();
    target = symbol_number + 2;
    reg_write(ADDR_SWAP_SYMBOL, 32'(target[15:0]));
    check_status(SWAP_ARMED | SWAP_REFUSED, SWAP_ARMED, "after an accepted SWAP_SYMBOL write");
  endtask

  task automatic expect_refused_swap(logic [15:0] symbol, string what);
    logic [31:0] previous;
    reg_read(ADDR_SWAP_SYMBOL, previous);
    reg_write(ADDR_SWAP_SYMBOL, 32'(symbol));
    check_status(SWAP_REFUSED | SWAP_ARMED, SWAP_REFUSED, what);
    check_reg(ADDR_SWAP_SYMBOL, previous, {what, ", SWAP_SYMBOL after the refusal"});
    reg_write(ADDR_STATUS, SWAP_REFUSED);
  endtask

  task automatic wait_copy(longint flip_cycle);
    wait_status(COPY_BUSY, '0, 3 * CYCLES_PER_SYMBOL, "post-swap copy");
    if (core_cycle - flip_cycle > 2 * CYCLES_PER_SYMBOL + 100) begin
      fail($sformatf("COPY_BUSY fell %0d cycles after the flip, later than two symbols", core_cycle - flip_cycle));
    end
  endtask

  // runs

  task automatic run_workload();
    longint target;
    longint flip;
    logic [31:0] value;
    lane_slot = '{0, 1, 2, 3};
    power_up();
    start_traffic(TRAFFIC_SYMBOLS);
    preload();

    // first swap: data from the swap symbol on
    arm_swap(target);
    a_from = target;
    wait_symbol(target);
    flip = last_sos_cycle;
    interval_on = 1'b1;
    sustained_from_ns = $realtime;
    check_reg(ADDR_ACTIVE_SET, 32'h1, "after the first swap");
    check_status(COEF_VALID | SWAP_ARMED | COPY_BUSY, COEF_VALID | COPY_BUSY, "after the first swap");

    // bit-load write during the copy
    reg_write(ADDR_BITLOAD + 12'd1, 32'h0000_7777);
    check_status(COPY_BUSY | BITLOAD_REFUSED, COPY_BUSY | BITLOAD_REFUSED, "bit-load write during the copy");
    wait_copy(flip);
    reg_write(ADDR_STATUS, BITLOAD_REFUSED);
    check_status(STICKY, flags_a, "after clearing BITLOAD_REFUSED");
    foreach (bitload_a[t]) begin
      if (t < 4 || t % 97 == 0 || t == TONES - 1) check_bitload(t, {bitload_a[t], bitload_a[t]}, "after the first copy");
    end
    for (int t = TONES; t < 1024; t += 21) begin
      reg_read(ADDR_BITLOAD + 12'(t), value);
      if (value[31:16] !== value[15:0]) fail($sformatf("BITLOAD[%0d] reads %08h after the first copy", t, value));
    end

    // second set with one line joining
    partial_update(1'b1);
    for (int t = 0; t < TONES; t++) begin
      if (bitload_b[t] != bitload_a[t] && t % 8 == 0) check_bitload(t, {bitload_a[t], bitload_b[t]}, "shadow half written");
    end

    // second swap after a symbol in falling tone order
    wait_symbol_window();
    target = symbol_number + 2;
    descending_symbol = target - 1;
    b_from = target;
    reg_write(ADDR_SWAP_SYMBOL, 32'(target[15:0]));
    check_status(SWAP_ARMED | SWAP_REFUSED, SWAP_ARMED, "after the second SWAP_SYMBOL write");
    reg_write(ADDR_BITLOAD + 12'd1, 32'h0000_7777);
    check_status(SWAP_ARMED | BITLOAD_REFUSED, SWAP_ARMED | BITLOAD_REFUSED, "bit-load write with a swap armed");
    reg_write(ADDR_STATUS, BITLOAD_REFUSED);
    wait_symbol(target);
    flip = last_sos_cycle;
    check_reg(ADDR_ACTIVE_SET, 32'h0, "after the second swap");
    wait_copy(flip);
    foreach (bitload_b[t]) begin
      if (t < 4 || t % 89 == 0) check_bitload(t, {bitload_b[t], bitload_b[t]}, "after the second copy");
    end

    wait_symbol(symbol_number + 2);
    wait_symbol_window();
    check_symbol_count("symbol count in the workload");
    check_reg(ADDR_DROP_COUNT, '0, "no tone dropped in the workload");
    check_status(STATUS_BITS, COEF_VALID | FULL_UPDATE_DONE, "end of the workload");
    sustained_to_ns = $realtime;
    stop_traffic();
  endtask

  task automatic run_update();
    logic [31:0] value;
    logic [31:0] cycles;
    logic [31:0] previous_cycles;
    real start_req;
    real start_ack;
    real busy_req;
    real bound_high;
    real bound_low;
    longint target;
    longint flip;
    lane_slot = '{0, 2, 4, 6};
    beat_gaps = 1'b0;
    power_up();
    start_traffic(TRAFFIC_SYMBOLS);

    // beats with no update
    offer_junk();
    wait_cycles(300);

    // refused starts take no beat
    for (int n = 0; n < 4; n++) begin
      case (n)
        0: start_update(0, 0);
        1: start_update(0, TONES + 1);
        2: start_update(TONES, 1);
        default: start_update(1023, 2047);
      endcase
      check_status(UPDATE_REFUSED | UPDATE_BUSY, UPDATE_REFUSED, $sformatf("refused start %0d", n));
      wait_cycles(100);
      reg_write(ADDR_STATUS, UPDATE_REFUSED);
    end
    check_reg(ADDR_UPDATE_CYCLES, '0, "no update accepted yet");
    check_status(STATUS_BITS, '0, "after the refused starts");

    // 64-tone update with beats offered whenever upd_ready allows
    reg_write(ADDR_UPDATE_FIRST, 32'(part_first));
    reg_write(ADDR_UPDATE_COUNT, PART_TONES);
    open_stream(BEATS_B, 0, PART_BEATS);
    reg_write(ADDR_CONTROL, 32'h1);
    start_req = reg_req_time;
    start_ack = reg_ack_time;
    reg_write(ADDR_CONTROL, 32'h1);
    expect_refused_swap(16'(symbol_number + 3), "swap during an update");
    busy_req = reg_req_time;
    previous_cycles = 0;
    forever begin
      read_status(value);
      if (!(value & UPDATE_BUSY)) break;
      busy_req = reg_req_time;
      if (core_cycle > 200000) fatal("the 64-tone update does not finish");
      reg_read(ADDR_UPDATE_CYCLES, cycles);
      if (cycles <= previous_cycles || real'(cycles) > (reg_ack_time - start_req) / core_period) begin
        fail($sformatf("UPDATE_CYCLES reads %0d during the update, after %0d", cycles, previous_cycles));
      end
      previous_cycles = cycles;
    end
    bound_high = (reg_ack_time - start_req) / core_period;
    bound_low = (busy_req - start_ack) / core_period;
    if (beats_taken != PART_BEATS) fail($sformatf("the update took %0d beats, not %0d", beats_taken, PART_BEATS));
    if ((value & (STICKY | FULL_UPDATE_DONE | COEF_VALID)) !== (flags_b | UPDATE_REFUSED)) begin
      fail($sformatf("after the 64-tone update STATUS has%s, expected%s", status_text(value), status_text(flags_b | UPDATE_REFUSED)));
    end
    reg_read(ADDR_UPDATE_CYCLES, cycles);
    update_figure_on = 1'b1;
    update_figure = real'(cycles) / PART_TONES;
    $display("update of %0d tones: UPDATE_CYCLES %0d, UPDATE_BUSY seen to fall within %0.0f cycles, busy after %0.0f",
             PART_TONES, cycles, bound_high, bound_low);
    if (real'(cycles) > bound_high) fail($sformatf("UPDATE_CYCLES %0d exceeds the %0.0f cycles seen on the bus", cycles, bound_high));
    if (real'(cycles) < bound_low) fail($sformatf("UPDATE_CYCLES %0d is below the %0.0f cycles of UPDATE_BUSY", cycles, bound_low));
    clear_sticky();

    // no beat after the last one
    offer_junk();
    wait_cycles(300);

    // a core reset in the middle of an update stops the stream
    open_stream(BEATS_B, 0, PART_BEATS);
    start_update(part_first, PART_TONES);
    while (beats_taken < 100) @(negedge clk_core);
    core_reset(3);
    wait_cycles(400);
    check_reset_window();
    check_status(STATUS_BITS, '0, "after a core reset during an update");
    check_reg(ADDR_UPDATE_CYCLES, '0, "UPDATE_CYCLES after a core reset");
    check_reg(ADDR_UPDATE_FIRST, '0, "UPDATE_FIRST after a core reset");
    wait_symbol_window();
    check_symbol_count("symbol count after the core reset");

    // recovery, then the same set again from doubled columns over the first tones
    preload();
    arm_swap(target);
    a_from = target;
    wait_symbol(target);
    flip = last_sos_cycle;
    wait_copy(flip);
    scale_columns();
    clear_sticky();
    open_stream(BEATS_SCALED, 0, 6 * SCALED_TONES);
    start_update(full_first, SCALED_TONES);
    wait_status(UPDATE_BUSY, '0, 110 * SCALED_TONES, "update from doubled columns");
    if (beats_taken != 6 * SCALED_TONES) fail($sformatf("the update from doubled columns took %0d beats", beats_taken));
    check_status(STICKY & ~flags_a, '0, "after the update from doubled columns");
    offer_junk();

    // tones past the update read rows that only the copy wrote
    arm_swap(target);
    wait_symbol(target);
    flip = last_sos_cycle;
    check_reg(ADDR_ACTIVE_SET, 32'h0, "after the swap to doubled columns");
    wait_copy(flip);
    wait_symbol(symbol_number + 1);
    wait_symbol_window();
    check_status(STATUS_BITS & ~STICKY, COEF_VALID | FULL_UPDATE_DONE, "after the swap to doubled columns");
    stop_traffic();
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] first_word;
    logic [11:0] unmapped [8];
    int bitload_tones [8];
    longint at;
    lane_slot = '{1, 3, 5, 8};
    unmapped = '{12'h00a, 12'h00f, 12'h010, 12'h0ff, 12'h3ff, 12'h803, 12'hc00, 12'hfff};
    bitload_tones = '{0, 1, 2, 3, 511, TONES - 1, TONES, 1023};
    power_up();

    // reset values
    check_reg(ADDR_ID, ID_VALUE, "ID");
    for (int a = 1; a <= 9; a++) check_reg(12'(a), '0, "reset value");

    // read-write fields
    reg_write(ADDR_UPDATE_FIRST, '1);
    check_reg(ADDR_UPDATE_FIRST, 32'h3ff, "UPDATE_FIRST of ones");
    reg_write(ADDR_UPDATE_FIRST, 32'h2aa);
    check_reg(ADDR_UPDATE_FIRST, 32'h2aa, "UPDATE_FIRST");
    reg_write(ADDR_UPDATE_COUNT, '1);
    check_reg(ADDR_UPDATE_COUNT, 32'h7ff, "UPDATE_COUNT of ones");
    reg_write(ADDR_UPDATE_COUNT, 32'h555);
    check_reg(ADDR_UPDATE_COUNT, 32'h555, "UPDATE_COUNT");
    reg_write(ADDR_UPDATE_FIRST, 32'h155);
    check_reg(ADDR_UPDATE_FIRST, 32'h155, "UPDATE_FIRST");
    check_reg(ADDR_UPDATE_COUNT, 32'h555, "UPDATE_COUNT beside UPDATE_FIRST");

    // read-only registers ignore writes
    reg_write(ADDR_ID, '0);
    reg_write(ADDR_SYMBOL_COUNT, '1);
    reg_write(ADDR_ACTIVE_SET, '1);
    reg_write(ADDR_UPDATE_CYCLES, '1);
    reg_write(ADDR_CONTROL, 32'hffff_fffe);
    check_reg(ADDR_ID, ID_VALUE, "ID after a write");
    for (int a = 5; a <= 9; a++) check_reg(12'(a), '0, "read-only register after a write");
    check_reg(ADDR_CONTROL, '0, "CONTROL");
    reg_write(ADDR_STATUS, '1);
    check_status('1, '0, "STATUS after a write of ones");

    // unmapped addresses read 0 and change nothing
    reg_read(ADDR_BITLOAD, first_word);
    foreach (unmapped[n]) begin
      reg_write(unmapped[n], '1);
      check_reg(unmapped[n], '0, "unmapped address");
    end
    check_reg(ADDR_UPDATE_FIRST, 32'h155, "UPDATE_FIRST after unmapped writes");
    check_reg(ADDR_UPDATE_COUNT, 32'h555, "UPDATE_COUNT after unmapped writes");
    check_status('1, '0, "STATUS after unmapped writes");
    check_bitload(0, first_word, "after unmapped writes");

    // bit-load writes land in the shadow half only
    foreach (bitload_tones[n]) begin
      int t = bitload_tones[n];
      reg_read(ADDR_BITLOAD + 12'(t), first_word);
      reg_write(ADDR_BITLOAD + 12'(t), {16'hdead, 16'(t * 37 + 5)});
      check_bitload(t, {16'(t * 37 + 5), first_word[15:0]}, "shadow write");
      reg_write(ADDR_BITLOAD + 12'(t), {16'hbeef, 16'(~(t * 37 + 5))});
      check_bitload(t, {16'(~(t * 37 + 5)), first_word[15:0]}, "second shadow write");
    end
    check_status('1, '0, "after bit-load writes");

    // sticky bits and write-one-to-clear
    start_update(0, 0);
    expect_refused_swap(16'h0002, "swap before any full update");
    reg_write(ADDR_SWAP_SYMBOL, 32'h0002);
    check_status('1, UPDATE_REFUSED | SWAP_REFUSED, "two refusals");
    reg_write(ADDR_STATUS, ~STICKY);
    check_status('1, UPDATE_REFUSED | SWAP_REFUSED, "write of zeros to the sticky bits");
    reg_write(ADDR_STATUS, UPDATE_REFUSED);
    check_status('1, SWAP_REFUSED, "UPDATE_REFUSED cleared alone");
    reg_write(ADDR_STATUS, SWAP_REFUSED);
    check_status('1, '0, "SWAP_REFUSED cleared");

    // input contract: short lane intervals, then indices past the last tone
    // a drop must not restart the interval, so tones 24 and 36 are one interval after the last accepted tone of their lane
    at = core_cycle + 20;
    inject(at, 4, 1'b0, tone_table[4], '0, 1'b1, 0);
    inject(at + 1, 5, 1'b0, tone_table[5], '0, 1'b1, 0);
    inject(at + LANE_INTERVAL - 1, 8, 1'b0, tone_table[8], '0, 1'b0, 16'hffff);
    inject(at + 2 * LANE_INTERVAL - 1, 12, 1'b0, tone_table[12], '0, 1'b1, 0);
    inject(at + 2 * LANE_INTERVAL, 6, 1'b0, tone_table[6], '0, 1'b1, 0);
    inject(at + 3 * LANE_INTERVAL - 1, 16, 1'b0, tone_table[16], '0, 1'b1, 0);
    inject(at + 3 * LANE_INTERVAL, 20, 1'b0, tone_table[20], '0, 1'b0, 16'hffff);
    inject(at + 4 * LANE_INTERVAL - 1, 24, 1'b0, tone_table[24], '0, 1'b1, 0);
    inject(at + 4 * LANE_INTERVAL, 13, 1'b0, tone_table[13], '0, 1'b1, 0);
    inject(at + 5 * LANE_INTERVAL, TONES, 1'b0, tone_table[0], '0, 1'b0, 16'hffff);
    inject(at + 5 * LANE_INTERVAL + 1, 1023, 1'b0, tone_table[1], '0, 1'b0, 16'hffff);
    inject(at + 6 * LANE_INTERVAL, 1002, 1'b0, tone_table[2], '0, 1'b0, 16'hffff);
    inject(at + 7 * LANE_INTERVAL, 28, 1'b0, tone_table[28], '0, 1'b1, 0);
    inject(at + 7 * LANE_INTERVAL + 5, 32, 1'b0, tone_table[32], '0, 1'b0, 16'hffff);
    inject(at + 8 * LANE_INTERVAL, 36, 1'b0, tone_table[36], '0, 1'b1, 0);
    wait_cycles(8 * LANE_INTERVAL + 50);
    check_reg(ADDR_DROP_COUNT, 32'd6, "DROP_COUNT after six broken tones");
    check_status('1, TONE_DROPPED, "after broken tones");
    reg_write(ADDR_DROP_COUNT, 32'h1234);
    check_reg(ADDR_DROP_COUNT, '0, "DROP_COUNT after a write");
    check_status('1, TONE_DROPPED, "TONE_DROPPED stays after DROP_COUNT is cleared");
    reg_write(ADDR_STATUS, TONE_DROPPED);
    check_status('1, '0, "TONE_DROPPED cleared");

    // DROP_COUNT stops at its largest value
    start_traffic(TRAFFIC_BAD_INDEX);
    wait_cycles(65540);
    stop_traffic();
    check_reg(ADDR_DROP_COUNT, 32'hffff, "DROP_COUNT after 65540 dropped tones");
    reg_write(ADDR_DROP_COUNT, '0);
    check_reg(ADDR_DROP_COUNT, '0, "DROP_COUNT cleared from its largest value");
    reg_write(ADDR_STATUS, TONE_DROPPED);

    // start of symbol counting
    at = core_cycle + 10;
    for (int n = 0; n < 3; n++) begin
      inject(at + LANE_INTERVAL * n, 4 * n, 1'b1, tone_table[4 * n], '0, 1'b1, 0);
      symbol_number++;
    end
    wait_cycles(80);
    check_symbol_count("three starts of symbol");
    check_reg(ADDR_DROP_COUNT, '0, "DROP_COUNT after legal tones");

    // a swap while an update runs
    open_stream(BEATS_B, 0, 4 * 6);
    start_update(part_first, 4);
    reg_write(ADDR_SWAP_SYMBOL, 32'h0009);
    check_status(UPDATE_BUSY | SWAP_REFUSED | SWAP_ARMED, UPDATE_BUSY | SWAP_REFUSED, "swap during an update");
    reg_write(ADDR_CONTROL, 32'h1);
    check_status(UPDATE_BUSY | UPDATE_REFUSED, UPDATE_BUSY | UPDATE_REFUSED, "start during an update");
    wait_status(UPDATE_BUSY, '0, 2000, "four-tone update");
    if (beats_taken != 4 * 6) fail($sformatf("the four-tone update took %0d beats", beats_taken));
    check_reg(ADDR_SWAP_SYMBOL, '0, "SWAP_SYMBOL after refusals");
    reg_read(ADDR_UPDATE_CYCLES, value);
    if (value == 0 || value > 2000) fail($sformatf("UPDATE_CYCLES is %0d after a four-tone update", value));
    check_status(STATUS_BITS & ~(COEF_SATURATED | ZERO_DIAGONAL), UPDATE_REFUSED | SWAP_REFUSED, "after the four-tone update");
    offer_junk();

    // traffic for the latency figure
    start_traffic(TRAFFIC_SYMBOLS);
    wait_symbol(symbol_number + 1);
    check_symbol_count("symbol count with traffic");
    stop_traffic();
  endtask

  // register reset alone in each clk_reg cycle of a write and of a read
  task automatic run_reg_reset();
    logic [31:0] value;
    logic [31:0] first_value;
    logic [31:0] write_value;
    logic [31:0] data;
    bit done;
    bit cut_done;
    int span;
    longint start;
    longint released;
    lane_slot = '{0, 3, 5, 7};
    power_up();
    start_traffic(TRAFFIC_SYMBOLS);

    @(negedge clk_reg);
    start = reg_cycle;
    reg_transfer(1'b0, ADDR_ID, '0, value, done);
    span = int'(reg_cycle - start);
    $display("a register transfer spans %0d clk_reg cycles", span);
    first_value = 32'h155;
    reg_write(ADDR_UPDATE_FIRST, first_value);

    for (int k = 0; k <= span + 1; k++) begin
      for (int write = 1; write >= 0; write--) begin
        reg_write(ADDR_UPDATE_COUNT, 32'h2aa);
        write_value = 32'((k * 67 + write * 300 + 1) % 1024);
        @(negedge clk_reg);
        fork
          begin
            reg_transfer(1'(write), write ? ADDR_UPDATE_FIRST : ADDR_ID, write_value, data, cut_done);
          end
          begin
            repeat (k) @(negedge clk_reg);
            register_reset(3);
          end
        join
        wait (rst_reg_n === 1'b1 && reg_req === 1'b0);
        if (reg_ack === 1'b1) @(negedge reg_ack);
        if (!write && cut_done && data !== ID_VALUE) fail($sformatf("read of ID cut in cycle %0d gave %08h", k, data));
        if (reg_ack === 1'b1) fail("reg_ack is high right after the register reset");

        // the first request after the reset is answered after the guard, with its own data
        released = reg_cycle;
        reg_transfer(1'b0, ADDR_UPDATE_COUNT, '0, value, done);
        if (!done) fail("the request after a register reset was cut");
        if (value !== 32'h2aa) fail($sformatf("read after a reset in cycle %0d gave %08h, not UPDATE_COUNT 2aa", k, value));
        if (reg_ack_cycle - released < GUARD_CYCLES || reg_ack_cycle - released > ACK_AFTER_REG_RESET + 1) begin
          fail($sformatf("reg_ack came %0d clk_reg cycles after the register reset, not within %0d to %0d",
                         reg_ack_cycle - released, GUARD_CYCLES, ACK_AFTER_REG_RESET));
        end
        reg_read(ADDR_UPDATE_FIRST, value);
        if (write && cut_done && value !== write_value) begin
          fail($sformatf("UPDATE_FIRST is %08h after an acknowledged write of %08h", value, write_value));
        end else if (write && value !== write_value && value !== first_value) begin
          fail($sformatf("UPDATE_FIRST is %08h after a write of %08h cut in cycle %0d (before %08h)",
                         value, write_value, k, first_value));
        end
        first_value = value;
      end
    end

    check_reg(ADDR_ID, ID_VALUE, "ID after the register resets");
    check_reg(ADDR_DROP_COUNT, '0, "no tone dropped across register resets");
    check_status(STATUS_BITS, '0, "core state across register resets");
    wait_symbol_window();
    check_symbol_count("symbol count across register resets");
    stop_traffic();
  endtask

  // core reset alone in each clk_core cycle of a write and of a read, then both resets together
  task automatic run_core_reset();
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] write_value;
    bit done;
    int span;
    longint start;
    real asserted;
    real request;
    lane_slot = '{2, 4, 6, 8};
    power_up();
    start_traffic(TRAFFIC_SYMBOLS);

    @(negedge clk_reg);
    start = core_cycle;
    reg_transfer(1'b0, ADDR_ID, '0, value, done);
    span = int'(core_cycle - start);
    $display("a register transfer spans %0d clk_core cycles", span);

    for (int k = 0; k <= span + 2; k++) begin
      for (int write = 1; write >= 0; write--) begin
        reg_write(ADDR_UPDATE_FIRST, 32'h0ab);
        write_value = 32'((k * 53 + write * 200 + 7) % 1024);
        @(negedge clk_reg);
        request = $realtime;
        fork
          begin
            reg_transfer(1'(write), write ? ADDR_UPDATE_FIRST : ADDR_ID, write_value, data, done);
          end
          begin
            repeat (k) @(negedge clk_core);
            core_reset(3);
          end
        join
        asserted = core_reset_time;
        if (!done) fail("a transfer across a core reset was cut");
        if (reg_ack_time > core_reset_time) begin
          real from = core_release_time > reg_req_time + reg_period / 2.0 ? core_release_time : reg_req_time + reg_period / 2.0;
          if (reg_ack_time - from > (ACK_CYCLES + 1) * reg_period) begin
            fail($sformatf("reg_ack came %0.1f ns after the core reset ended", reg_ack_time - core_release_time));
          end
        end
        if (!write && data !== ID_VALUE) fail($sformatf("read of ID across a core reset in cycle %0d gave %08h", k, data));
        reg_read(ADDR_UPDATE_FIRST, value);
        if (write) begin
          // the core cannot have seen the request before its first clk_reg edge and one clk_core edge
          if (asserted < request + reg_period && value !== write_value) begin
            fail($sformatf("write of %08h with a core reset before it reached the core left %08h", write_value, value));
          end else if (asserted > reg_ack_time && value !== '0) begin
            fail($sformatf("write acknowledged before a core reset left %08h, not the reset value", value));
          end else if (value !== write_value && value !== '0) begin
            fail($sformatf("write of %08h across a core reset in cycle %0d left %08h", write_value, k, value));
          end
        end
        check_reset_window();
      end
    end

    // a tone and a request in the first cycle after a core reset
    stop_traffic();
    fork
      core_reset(3);
      begin
        wait (rst_core_n === 1'b0);
        for (int l = 0; l < 4; l++) inject(maybe_from - 2 + l, l, 1'b0, tone_table[l], '0, l == 3, l < 2 ? 16'hffff : 0);
        for (int l = 0; l < 4; l++) inject(maybe_from - 2 + LANE_INTERVAL + l, 4 + l, 1'b0, tone_table[4 + l], '0, 1'b1, 0);
      end
    join
    reg_transfer(1'b0, ADDR_ID, '0, value, done);
    if (!done || value !== ID_VALUE) fail("ID read in the first cycle after a core reset");
    wait_cycles(20);
    check_reset_window();
    check_status(STATUS_BITS, '0, "after the core reset");

    // both resets together at their minimum length, at random moments
    start_traffic(TRAFFIC_SYMBOLS);
    for (int n = 0; n < 6; n++) begin
      open_stream(BEATS_B, 0, PART_BEATS);
      start_update(part_first, PART_TONES);
      wait_cycles(100 + $urandom_range(0, 900));
      fork
        begin
          @(negedge clk_reg);
          reg_transfer(1'b1, ADDR_UPDATE_COUNT, 32'h00c, data, done);
        end
        begin
          wait_cycles($urandom_range(0, 12));
          fork
            core_reset(3);
            register_reset(3);
          join
        end
      join
      wait (rst_reg_n === 1'b1 && reg_req === 1'b0);
      if (reg_ack === 1'b1) @(negedge reg_ack);
      reg_transfer(1'b0, ADDR_ID, '0, value, done);
      if (!done || value !== ID_VALUE) fail("ID read after both resets");
      check_status(STATUS_BITS, '0, "after both resets");
      check_reg(ADDR_UPDATE_CYCLES, '0, "UPDATE_CYCLES after both resets");
      check_reset_window();
    end

    // core reset with the clock stopped while a tone leaves
    while (tone_out_valid !== 1'b1) @(negedge clk_core);
    core_clock_on = 1'b0;
    #(core_period);
    rst_core_n = 1'b0;
    #(core_period / 4.0);
    if (tone_out_valid !== 1'b0) fail("tone_out_valid stays high after a core reset with the clock stopped");
    if (upd_ready !== 1'b0) fail("upd_ready stays high after a core reset with the clock stopped");
    #(core_period);
    rst_core_n = 1'b1;
    #(core_period);
    core_reset_asserted(core_cycle);
    core_clock_on = 1'b1;
    wait_cycles(20);
    check_reset_window();
    wait_symbol(symbol_number + 1);
    check_symbol_count("symbol count after the core resets");
    check_reg(ADDR_DROP_COUNT, '0, "no tone dropped across core resets");
    stop_traffic();
  endtask

  task automatic sweep_swap_write();
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] set_before;
    logic [31:0] set_after;
    bit done;
    int refused = 0;
    int accepted = 0;
    int tag;
    longint at;
    longint symbol;
    for (int d = 0; d <= 40 && accepted < 3; d++) begin
      symbol = symbol_number + 1;
      reg_read(ADDR_ACTIVE_SET, set_before);
      @(negedge clk_reg);
      at = core_cycle + d;
      tag = new_tag();
      inject_either(at, 0, tone_table[entry_of(symbol, 0)], expected_data(symbol, 0), expect_b[entry_of(symbol, 0)], tag);
      reg_transfer(1'b1, ADDR_SWAP_SYMBOL, 32'(symbol[15:0]), data, done);
      symbol_number++;
      last_sos_cycle = at;
      wait_cycles(LATENCY + 20);
      read_status(value);
      reg_read(ADDR_ACTIVE_SET, set_after);
      if (value & SWAP_ARMED) begin
        fatal($sformatf("SWAP_SYMBOL %0d written around its start of symbol (offset %0d) stays armed", symbol, d));
      end else if (value & SWAP_REFUSED) begin
        refused++;
        if (set_after !== set_before) fail($sformatf("refused swap at offset %0d flipped the active set", d));
        if (outcome[tag] != OUT_DATA) fail($sformatf("refused swap at offset %0d: the tone did not keep the old set", d));
        reg_write(ADDR_STATUS, SWAP_REFUSED);
      end else begin
        if (accepted == 0 && refused == 0) fail("the sweep of swap writes began after the start of symbol");
        accepted++;
        if (set_after === set_before) fail($sformatf("accepted swap at offset %0d did not flip the active set", d));
        if (outcome[tag] != OUT_OTHER && expect_b[entry_of(symbol, 0)] !== expected_data(symbol, 0)) begin
          fail($sformatf("accepted swap at offset %0d: the start-of-symbol tone did not use the new set", d));
        end
        if (b_from == NEVER) b_from = symbol;
        wait_copy(at);
      end
    end
    $display("swap writes around a start of symbol: %0d refused, %0d accepted", refused, accepted);
    if (refused == 0 || accepted == 0) fail("the sweep of swap writes did not cross the start of symbol");
  endtask

  // both sets hold set b on entry, with traffic off and no swap armed
  task automatic dropped_start_of_symbol();
    logic [31:0] set_before;
    longint at;
    longint target;
    int tone = -1;

    // a tone outside the partial update that only its bit loading tells apart
    for (int t = 0; t < TONES && tone < 0; t++) begin
      bit apart = bitload_a[t] != bitload_b[t] && (t - part_first + TONES) % TONES >= PART_TONES;
      for (int k = 0; k < TABLES; k++) if (expect_a[k * TONES + t] === expect_b[k * TONES + t]) apart = 1'b0;
      if (apart) tone = t;
    end
    if (tone < 0) begin
      fatal("bench: no tone outside the partial update has outputs of its own in both sets");
      return;
    end

    // swap to bit loading a two symbols ahead
    reg_read(ADDR_ACTIVE_SET, set_before);
    reg_write(ADDR_BITLOAD + 12'(tone), 32'(bitload_a[tone]));
    target = symbol_number + 2;
    reg_write(ADDR_SWAP_SYMBOL, 32'(target[15:0]));
    check_status(SWAP_ARMED | SWAP_REFUSED | TONE_DROPPED, SWAP_ARMED, "swap armed for dropped starts of symbol");

    // a start of symbol dropped for its lane interval counts, one short of the swap
    at = core_cycle + 20;
    inject(at, tone, 1'b0, tone_table[entry_of(symbol_number, tone)], expect_b[entry_of(symbol_number, tone)], 1'b1, 0);
    symbol_number++;
    inject(at + 3, tone + 4, 1'b1, tone_table[entry_of(symbol_number, tone + 4)], '0, 1'b0, 16'hffff);
    inject(at + LANE_INTERVAL, tone, 1'b0, tone_table[entry_of(symbol_number, tone)],
           expect_b[entry_of(symbol_number, tone)], 1'b1, 0);
    wait_cycles(LANE_INTERVAL + LATENCY + 40);
    check_symbol_count("after a start of symbol dropped for its lane interval");
    check_reg(ADDR_ACTIVE_SET, set_before, "active set one symbol before the swap");
    check_status(SWAP_ARMED | COPY_BUSY | TONE_DROPPED, SWAP_ARMED | TONE_DROPPED, "one symbol before the swap");

    // a start of symbol dropped for its index starts the swap, and the next tone is on the new set
    at = core_cycle + 20;
    symbol_number++;
    inject(at, 1023, 1'b1, tone_table[entry_of(symbol_number, tone)], '0, 1'b0, 16'hffff);
    inject(at + 1, tone, 1'b0, tone_table[entry_of(symbol_number, tone)], expect_a[entry_of(symbol_number, tone)], 1'b1, 0);
    wait_cycles(LATENCY + 40);
    check_symbol_count("after a start of symbol dropped for its index");
    check_reg(ADDR_ACTIVE_SET, ~set_before & 32'h1, "active set after a dropped start of the swap symbol");
    check_status(SWAP_ARMED, '0, "swap after a dropped start of its symbol");
    wait_copy(at);

    // back to bit loading b, the swap started by a tone dropped for its lane interval
    reg_write(ADDR_BITLOAD + 12'(tone), 32'(bitload_b[tone]));
    target = symbol_number + 1;
    reg_write(ADDR_SWAP_SYMBOL, 32'(target[15:0]));
    check_status(SWAP_ARMED | SWAP_REFUSED, SWAP_ARMED, "second swap armed for a dropped start of symbol");
    at = core_cycle + 20;
    inject(at, tone, 1'b0, tone_table[entry_of(symbol_number, tone)], expect_a[entry_of(symbol_number, tone)], 1'b1, 0);
    symbol_number++;
    inject(at + 3, tone + 4, 1'b1, tone_table[entry_of(symbol_number, tone + 4)], '0, 1'b0, 16'hffff);
    inject(at + LANE_INTERVAL, tone, 1'b0, tone_table[entry_of(symbol_number, tone)],
           expect_b[entry_of(symbol_number, tone)], 1'b1, 0);
    wait_cycles(LANE_INTERVAL + LATENCY + 40);
    check_symbol_count("after the second dropped start of a swap symbol");
    check_reg(ADDR_ACTIVE_SET, set_before, "active set after the second dropped start of a swap symbol");
    check_status(SWAP_ARMED, '0, "second swap after a dropped start of its symbol");
    check_reg(ADDR_DROP_COUNT, 32'd3, "DROP_COUNT after three dropped starts of symbol");
    wait_copy(at + 3);
    check_bitload(tone, {bitload_b[tone], bitload_b[tone]}, "after the swaps at dropped starts of symbol");
    reg_write(ADDR_DROP_COUNT, '0);
    reg_write(ADDR_STATUS, TONE_DROPPED);
  endtask

  task automatic run_swap();
    logic [31:0] value;
    logic [31:0] word;
    longint target;
    longint flip;
    lane_slot = '{3, 2, 1, 0};
    power_up();

    // every tone starts a symbol, so the counter nears its wrap during the full update
    start_traffic(TRAFFIC_SOS_ONLY);
    preload();
    wait (symbol_number >= 65534);
    traffic = TRAFFIC_OFF;
    wait_cycles(LOST_AFTER);
    check_symbol_count("counter before its wrap");

    // refusals against the counter, with no start of symbol in flight
    expect_refused_swap(16'(symbol_number), "swap equal to the counter");
    expect_refused_swap(16'(symbol_number - 1), "swap one behind the counter");
    expect_refused_swap(16'(symbol_number + 32768), "swap half the range ahead");
    expect_refused_swap(16'(symbol_number + 32769), "swap 32767 behind the counter");

    // armed across the wrap
    target = symbol_number + 3;
    a_from = target;
    reg_write(ADDR_SWAP_SYMBOL, 32'(target[15:0]));
    check_status(SWAP_ARMED | SWAP_REFUSED, SWAP_ARMED, "swap armed across the wrap");
    check_reg(ADDR_SWAP_SYMBOL, 32'(target[15:0]), "SWAP_SYMBOL armed");

    // requests refused while the swap is armed
    offer_junk();
    start_update(part_first, PART_TONES);
    wait_cycles(200);
    reg_write(ADDR_SWAP_SYMBOL, 32'(target[15:0] + 16'd1));
    reg_read(ADDR_BITLOAD + 12'd2, word);
    reg_write(ADDR_BITLOAD + 12'd2, 32'h0000_5555);
    check_bitload(2, word, "refused bit-load write");
    check_status(STICKY | SWAP_ARMED | UPDATE_BUSY, flags_a | SWAP_ARMED | UPDATE_REFUSED | SWAP_REFUSED | BITLOAD_REFUSED,
                 "requests with a swap armed");
    check_reg(ADDR_SWAP_SYMBOL, 32'(target[15:0]), "SWAP_SYMBOL after a refused write");
    clear_sticky();

    start_traffic(TRAFFIC_SYMBOLS);
    wait_symbol(target);
    flip = last_sos_cycle;
    check_symbol_count("counter after its wrap");
    check_reg(ADDR_ACTIVE_SET, 32'h1, "after the swap at the wrap");

    // requests refused during the copy
    reg_write(ADDR_SWAP_SYMBOL, 32'(target[15:0] + 16'd2));
    start_update(part_first, PART_TONES);
    check_status(COEF_VALID | COPY_BUSY | SWAP_ARMED | UPDATE_BUSY | SWAP_REFUSED | UPDATE_REFUSED,
                 COEF_VALID | COPY_BUSY | SWAP_REFUSED | UPDATE_REFUSED, "requests during the copy");
    wait_copy(flip);
    clear_sticky();

    // register reset alone with data flowing
    wait_cycles($urandom_range(0, 500));
    register_reset(3);
    check_reg(ADDR_ID, ID_VALUE, "ID after a register reset");
    check_status(STATUS_BITS, COEF_VALID | FULL_UPDATE_DONE, "core state after a register reset");

    // swap refused during an update
    write_bitloads(1'b1);
    open_stream(BEATS_B, 0, PART_BEATS);
    start_update(part_first, PART_TONES);
    reg_write(ADDR_UPDATE_FIRST, 32'd100);
    reg_write(ADDR_UPDATE_COUNT, 32'(TONES));
    reg_write(ADDR_SWAP_SYMBOL, 32'(symbol_number + 2));
    reg_write(ADDR_CONTROL, 32'h1);
    check_status(UPDATE_BUSY | SWAP_ARMED | SWAP_REFUSED | UPDATE_REFUSED, UPDATE_BUSY | SWAP_REFUSED | UPDATE_REFUSED,
                 "requests during an update");
    wait_status(UPDATE_BUSY, '0, 110 * PART_TONES, "partial update");
    if (beats_taken != PART_BEATS) fail($sformatf("the partial update took %0d beats", beats_taken));
    check_reg(ADDR_UPDATE_FIRST, 32'd100, "UPDATE_FIRST written during the update");
    check_status(FULL_UPDATE_DONE | UPDATE_BUSY, FULL_UPDATE_DONE, "after the partial update");
    offer_junk();
    clear_sticky();

    // swap writes around a lone start of symbol
    stop_traffic();
    sweep_swap_write();
    dropped_start_of_symbol();

    // the farthest swap that is still ahead
    expect_refused_swap(16'(symbol_number + 32768), "swap 32768 ahead");
    reg_write(ADDR_SWAP_SYMBOL, 32'(symbol_number + 32767));
    check_status(SWAP_ARMED | SWAP_REFUSED, SWAP_ARMED, "swap 32767 ahead");
    start_traffic(TRAFFIC_SYMBOLS);
    wait_symbol(symbol_number + 1);
    check_status(SWAP_ARMED | COEF_VALID, SWAP_ARMED | COEF_VALID, "far swap stays armed");
    check_reg(ADDR_DROP_COUNT, '0, "no tone dropped in the swap run");
    stop_traffic();
  endtask

  task automatic run_recovery();
    longint target;
    longint flip;
    logic [31:0] value;
    lane_slot = '{0, 2, 5, 7};
    power_up();
    start_traffic(TRAFFIC_SYMBOLS);

    // core reset during an update
    open_stream(BEATS_B, 0, PART_BEATS);
    start_update(part_first, PART_TONES);
    while (beats_taken < 150) @(negedge clk_core);
    wait_symbol_window();
    core_reset(3);
    check_reset_window();
    check_status(STATUS_BITS, '0, "after a core reset during an update");
    expect_refused_swap(16'(symbol_number + 2), "swap after a core reset during an update");
    wait_cycles(300);

    // core reset between a full update and its swap
    preload();
    wait_symbol_window();
    core_reset(3);
    check_reset_window();
    check_status(STATUS_BITS, '0, "after a core reset between an update and its swap");
    expect_refused_swap(16'(symbol_number + 2), "swap after a core reset between an update and its swap");
    wait_symbol(symbol_number + 1);

    // recovery, then a core reset during the copy
    preload();
    arm_swap(target);
    a_from = target;
    wait_symbol(target);
    flip = last_sos_cycle;
    check_status(COEF_VALID | COPY_BUSY, COEF_VALID | COPY_BUSY, "copy after the recovery swap");
    core_reset(3);
    check_reset_window();
    check_status(STATUS_BITS, '0, "after a core reset during the copy");
    check_reg(ADDR_ACTIVE_SET, '0, "active set after a core reset");
    expect_refused_swap(16'(symbol_number + 2), "swap after a core reset during the copy");
    wait_symbol(symbol_number + 1);
    check_symbol_count("symbol count after the core resets");
    stop_traffic();
  endtask

  // test selection

  initial begin : main
    string names [7];
    int variant = -1;
    int budget;
    names = '{"workload", "update", "registers", "reg_reset", "core_reset", "swap", "recovery"};
    for (int n = 0; n < TAGS; n++) outcome[n] = 0;
    for (int l = 0; l < 4; l++) lane_last_out[l] = -1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 9.435;
    if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 20;
    foreach (names[n]) if (names[n] == test_name) variant = n;
    if (variant < 0) begin
      $display("ERROR unknown test %s", test_name);
      errors++;
      finish_run();
    end

    // clk_reg runs near 50 MHz with its own ratio and phase in every run
    reg_period = 20.0 * (1.0 + 0.0007 * variant);
    reg_phase = 1.3 + 2.9 * variant;
    budget = variant <= 1 ? 200000 : variant >= 5 ? 300000 : 100000;
    load_cases();
    fork
      run_core_clock();
      run_reg_clock();
      begin
        #(real'(budget) * core_period);
        fatal($sformatf("watchdog: run %s did not end within %0d clk_core cycles", test_name, budget));
      end
    join_none

    case (variant)
      0: run_workload();
      1: run_update();
      2: run_registers();
      3: run_reg_reset();
      4: run_core_reset();
      5: run_swap();
      default: run_recovery();
    endcase
    if (pending.size() > 0) wait_cycles(LOST_AFTER + 2);
    if (outputs_seen == 0) fail("no tone came out");
    finish_run();
  end

endmodule
