module thp_lane_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int ROWS = 200;
  localparam int TONES = 4 * ROWS;
  localparam int LANE_LATENCY = 30;
  localparam int LANE_INTERVAL = 11;
  localparam int COPY_ACCESSES = 4 * ROWS;
  localparam int COPY_LIMIT = 4416;  // two symbol periods
  localparam int BUSY_RISE = 4;
  localparam int WORD_WAIT = 64;
  localparam int RESET_CYCLES = 4;
  localparam int PARAMS = 7;

  localparam int UNKNOWN = 0;
  localparam int SET_A = 1;
  localparam int SET_B = 2;

  // ports

  logic clk_core = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;
  logic lane_in_valid = 1'b0;
  logic lane_in_sos = 1'b0;
  logic [9:0] lane_in_index = '0;
  logic [95:0] lane_in_data = '0;
  logic [15:0] lane_in_bitload = '0;
  logic lane_in_set = 1'b0;
  logic lane_out_valid;
  logic lane_out_sos;
  logic [9:0] lane_out_index;
  logic [95:0] lane_out_data;
  logic coef_valid = 1'b0;
  logic [7:0] coef_row = '0;
  logic [2:0] coef_word = '0;
  logic [63:0] coef_data = '0;
  logic coef_ready;
  logic coef_active_set = 1'b0;
  logic coef_refresh = 1'b0;
  logic coef_write_busy;
  logic coef_copy_busy;

  thp_lane dut (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .lane_in_valid(lane_in_valid),
    .lane_in_sos(lane_in_sos),
    .lane_in_index(lane_in_index),
    .lane_in_data(lane_in_data),
    .lane_in_bitload(lane_in_bitload),
    .lane_in_set(lane_in_set),
    .lane_out_valid(lane_out_valid),
    .lane_out_sos(lane_out_sos),
    .lane_out_index(lane_out_index),
    .lane_out_data(lane_out_data),
    .coef_valid(coef_valid),
    .coef_row(coef_row),
    .coef_word(coef_word),
    .coef_data(coef_data),
    .coef_ready(coef_ready),
    .coef_active_set(coef_active_set),
    .coef_refresh(coef_refresh),
    .coef_write_busy(coef_write_busy),
    .coef_copy_busy(coef_copy_busy)
  );

  // case files

  logic [383:0] sets [2 * ROWS];
  logic [15:0] tone_bitload [TONES];
  logic [95:0] tone_data [TONES];
  logic [95:0] expect_a [TONES];
  logic [95:0] expect_b [TONES];
  logic [31:0] params [PARAMS];

  // run state

  string test_name = "";
  int errors = 0;
  int max_errors = 20;
  bit finished = 1'b0;
  bit stop_requested = 1'b0;
  real period = 9.435;
  bit clock_on = 1'b1;
  longint cycle = 0;
  bit checking = 1'b0;
  int holds [2][ROWS];

  typedef struct {
    longint due;
    bit sos;
    logic [9:0] index;
    logic [95:0] data;
  } tone_t;

  tone_t pending [$];
  int tones_checked = 0;

  // tone source
  bit tones_on = 1'b0;
  int gap_min = LANE_INTERVAL;
  int gap_max = LANE_INTERVAL + 3;
  int idle = 0;
  int next_gap = LANE_INTERVAL;
  int sweep [$];
  bit tone_set = 1'b0;
  bit flip_request = 1'b0;
  bit flip_set = 1'b0;
  int refresh_delay = 0;
  int refresh_countdown = 0;
  bit refreshed = 1'b0;
  bit source_drove = 1'b0;
  int since_release = 0;

  // reporting

  function automatic void finish_run();
    if (finished) return;
    finished = 1'b1;
    $display("run %s checked %0d tones in %0d cycles", test_name, tones_checked, cycle);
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
    $display("ERROR at %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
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

  // case files

  function automatic logic [31:0] checksum(logic [383:0] word, int bits);
    logic [31:0] total = '0;
    for (int shift = 0; shift < bits; shift += 32) total += 32'(word >> shift);
    return total;
  endfunction

  function automatic void load_cases();
    logic [31:0] sums [5];
    for (int n = 0; n < 5; n++) sums[n] = '0;
    for (int n = 0; n < PARAMS; n++) params[n] = '1;
    $readmemh("tests/cases/lane_params.hex", params);
    $readmemh("tests/cases/lane_sets.hex", sets);
    $readmemh("tests/cases/lane_bitload.hex", tone_bitload);
    $readmemh("tests/cases/lane_tones.hex", tone_data);
    $readmemh("tests/cases/lane_expect_a.hex", expect_a);
    $readmemh("tests/cases/lane_expect_b.hex", expect_b);
    for (int n = 0; n < 2 * ROWS; n++) sums[0] += checksum(sets[n], 384);
    for (int n = 0; n < TONES; n++) begin
      sums[1] += checksum(384'(tone_bitload[n]), 16);
      sums[2] += checksum(384'(tone_data[n]), 96);
      sums[3] += checksum(384'(expect_a[n]), 96);
      sums[4] += checksum(384'(expect_b[n]), 96);
    end
    if (params[0] != ROWS || params[1] != TONES) fatal("the lane case files are not for 200 rows");
    for (int n = 0; n < 5; n++) begin
      if (sums[n] !== params[2 + n]) fatal($sformatf("lane case file %0d does not match its checksum; run model/gen_cases.py", n));
    end
  endfunction

  // clock and cycle count

  task automatic run_clock();
    forever begin
      #(period / 2.0) clk_core = clock_on;
      #(period / 2.0) clk_core = 1'b0;
    end
  endtask

  always @(posedge clk_core) cycle <= cycle + 1;

  always @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) since_release <= 0;
    else if (since_release < 16) since_release <= since_release + 1;
  end

  // a value driven at a falling edge is sampled at the rising edge that ends cycle 'cycle + 1'
  function automatic longint this_cycle();
    return cycle + 1;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  // tones

  // a zero tone gives a zero output with any coefficient set (spec, Precoding arithmetic),
  // so it is the only tone sent to a row that holds no known set
  function automatic logic [95:0] expected_output(int entry, bit set, bit zero);
    if (zero) return '0;
    return holds[set][entry / 4] == SET_A ? expect_a[entry] : expect_b[entry];
  endfunction

  function automatic void present(int entry, bit set, bit zero, bit taken);
    tone_t tone;
    lane_in_valid = 1'b1;
    lane_in_sos = $urandom_range(0, 15) == 0;
    lane_in_index = 10'(entry);
    lane_in_data = zero ? '0 : tone_data[entry];
    lane_in_bitload = tone_bitload[entry];
    lane_in_set = set;
    if (!taken) return;
    tone.due = this_cycle() + LANE_LATENCY;
    tone.sos = lane_in_sos;
    tone.index = lane_in_index;
    tone.data = expected_output(entry, set, zero);
    pending.push_back(tone);
  endfunction

  function automatic void idle_tone_inputs();
    lane_in_valid = 1'b0;
    lane_in_sos = 1'($urandom);
    lane_in_index = 10'($urandom);
    lane_in_data = {$urandom, $urandom, $urandom};
    lane_in_bitload = 16'($urandom);
    lane_in_set = 1'($urandom);
  endfunction

  function automatic void raise_refresh();
    coef_refresh = 1'b1;
    coef_active_set = tone_set;
    refreshed = 1'b1;
  endfunction

  // the source drives the tone inputs only while it is on, so that a run can also drive them itself
  task automatic tone_source();
    forever begin
      @(negedge clk_core);
      if (tones_on || source_drove) idle_tone_inputs();
      source_drove = 1'b0;
      coef_refresh = 1'b0;
      if (refresh_countdown > 0) begin
        refresh_countdown--;
        if (refresh_countdown == 0) raise_refresh();
      end
      idle++;
      if (tones_on && since_release >= 4 && idle >= next_gap) begin
        int entry;
        bit zero;
        if (flip_request) begin
          tone_set = flip_set;
          if (refresh_delay == 0) raise_refresh();
          else refresh_countdown = refresh_delay;
          flip_request = 1'b0;
        end
        entry = sweep.size() > 0 ? sweep.pop_front() : int'($urandom_range(0, TONES - 1));
        zero = holds[tone_set][entry / 4] == UNKNOWN || $urandom_range(0, 15) == 0;
        present(entry, tone_set, zero, 1'b1);
        source_drove = 1'b1;
        idle = 0;
        next_gap = $urandom_range(gap_min, gap_max);
      end
    end
  endtask

  // outputs leave exactly LANE_LATENCY cycles after their tone, and at no other time
  task automatic output_monitor();
    forever begin
      @(negedge clk_core);
      if (!checking) continue;
      if (pending.size() > 0 && pending[0].due < this_cycle()) begin
        fail($sformatf("tone %0d due in cycle %0d was missed", pending[0].index, pending[0].due));
        void'(pending.pop_front());
      end
      if (pending.size() > 0 && pending[0].due == this_cycle()) begin
        tone_t tone = pending.pop_front();
        tones_checked++;
        if (lane_out_valid !== 1'b1) begin
          fail($sformatf("no output for tone %0d", tone.index));
        end else if (lane_out_index !== tone.index || lane_out_sos !== tone.sos) begin
          fail($sformatf("output tag index %0d sos %b, expected index %0d sos %b",
                         lane_out_index, lane_out_sos, tone.index, tone.sos));
        end else if (lane_out_data !== tone.data) begin
          fail($sformatf("tone %0d (row %0d) gave %h, expected %h",
                         tone.index, tone.index / 4, lane_out_data, tone.data));
        end
      end else if (lane_out_valid !== 1'b0) begin
        fail($sformatf("output valid with no tone due, index %0d", lane_out_index));
      end
    end
  endtask

  // coefficient writes

  function automatic void idle_coef_inputs();
    coef_valid = 1'b0;
    coef_row = 8'($urandom);
    coef_word = 3'($urandom);
    coef_data = {$urandom, $urandom};
  endfunction

  task automatic send_word(int row, int word, logic [63:0] data);
    int waited = 0;
    coef_valid = 1'b1;
    coef_row = 8'(row);
    coef_word = 3'(word);
    coef_data = data;
    while (coef_ready !== 1'b1) begin
      @(negedge clk_core);
      if (++waited > WORD_WAIT) begin
        fatal($sformatf("word %0d of row %0d not taken within %0d cycles", word, row, WORD_WAIT));
        return;
      end
    end
    @(negedge clk_core);
  endtask

  // held: valid stays high from row to row, also while the lane is not ready
  // gaps: valid drops between words and rows, with other values on the coefficient inputs
  task automatic write_rows(int first, int count, int source, bit held, bit gaps);
    bit shadow = ~coef_active_set;
    for (int row = first; row < first + count; row++) begin
      logic [383:0] value = sets[(source - SET_A) * ROWS + row];
      for (int word = 0; word < 6; word++) begin
        if (gaps && $urandom_range(0, 2) == 0) begin
          idle_coef_inputs();
          wait_cycles($urandom_range(1, 3));
        end
        send_word(row, word, value[64 * word +: 64]);
      end
      // not ready from the sixth word until both writes are done (spec, Lane partition interface)
      if (coef_ready !== 1'b0) fail($sformatf("coef_ready high right after the sixth word of row %0d", row));
      if (coef_write_busy !== 1'b1) fail($sformatf("coef_write_busy low right after the sixth word of row %0d", row));
      holds[shadow][row] = source;
      if (!held || $urandom_range(0, 3) == 0) begin
        idle_coef_inputs();
        wait_cycles($urandom_range(1, 3));
      end
    end
    idle_coef_inputs();
  endtask

  task automatic wait_write_done();
    int waited = 0;
    while (coef_write_busy !== 1'b0) begin
      @(negedge clk_core);
      if (++waited > WORD_WAIT) begin
        fatal("the write buffer did not empty");
        return;
      end
    end
  endtask

  // set flip and post-swap copy

  task automatic request_flip(bit new_set, int delay);
    refreshed = 1'b0;
    flip_set = new_set;
    refresh_delay = delay;
    flip_request = 1'b1;
    while (!refreshed) @(negedge clk_core);
  endtask

  // quiet: no tone after the first one of the new set
  task automatic flip(bit new_set, int delay, bit quiet = 1'b0);
    int waited = 0;
    longint started;
    longint ended;
    request_flip(new_set, delay);
    if (quiet) tones_on = 1'b0;
    started = this_cycle();
    do begin
      @(negedge clk_core);
      if (++waited > BUSY_RISE) begin
        fail("coef_copy_busy did not rise after coef_refresh");
        return;
      end
    end while (coef_copy_busy !== 1'b1);
    while (coef_copy_busy !== 1'b0) begin
      @(negedge clk_core);
      if (this_cycle() - started > COPY_LIMIT) begin
        fatal($sformatf("the copy took more than %0d cycles", COPY_LIMIT));
        return;
      end
    end
    ended = this_cycle();
    // every row needs a read and a write of each of its two words, one SRAM access a cycle
    if (ended - started < COPY_ACCESSES)
      fail($sformatf("coef_copy_busy fell %0d cycles after coef_refresh, too early for %0d accesses",
                     ended - started, COPY_ACCESSES));
    $display("copy into set %0d took %0d cycles", !new_set, ended - started);
    for (int row = 0; row < ROWS; row++) holds[!new_set][row] = holds[new_set][row];
  endtask

  // sweep of every row, last copied first, so that a copy that ends early shows
  function automatic void sweep_rows();
    for (int row = ROWS - 1; row >= 0; row--) sweep.push_back(4 * row + int'($urandom_range(0, 3)));
  endfunction

  task automatic wait_sweep();
    while (sweep.size() > 0) @(negedge clk_core);
  endtask

  task automatic drain();
    tones_on = 1'b0;
    wait_cycles(LANE_LATENCY + 2);
    if (pending.size() > 0) fail($sformatf("%0d tones still pending", pending.size()));
  endtask

  // reset

  task automatic assert_reset();
    rst_n = 1'b0;
    pending.delete();
    coef_active_set = 1'b0;
    coef_refresh = 1'b0;
    refresh_countdown = 0;
    flip_request = 1'b0;
    tone_set = 1'b0;
    for (int set = 0; set < 2; set++) for (int row = 0; row < ROWS; row++) holds[set][row] = UNKNOWN;
  endtask

  task automatic reset_lane();
    @(negedge clk_core);
    assert_reset();
    wait_cycles(RESET_CYCLES);
    rst_n = 1'b1;
    wait_cycles(3);
  endtask

  function automatic void check_idle_outputs(string when);
    if (lane_out_valid !== 1'b0) fail({"lane_out_valid high ", when});
    if (coef_write_busy !== 1'b0) fail({"coef_write_busy high ", when});
    if (coef_copy_busy !== 1'b0) fail({"coef_copy_busy high ", when});
  endfunction

  // runs

  task automatic run_write();
    reset_lane();
    gap_min = LANE_INTERVAL;
    gap_max = LANE_INTERVAL + 5;
    tones_on = 1'b1;
    write_rows(0, ROWS, SET_A, 1'b1, 1'b0);
    wait_write_done();
    flip(1'b1, 0);
    write_rows(0, ROWS / 2, SET_B, 1'b0, 1'b1);
    write_rows(ROWS / 2, ROWS / 2, SET_B, 1'b1, 1'b1);
    wait_write_done();
    flip(1'b0, 0);
    sweep_rows();
    flip(1'b1, 0);
    wait_sweep();
    drain();
  endtask

  task automatic run_copy();
    reset_lane();
    tones_on = 1'b1;
    write_rows(0, ROWS, SET_A, 1'b1, 1'b0);
    wait_write_done();

    // with no tones the copy has every cycle
    flip(1'b1, 0, 1'b1);
    tones_on = 1'b1;
    write_rows(0, ROWS, SET_B, 1'b1, 1'b0);
    wait_write_done();

    // tones at the shortest interval, refresh with the first tone of the new set
    gap_min = LANE_INTERVAL;
    gap_max = LANE_INTERVAL;
    flip(1'b0, 0);
    sweep_rows();
    flip(1'b1, 0);
    wait_sweep();

    // refresh in an idle cycle after the first tone of the new set
    gap_max = LANE_INTERVAL + 2;
    write_rows(0, ROWS, SET_A, 1'b1, 1'b1);
    wait_write_done();
    flip(1'b0, $urandom_range(1, LANE_INTERVAL - 1));
    sweep_rows();
    flip(1'b1, 0);
    wait_sweep();
    drain();
  endtask

  task automatic run_reset();
    // the two-stage synchronizer releases the lane at the second rising edge after rst_n rises
    // (spec, Reset), so tones sampled at edges 0 to 2 are ignored and those from edge 3 are taken
    for (int edge_number = 0; edge_number <= 4; edge_number++) begin
      @(negedge clk_core);
      assert_reset();
      wait_cycles(RESET_CYCLES - 1);
      if (edge_number == 0) present(4 * edge_number, 1'b0, 1'b1, 1'b0);
      @(negedge clk_core);
      idle_tone_inputs();
      rst_n = 1'b1;
      for (int edge_after = 1; edge_after <= 4; edge_after++) begin
        if (edge_after == edge_number) present(4 * edge_number, 1'b0, 1'b1, edge_number >= 3);
        @(negedge clk_core);
        idle_tone_inputs();
      end
      wait_cycles(LANE_LATENCY + 2);
      if (pending.size() > 0) fail("a tone after the reset release did not come out");
    end

    // assertion with the clock running, in the cycle of an output
    present(8, 1'b0, 1'b1, 1'b1);
    @(negedge clk_core);
    idle_tone_inputs();
    wait_cycles(LANE_LATENCY - 1);
    if (lane_out_valid !== 1'b1) fail("no output before the asynchronous reset");
    #(period / 8.0);
    assert_reset();
    #(period / 8.0);
    check_idle_outputs("after rst_n fell with the clock running");
    wait_cycles(RESET_CYCLES);
    rst_n = 1'b1;
    wait_cycles(LANE_LATENCY + 2);

    // assertion with the clock stopped, in the cycle of an output (interface, Resets)
    present(12, 1'b0, 1'b1, 1'b1);
    @(negedge clk_core);
    idle_tone_inputs();
    wait_cycles(LANE_LATENCY - 1);
    if (lane_out_valid !== 1'b1) fail("no output before the reset with the clock stopped");
    clock_on = 1'b0;
    #(2.0 * period);
    assert_reset();
    #(period / 4.0);
    check_idle_outputs("after rst_n fell with the clock stopped");
    #(2.0 * period);
    clock_on = 1'b1;
    wait_cycles(RESET_CYCLES);
    rst_n = 1'b1;
    wait_cycles(LANE_LATENCY + 2);

    // a reset during a buffered write and during a copy ends both
    tones_on = 1'b1;
    write_rows(0, 7, SET_A, 1'b1, 1'b0);
    for (int word = 0; word < 6; word++) send_word(7, word, sets[7][64 * word +: 64]);
    idle_coef_inputs();
    if (coef_write_busy !== 1'b1) fail("coef_write_busy low right after the sixth word of row 7");
    #(period / 4.0);
    assert_reset();
    #(period / 4.0);
    check_idle_outputs("after rst_n fell during a write");
    wait_cycles(RESET_CYCLES);
    rst_n = 1'b1;
    write_rows(0, 8, SET_B, 1'b1, 1'b1);
    wait_write_done();
    request_flip(1'b1, 0);
    wait_cycles(100);
    if (coef_copy_busy !== 1'b1) fail("coef_copy_busy low 100 cycles into a copy");
    #(period / 4.0);
    assert_reset();
    #(period / 4.0);
    check_idle_outputs("after rst_n fell during a copy");
    wait_cycles(RESET_CYCLES);
    rst_n = 1'b1;
    wait_cycles(LANE_LATENCY + 2);
    if (coef_copy_busy !== 1'b0) fail("the copy went on after a reset");

    // the lane loads and copies again after the reset
    write_rows(0, 8, SET_A, 1'b0, 1'b1);
    wait_write_done();
    flip(1'b1, 0);
    for (int row = 7; row >= 0; row--) sweep.push_back(4 * row + int'($urandom_range(0, 3)));
    wait_sweep();
    drain();
  endtask

  // test selection

  initial begin : main
    string names [3];
    int variant = -1;
    int budget = 100000;
    names = '{"write", "copy", "reset"};
    for (int set = 0; set < 2; set++) for (int row = 0; row < ROWS; row++) holds[set][row] = UNKNOWN;
    if (!$value$plusargs("test=%s", test_name)) test_name = "write";
    if (!$value$plusargs("period_ns=%f", period)) period = 9.435;
    if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 20;
    foreach (names[n]) if (names[n] == test_name) variant = n;
    if (variant < 0) begin
      $display("ERROR unknown test %s", test_name);
      errors++;
      finish_run();
    end
    load_cases();
    idle_coef_inputs();
    idle_tone_inputs();
    fork
      run_clock();
      tone_source();
      output_monitor();
      begin
        #(real'(budget) * period);
        fatal($sformatf("watchdog: run %s did not end within %0d cycles", test_name, budget));
      end
    join_none

    // judge outputs only once the reset has acted
    wait_cycles(2);
    checking = 1'b1;
    case (variant)
      0: run_write();
      1: run_copy();
      default: run_reset();
    endcase
    if (tones_checked == 0) fail("no tone came out");
    finish_run();
  end

endmodule
