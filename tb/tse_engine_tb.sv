// Top-level testbench of tse_engine, one scenario per +test=NAME
`timescale 1ns/1ps

module tse_engine_tb;

  localparam int LEGS = 3;
  localparam int GROUP_WORDS = 3 * LEGS + 1;
  localparam int DATA_WORDS = 4 * LEGS;
  localparam int RESULT_WORDS = DATA_WORDS + 1;
  localparam int STEP_CYCLES = 320;
  localparam real RING_PERIOD = 10.0;
  localparam int CORE_RESET_CYCLES = 64;
  localparam int RING_RESET_CYCLES = 8;
  localparam int LATE_MARGIN = 64;
  localparam int MAX_FAILURES = 40;
  localparam int MAX_STEPS = 8192;

  localparam logic [7:0] WRITE = 8'h01;
  localparam logic [7:0] READ = 8'h02;
  localparam logic [7:0] DONE = 8'h01;
  localparam logic [7:0] REFUSED = 8'h02;

  localparam logic [15:0] REG_CONTROL = 16'h0000;
  localparam logic [15:0] REG_COMMIT = 16'h0001;
  localparam logic [15:0] REG_STATUS = 16'h0002;
  localparam logic [15:0] REG_STATUS_CLEAR = 16'h0003;
  localparam logic [15:0] REG_STEP = 16'h0004;
  localparam logic [15:0] REG_DROPPED = 16'h0005;
  localparam logic [15:0] REG_INFO = 16'h0006;
  localparam logic [15:0] REG_INV_H = 16'h0010;
  localparam logic [15:0] REG_TOLERANCE = 16'h0011;
  localparam logic [15:0] REG_NODE_MAP = 16'h0012;
  localparam logic [15:0] REG_GRID = 16'h0020;
  localparam logic [15:0] REG_Y = 16'h0100;
  localparam logic [15:0] REG_TABLE = 16'h1000;

  localparam int FLAG_SAT = 0;
  localparam int FLAG_UNDERRUN = 1;
  localparam int FLAG_OVERRUN = 2;
  localparam int FLAG_GROUP_ERROR = 3;
  localparam int FLAG_LATE_GROUP = 4;
  localparam int FLAG_NONCONV = 8;

  // Device map used wherever a run needs a legal network of its own
  localparam logic [31:0] PLAIN_NODE_MAP = 32'h0000_9641;
  localparam logic [31:0] OTHER_NODE_MAP = 32'h0000_B4E1;

  logic core_clk;
  logic ring_clk;
  logic core_rst_n;
  logic ring_rst_n;
  logic [63:0] evt_in_data;
  logic evt_in_valid;
  wire evt_in_ready;
  wire [63:0] res_out_data;
  wire res_out_valid;
  logic res_out_ready;
  logic [255:0] trc_in_data;
  logic trc_in_valid;
  wire [255:0] trc_out_data;
  wire trc_out_valid;
  logic [7:0] ring_in_data;
  logic ring_in_valid;
  wire [7:0] ring_out_data;
  wire ring_out_valid;
  logic scan_en;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  tse_engine dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .evt_in_data(evt_in_data),
    .evt_in_valid(evt_in_valid),
    .evt_in_ready(evt_in_ready),
    .res_out_data(res_out_data),
    .res_out_valid(res_out_valid),
    .res_out_ready(res_out_ready),
    .trc_in_data(trc_in_data),
    .trc_in_valid(trc_in_valid),
    .trc_out_data(trc_out_data),
    .trc_out_valid(trc_out_valid),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings and verdict
  string test_name;
  int unsigned seed;
  real core_period;
  real ring_phase;
  real watchdog_ns;
  int failures;
  longint checks;
  bit verbose;

  function automatic void fail(string reason);
    failures++;
    $display("BENCH FAIL %s: %s (%0.3f ns)", test_name, reason, $realtime);
    if (failures >= MAX_FAILURES) begin
      $display("BENCH FAIL %s: stopped after %0d failures", test_name, failures);
      $finish;
    end
  endfunction

  function automatic void expect_true(bit condition, string reason);
    checks++;
    if (!condition)
      fail(reason);
  endfunction

  task automatic finish_run();
    if (failures == 0 && checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d failures in %0d checks", test_name, failures, checks);
    $finish;
  endtask

  // case vectors
  string case_name;
  int case_steps;
  int setup_count;
  int midrun_count;
  logic [95:0] setup_lines [0:8191];
  logic [111:0] midrun_lines [0:1023];
  logic [63:0] event_words [0:MAX_STEPS * GROUP_WORDS];
  logic [7:0] timing_codes [0:MAX_STEPS];
  logic [63:0] expected_words [0:MAX_STEPS * RESULT_WORDS];
  logic [31:0] steps_file [0:1];

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  task automatic load_case(input string name);
    string folder;
    int count;
    folder = {"tests/cases/", name, "/"};
    case_name = name;
    foreach (steps_file[i])
      steps_file[i] = '0;
    if (!file_exists({folder, "setup.hex"}) || !file_exists({folder, "events.hex"}) ||
        !file_exists({folder, "timing.hex"}) || !file_exists({folder, "expected.hex"}) ||
        !file_exists({folder, "steps.hex"})) begin
      fail($sformatf("vectors of case %s are missing", name));
      finish_run();
    end
    $readmemh({folder, "setup.hex"}, setup_lines);
    $readmemh({folder, "events.hex"}, event_words);
    $readmemh({folder, "timing.hex"}, timing_codes);
    $readmemh({folder, "expected.hex"}, expected_words);
    $readmemh({folder, "steps.hex"}, steps_file);
    midrun_count = 0;
    if (file_exists({folder, "midrun.hex"})) begin
      $readmemh({folder, "midrun.hex"}, midrun_lines);
      midrun_count = int'(midrun_lines[0]);
    end
    setup_count = int'(setup_lines[0]);
    case_steps = int'(steps_file[1]);
    count = int'(timing_codes[0]);

    // a case too large for the arrays or inconsistent with itself is a bench error
    if (case_steps < 1 || case_steps > MAX_STEPS || setup_count < 1 || setup_count > 8191 ||
        int'(event_words[0]) != case_steps * GROUP_WORDS ||
        int'(expected_words[0]) != case_steps * RESULT_WORDS || count != case_steps) begin
      fail($sformatf("case %s: inconsistent sizes (steps %0d, setup %0d, events %0d, timing %0d, expected %0d)",
                     name, case_steps, setup_count, event_words[0], count, expected_words[0]));
      finish_run();
    end
    $display("case %s: %0d steps, %0d setup packets, %0d mid-run packets", name, case_steps, setup_count,
             midrun_count);
  endtask

  function automatic logic [63:0] group_word(int step, int index);
    return event_words[1 + step * GROUP_WORDS + index];
  endfunction

  function automatic logic [63:0] expected_word(int step, int index);
    return expected_words[1 + step * RESULT_WORDS + index];
  endfunction

  // clock and reset bookkeeping
  longint core_cycle;
  longint ring_cycle;
  int core_reset_low;
  real core_rise_time;
  real ring_rise_time;

  always @(posedge core_clk) begin
    core_cycle = core_cycle + 1;
    core_rise_time = $realtime;
    core_reset_low = core_rst_n ? 0 : core_reset_low + 1;
  end

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // event source and result sink, driven and sampled on the falling core edge
  logic [63:0] event_queue [$];
  bit event_hold;
  bit event_flush;
  bit event_fire;
  longint events_accepted;
  int ready_percent;
  bit result_stall;
  bit result_fire;
  logic [63:0] result_word;
  bit monitor_on;

  // result monitor state
  int epoch;
  int result_count;
  logic [63:0] step_words [0:DATA_WORDS - 1];
  int next_step;
  int last_step;
  int status_words;
  longint last_status_cycle;
  bit interval_broken;
  longint longest_interval;
  longint interval_sum;
  int interval_count;
  bit allow_gaps;
  int gap_total;
  bit compare_on;
  int compare_limit;
  int steps_compared;
  int fewest_legs;
  // GROUP_ERROR rule per step: 0 as in the vectors, 1 free, 2 clear, 3 set
  int group_error_rule [0:MAX_STEPS - 1];
  bit drop_fields_free;
  longint table_writes_reported;
  logic [63:0] last_status;
  logic [63:0] status_by_step [0:MAX_STEPS - 1];
  bit dropped_step [0:MAX_STEPS + 63];
  int drop_record_count;
  int drop_record_step [0:MAX_STEPS - 1];
  int drop_record_field [0:MAX_STEPS - 1];
  bit drop_record_overrun [0:MAX_STEPS - 1];
  int drop_record_before [0:MAX_STEPS - 1];

  function automatic void compare_step(int step, logic [63:0] status);
    logic [63:0] expected;
    logic [63:0] care;
    int legs_matching;
    bit leg_matches;
    if (!compare_on || step >= compare_limit)
      return;
    legs_matching = 0;
    for (int leg = 0; leg < LEGS; leg++) begin
      leg_matches = 1;
      for (int k = 0; k < 4; k++) begin
        checks++;
        if (step_words[4 * leg + k] !== expected_word(step, 4 * leg + k)) begin
          leg_matches = 0;
          fail($sformatf("%s step %0d word %0d (leg %0d): expected %016h got %016h", case_name, step,
                         4 * leg + k, leg, expected_word(step, 4 * leg + k), step_words[4 * leg + k]));
        end
      end
      if (leg_matches)
        legs_matching++;
    end
    if (legs_matching < fewest_legs)
      fewest_legs = legs_matching;
    steps_compared++;

    expected = expected_word(step, DATA_WORDS);
    care = '1;
    case (group_error_rule[step])
      1: care[FLAG_GROUP_ERROR] = 1'b0;
      2: expected[FLAG_GROUP_ERROR] = 1'b0;
      3: expected[FLAG_GROUP_ERROR] = 1'b1;
      default: ;
    endcase
    if (drop_fields_free) begin
      care[23:16] = 8'h00;
      care[FLAG_OVERRUN] = 1'b0;
    end
    checks++;
    if (((status ^ expected) & care) != 0)
      fail($sformatf("%s step %0d status word: expected %016h got %016h (compared bits %016h)", case_name,
                     step, expected, status, care));
  endfunction

  function automatic void take_result(logic [63:0] word);
    int step;
    longint interval;
    if (word[62:55] != 8'hFF) begin
      checks++;
      if (word[30:23] == 8'hFF)
        fail($sformatf("data word %016h has exponent 255 in its lower half", word));
      if (result_count < DATA_WORDS)
        step_words[result_count] = word;
      result_count++;
      return;
    end

    step = int'(word[47:32]);
    checks++;
    if (result_count != DATA_WORDS)
      fail($sformatf("step %0d: status word after %0d data words", step, result_count));
    if (word[63] !== 1'b0 || word[54:52] !== 3'b010 || word[51:48] !== 4'h0)
      fail($sformatf("step %0d: malformed status word %016h", step, word));
    if (allow_gaps) begin
      if (step < next_step)
        fail($sformatf("status word for step %0d after step %0d", step, next_step - 1));
      else begin
        for (int s = next_step; s < step && s < MAX_STEPS; s++)
          dropped_step[s] = 1'b1;
        gap_total += step - next_step;
      end
    end else if (step != next_step)
      fail($sformatf("status word for step %0d, expected step %0d", step, next_step));

    if (result_count == DATA_WORDS)
      compare_step(step, word);
    if (allow_gaps && drop_record_count < MAX_STEPS) begin
      drop_record_step[drop_record_count] = step;
      drop_record_field[drop_record_count] = int'(word[23:16]);
      drop_record_overrun[drop_record_count] = word[FLAG_OVERRUN];
      drop_record_before[drop_record_count] = gap_total;
      drop_record_count++;
    end
    if (step < MAX_STEPS)
      status_by_step[step] = word;
    table_writes_reported += longint'(word[31:24]);

    if (status_words > 0 && step == last_step + 1 && !interval_broken) begin
      interval = core_cycle - last_status_cycle;
      if (interval > longest_interval)
        longest_interval = interval;
      interval_sum += interval;
      interval_count++;
    end
    interval_broken = 1'b0;
    last_status_cycle = core_cycle;
    last_step = step;
    next_step = step + 1;
    status_words++;
    result_count = 0;
    last_status = word;
  endfunction

  always @(negedge core_clk) begin
    if (event_flush) begin
      event_queue.delete();
      event_fire = 1'b0;
      event_flush = 1'b0;
    end
    if (event_fire && event_queue.size() > 0) begin
      void'(event_queue.pop_front());
      events_accepted++;
    end
    if (result_fire)
      take_result(result_word);

    if (monitor_on && core_reset_low >= 8) begin
      checks++;
      if (evt_in_ready !== 1'b0)
        fail("evt_in_ready high in core reset");
      if (res_out_valid !== 1'b0)
        fail("res_out_valid high in core reset");
    end

    res_out_ready = !result_stall && ($urandom_range(99) < ready_percent);
    if (!res_out_ready)
      interval_broken = 1'b1;
    if (!event_hold && event_queue.size() > 0) begin
      evt_in_valid = 1'b1;
      evt_in_data = event_queue[0];
    end else begin
      evt_in_valid = 1'b0;
      evt_in_data = {$urandom, $urandom};
    end
    event_fire = evt_in_valid && evt_in_ready === 1'b1;
    result_fire = monitor_on && res_out_valid === 1'b1 && res_out_ready;
    result_word = res_out_data;
  end

  bit run_set;
  longint accepted_base;

  // The feeders stop and the monitor restarts at step 0 around every core reset.
  function automatic void core_reset_begin();
    epoch++;
    event_flush = 1'b1;
    run_set = 1'b0;
  endfunction

  function automatic void core_reset_end();
    result_count = 0;
    next_step = 0;
    last_step = -1;
    status_words = 0;
    interval_broken = 1'b1;
    accepted_base = events_accepted;
  endfunction

  task automatic wait_status(input int step, input int run_epoch, output bit alive);
    while (epoch == run_epoch && last_step < step)
      @(posedge core_clk);
    alive = epoch == run_epoch;
  endtask

  task automatic wait_new_status();
    int seen;
    seen = status_words;
    while (status_words == seen)
      @(posedge core_clk);
  endtask

  task automatic push_group(input int step, input int first, input int last);
    for (int i = first; i <= last; i++)
      event_queue.push_back(group_word(step, i));
  endtask

  // trace pipe checker
  bit trace_on;
  int trace_driven;
  logic [256:0] trace_newer;
  logic [256:0] trace_older;
  longint trace_checks;

  always @(negedge core_clk) begin
    if (trace_on) begin
      if (trace_driven >= 2) begin
        trace_checks++;
        checks++;
        if ({trc_out_valid, trc_out_data} !== trace_older)
          fail($sformatf("trace: expected valid %b data %064h, got valid %b data %064h", trace_older[256],
                         trace_older[255:0], trc_out_valid, trc_out_data));
      end
      trace_older = trace_newer;
      for (int i = 0; i < 8; i++)
        trc_in_data[32 * i +: 32] = $urandom;
      trc_in_valid = $urandom_range(1);
      trace_newer = {trc_in_valid, trc_in_data};
      trace_driven++;
    end
  end

  // ring monitor: every byte leaves one ring_clk cycle after it entered
  logic ring_seen_valid;
  logic [7:0] ring_seen_data;
  int ring_seen_position;
  logic [7:0] ring_seen_hop;
  bit ring_monitor_on;
  bit ring_busy;

  always @(posedge ring_clk) begin
    ring_cycle = ring_cycle + 1;
    ring_rise_time = $realtime;
    if (ring_in_valid === 1'b1) begin
      ring_seen_position = ring_seen_valid ? ring_seen_position + 1 : 0;
      if (ring_seen_position == 0)
        ring_seen_hop = ring_in_data;
    end
    ring_seen_valid = ring_in_valid;
    ring_seen_data = ring_in_data;
  end

  always @(negedge ring_clk) begin
    if (ring_monitor_on) begin
      checks++;
      if (ring_out_valid !== ring_seen_valid)
        fail($sformatf("ring_out_valid %b, expected %b", ring_out_valid, ring_seen_valid));
      else if (ring_seen_valid) begin
        if (ring_seen_position == 0) begin
          if (ring_out_data !== ring_seen_data - 8'd1)
            fail($sformatf("hop count %02h left as %02h", ring_seen_data, ring_out_data));
        end else if (ring_seen_hop != 8'h01 || ring_seen_position <= 3 ||
                     (ring_seen_position >= 12 && ring_seen_position <= 14) || ring_seen_position > 15) begin
          if (ring_out_data !== ring_seen_data)
            fail($sformatf("ring byte %0d of a packet with hop %02h changed from %02h to %02h",
                           ring_seen_position, ring_seen_hop, ring_seen_data, ring_out_data));
        end
      end
    end
  end

  // One packet, then one idle byte. Returns what left on ring_out, byte 0 in the top bits.
  task automatic ring_transfer(input logic [7:0] hop, input logic [7:0] command, input logic [15:0] address,
                               input logic [63:0] data, input logic [7:0] status_byte, input int length,
                               output logic [127:0] returned, output int returned_length);
    logic [127:0] packet;
    bit ended;
    packet = {hop, command, address, data, 24'($urandom), status_byte};
    while (ring_busy)
      @(negedge ring_clk);
    ring_busy = 1'b1;
    returned = '0;
    returned_length = 0;
    ended = 1'b0;
    for (int k = 0; k <= length; k++) begin
      @(negedge ring_clk);
      if (k > 0) begin
        if (ring_out_valid === 1'b1 && !ended) begin
          if (returned_length < 16)
            returned[127 - 8 * returned_length -: 8] = ring_out_data;
          returned_length++;
        end else
          ended = 1'b1;
      end
      if (k < length) begin
        ring_in_valid = 1'b1;
        ring_in_data = k < 16 ? packet[127 - 8 * k -: 8] : 8'($urandom);
      end else begin
        ring_in_valid = 1'b0;
        ring_in_data = 8'($urandom);
      end
    end
    ring_busy = 1'b0;
  endtask

  task automatic ring_access(input logic [7:0] command, input logic [15:0] address, input logic [63:0] data,
                             output logic [7:0] status, output logic [31:0] read_data);
    logic [127:0] returned;
    int length;
    ring_transfer(8'h01, command, address, data, 8'h00, 16, returned, length);
    status = returned[7:0];
    read_data = returned[63:32];
    checks++;
    if (length != 16)
      fail($sformatf("packet to %04h came back with %0d bytes", address, length));
    else if (status != DONE && status != REFUSED)
      fail($sformatf("packet to %04h came back with status %02h", address, status));
    else if (command == READ && status == DONE) begin
      if (returned[95:64] !== 32'h0)
        fail($sformatf("read of %04h: bytes 4..7 are %08h", address, returned[95:64]));
    end else if (command == WRITE && returned[95:32] !== data)
      fail($sformatf("write to %04h: data bytes changed to %016h", address, returned[95:32]));
  endtask

  task automatic ring_write(input logic [15:0] address, input logic [63:0] data, input logic [7:0] expected,
                            input string what);
    logic [7:0] status;
    logic [31:0] read_data;
    ring_access(WRITE, address, data, status, read_data);
    checks++;
    if (status !== expected)
      fail($sformatf("%s: write to %04h gave status %02h, expected %02h", what, address, status, expected));
  endtask

  task automatic ring_read(input logic [15:0] address, input logic [7:0] expected, output logic [31:0] value,
                           input string what);
    logic [7:0] status;
    ring_access(READ, address, {$urandom, $urandom}, status, value);
    checks++;
    if (status !== expected)
      fail($sformatf("%s: read of %04h gave status %02h, expected %02h", what, address, status, expected));
  endtask

  task automatic ring_read_check(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    ring_read(address, DONE, value, what);
    checks++;
    if (value !== expected)
      fail($sformatf("%s: register %04h reads %08h, expected %08h", what, address, value, expected));
  endtask

  // configuration from a case
  task automatic send_setup(input bit with_tables);
    logic [95:0] line;
    logic [7:0] status;
    logic [31:0] read_data;
    int last;
    last = -1;
    for (int i = 0; i < setup_count; i++)
      if (with_tables || setup_lines[1 + i][95:80] < REG_TABLE)
        last = i;
    for (int i = 0; i <= last; i++) begin
      line = setup_lines[1 + i];
      if (!with_tables && line[95:80] >= REG_TABLE)
        continue;

      // The last packet sets RUN, so the first groups must be in by then.
      if (i == last)
        while (event_queue.size() > 0 && events_accepted - accepted_base < 2 * GROUP_WORDS)
          @(posedge core_clk);
      ring_access(line[79:72], line[95:80], line[63:0], status, read_data);
      checks++;
      if (status !== DONE)
        fail($sformatf("%s setup packet %0d (%04h) gave status %02h", case_name, i, line[95:80], status));
    end
    run_set = 1'b1;
  endtask

  // event feeders
  int junk_kind [0:MAX_STEPS - 1];
  int extra_copies [0:MAX_STEPS - 1];

  function automatic logic [63:0] source_word();
    logic [31:0] upper;
    logic [31:0] lower;
    upper = {1'($urandom), 8'(8'd100 + $urandom_range(50)), 23'($urandom)};
    lower = {1'($urandom), 8'(8'd100 + $urandom_range(50)), 23'($urandom)};
    return {upper, lower};
  endfunction

  function automatic logic [63:0] gate_word(logic [2:0] band_upper, logic [2:0] band_lower);
    return {1'b0, 8'hFF, 3'b000, 45'h0, band_lower, 1'b0, band_upper};
  endfunction

  function automatic logic [63:0] end_word(int step);
    return {1'b0, 8'hFF, 3'b001, 36'h0, 16'(step)};
  endfunction

  task automatic push_junk(input int kind, input int step);
    case (kind)
      1: begin
        // wrong kind in the middle: a source word where the gate word belongs
        event_queue.push_back(source_word());
        event_queue.push_back(source_word());
        event_queue.push_back(source_word());
        event_queue.push_back(source_word());
        event_queue.push_back(gate_word(3'($urandom), 3'($urandom)));
        event_queue.push_back(end_word(step));
      end
      2: begin
        // short group: the end word comes after one leg
        event_queue.push_back(source_word());
        event_queue.push_back(source_word());
        event_queue.push_back(gate_word(3'($urandom), 3'($urandom)));
        event_queue.push_back(end_word(step));
      end
      3: begin
        // overlong group: an extra gate word where the end word belongs
        for (int leg = 0; leg < LEGS; leg++) begin
          event_queue.push_back(source_word());
          event_queue.push_back(source_word());
          event_queue.push_back(gate_word(3'($urandom), 3'($urandom)));
        end
        event_queue.push_back(gate_word(3'($urandom), 3'($urandom)));
        event_queue.push_back(end_word(step));
      end
      4: begin
        // unknown control kind first
        event_queue.push_back({1'b0, 8'hFF, 3'b111, 52'h0});
        event_queue.push_back(source_word());
        event_queue.push_back(gate_word(3'($urandom), 3'($urandom)));
        event_queue.push_back(end_word(step));
      end
      default: ;
    endcase
  endtask

  // Group s goes in right after the status word of step s-2, which is early in step s-1. A late
  // group (code 1) is split: its end word waits until LATE_MARGIN cycles after the status word of
  // step s-1, so it lands after step s has started and later groups queue behind it.
  task automatic feed_timed(input int count);
    int run_epoch;
    bit alive;
    run_epoch = epoch;
    for (int s = 0; s < count; s++) begin
      wait_status(s - 2, run_epoch, alive);
      if (!alive)
        return;
      if (junk_kind[s] != 0)
        push_junk(junk_kind[s], s);
      case (timing_codes[1 + s])
        8'd0: begin
          for (int copy = 0; copy <= extra_copies[s]; copy++)
            push_group(s, 0, GROUP_WORDS - 1);
        end
        8'd1: begin
          push_group(s, 0, GROUP_WORDS - 2);
          if (s == 0)
            while (epoch == run_epoch && !run_set)
              @(posedge core_clk);
          else
            wait_status(s - 1, run_epoch, alive);
          repeat (LATE_MARGIN)
            @(posedge core_clk);
          if (epoch != run_epoch)
            return;
          push_group(s, GROUP_WORDS - 1, GROUP_WORDS - 1);
        end
        default: ;
      endcase
    end
  endtask

  function automatic bit all_on_time();
    for (int s = 0; s < case_steps; s++)
      if (timing_codes[1 + s] != 8'd0)
        return 0;
    return 1;
  endfunction

  // Streaming keeps the event buffer as full as evt_in_ready allows.
  task automatic feed_streaming(input int count);
    for (int s = 0; s < count; s++)
      push_group(s, 0, GROUP_WORDS - 1);
  endtask

  task automatic feed_midrun();
    int run_epoch;
    bit alive;
    logic [111:0] line;
    logic [7:0] status;
    logic [31:0] read_data;
    run_epoch = epoch;
    for (int i = 0; i < midrun_count; i++) begin
      line = midrun_lines[1 + i];
      wait_status(int'(line[111:96]) - 1, run_epoch, alive);
      if (!alive)
        return;
      ring_access(line[79:72], line[95:80], line[63:0], status, read_data);
      checks++;
      if (status !== DONE)
        fail($sformatf("mid-run packet %0d (step %0d, %04h) gave status %02h", i, line[111:96], line[95:80],
                       status));
    end
  endtask

  task automatic wait_step(input int step);
    while (last_step < step)
      @(posedge core_clk);
  endtask

  // resets
  task automatic power_on_reset();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_cycles(16);
    monitor_on = 1'b1;
    core_cycles(84);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(posedge core_clk);
    #(core_period / 4.0);
    core_rst_n = 1'b1;
    core_reset_end();
    ring_cycles(4);
  endtask

  // Pulse core reset for its minimum length, released a quarter cycle after a core edge so that
  // an event word offered at once meets the first edge out of reset.
  task automatic core_reset_pulse(input int extra_ring_cycles, input bit restart_groups, input int groups);
    longint core_start;
    longint ring_start;
    @(posedge core_clk);
    #(core_period / 4.0);
    core_rst_n = 1'b0;
    core_reset_begin();
    core_start = core_cycle;
    ring_start = ring_cycle;
    while (core_cycle - core_start < CORE_RESET_CYCLES || ring_cycle - ring_start < RING_RESET_CYCLES + extra_ring_cycles)
      @(posedge core_clk);
    #(core_period / 4.0);
    core_rst_n = 1'b1;
    core_reset_end();
    if (restart_groups)
      feed_streaming(groups);
  endtask

  // ring reset at its minimum length, falling as byte position of a packet started now is driven
  task automatic ring_reset_pulse_at(input int position);
    repeat (position)
      @(negedge ring_clk);
    ring_reset_pulse(RING_RESET_CYCLES);
  endtask

  task automatic ring_reset_pulse(input int length);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (length)
      @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  // background ring traffic while a case runs
  bit background_on;
  bit background_busy;

  task automatic ring_background();
    logic [127:0] returned;
    int length;
    logic [31:0] value;
    background_busy = 1'b1;
    while (background_on) begin
      ring_transfer(8'h02, WRITE, REG_INV_H, {$urandom, $urandom}, 8'h00, 16, returned, length);
      expect_true(length == 16 && returned[7:0] == 8'h00, "passing packet changed or cut during a run");
      ring_read(REG_STEP, DONE, value, "STEP read during a run");
    end
    background_busy = 1'b0;
  endtask

  //==========================================================================
  // runs
  //==========================================================================

  task automatic start_case(input string name);
    load_case(name);
    compare_on = 1'b1;
    compare_limit = case_steps;
    watchdog_ns = 200000.0 + 1000.0 * setup_count + 900.0 * case_steps;
  endtask

  task automatic run_case_steps(input bit streaming);
    if (streaming && all_on_time())
      feed_streaming(case_steps);
    else
      fork
        feed_timed(case_steps);
      join_none
    send_setup(1'b1);
  endtask

  task automatic check_all_compared(input int count);
    expect_true(steps_compared == count,
                $sformatf("%s: %0d steps compared, expected %0d", case_name, steps_compared, count));
  endtask

  // sustained workload and throughput figures
  task automatic test_workload(input bit backpressure);
    start_case("workload");
    if (backpressure)
      ready_percent = 70;
    power_on_reset();
    run_case_steps(1'b1);
    wait_step(case_steps - 1);
    check_all_compared(case_steps);
    if (!backpressure) begin
      expect_true(interval_count > 0, "no step interval measured");
      if (interval_count > 0)
        expect_true(interval_sum == longint'(interval_count) * STEP_CYCLES,
                    $sformatf("mean step interval %0d/%0d cycles, expected %0d", interval_sum, interval_count,
                              STEP_CYCLES));
      $display("FIGURE step_cycles %0d", longest_interval);
      $display("FIGURE legs_per_step %0d", fewest_legs);
    end else
      identical_legs(16);
  endtask

  // register ring: map, refusals, hop counts, commit and table timing
  task automatic test_ring();
    logic [15:0] shadow_address [$];
    logic [31:0] shadow_mask [$];
    logic [31:0] shadow_value [$];
    logic [31:0] value;
    logic [31:0] step_first;
    logic [31:0] step_second;
    logic [127:0] returned;
    int length;
    logic [7:0] status;
    logic [31:0] read_data;
    logic [15:0] unmapped [$];
    logic [7:0] bad_commands [$];
    logic [31:0] inv_h_now;
    logic [31:0] candidate;
    longint table_before;
    int table_done;
    bit saw_refusal;
    bit saw_done;
    bit pending;

    watchdog_ns = 300000.0;
    power_on_reset();

    // identity and reset values
    ring_read_check(REG_INFO, {16'h0000, 8'h01, 4'h0, 4'(LEGS)}, "INFO");
    ring_read_check(REG_STEP, 32'h0, "STEP after reset");
    ring_read_check(REG_DROPPED, 32'h0, "DROPPED after reset");
    ring_read_check(REG_STATUS, 32'h0, "STATUS after reset");
    ring_read_check(REG_COMMIT, 32'h0, "COMMIT after reset");
    ring_read_check(REG_CONTROL, 32'h0, "CONTROL after reset");
    ring_read_check(REG_STATUS_CLEAR, 32'h0, "STATUS_CLEAR read");
    ring_read_check(REG_INV_H, 32'h0, "INV_H after reset");
    ring_read_check(REG_GRID + 16'd15, 32'h0, "GRID_ORIGIN_HI 5 after reset");
    ring_read_check(REG_Y + 16'd16 * 16'(LEGS - 1) + 16'd9, 32'h0, "last Y after reset");

    // shadow registers, back to back, upper data half is junk
    shadow_address.push_back(REG_INV_H);
    shadow_mask.push_back(32'hFFFF_FFFF);
    shadow_address.push_back(REG_TOLERANCE);
    shadow_mask.push_back(32'hFFFF_FFFF);
    shadow_address.push_back(REG_NODE_MAP);
    shadow_mask.push_back(32'h0000_FFFF);
    for (int g = 0; g < 6; g++) begin
      shadow_address.push_back(REG_GRID + 16'(3 * g));
      shadow_mask.push_back(32'hFFFF_FFFF);
      shadow_address.push_back(REG_GRID + 16'(3 * g + 1));
      shadow_mask.push_back(32'hFFFF_FFFF);
      shadow_address.push_back(REG_GRID + 16'(3 * g + 2));
      shadow_mask.push_back(32'h0000_003F);
    end
    for (int leg = 0; leg < LEGS; leg++)
      for (int k = 0; k < 10; k++) begin
        shadow_address.push_back(REG_Y + 16'(16 * leg + k));
        shadow_mask.push_back(32'hFFFF_FFFF);
      end
    foreach (shadow_address[i]) begin
      shadow_value.push_back($urandom & shadow_mask[i]);
      ring_write(shadow_address[i], {$urandom, shadow_value[i]}, DONE, "shadow write");
    end
    foreach (shadow_address[i])
      ring_read_check(shadow_address[i], shadow_value[i], "shadow read-back");

    // refusals: read-only registers, unmapped addresses, table reads
    ring_write(REG_STATUS, {$urandom, 32'hFFFF_FFFF}, REFUSED, "write to STATUS");
    ring_write(REG_STEP, {$urandom, 32'h0000_1234}, REFUSED, "write to STEP");
    ring_write(REG_DROPPED, {$urandom, 32'h0000_0077}, REFUSED, "write to DROPPED");
    ring_write(REG_INFO, {$urandom, 32'h0000_0000}, REFUSED, "write to INFO");
    unmapped = '{16'h0007, 16'h000F, 16'h0013, 16'h001F, 16'h0032, 16'h0033, 16'h00FF, 16'h010A, 16'h010F,
                 16'h0100 + 16'(16 * LEGS), 16'h01FF, 16'h0FFF, 16'h1400, 16'h2000, 16'h8000, 16'hFFFF};
    foreach (unmapped[i]) begin
      ring_write(unmapped[i], {$urandom, $urandom}, REFUSED, "write to an unmapped address");
      ring_read(unmapped[i], REFUSED, value, "read of an unmapped address");
    end
    bad_commands = '{8'h00, 8'h03, 8'h81, 8'hFF};
    ring_read(REG_TABLE, REFUSED, value, "read of table 0");
    ring_read(REG_TABLE + 16'h01A5, REFUSED, value, "read of table 1");
    ring_read(REG_TABLE + 16'h03FF, REFUSED, value, "read of table 3");
    ring_read_check(REG_STEP, 32'h0, "STEP after refused write");
    ring_read_check(REG_DROPPED, 32'h0, "DROPPED after refused write");
    ring_read_check(REG_STATUS, 32'h0, "STATUS after refused write");

    // packets for other engines pass with hop - 1 and keep their status byte
    ring_transfer(8'h02, WRITE, REG_INV_H, {$urandom, $urandom}, 8'h00, 16, returned, length);
    expect_true(length == 16 && returned[127:120] == 8'h01 && returned[7:0] == 8'h00, "hop 2 write passing");
    ring_transfer(8'h03, WRITE, REG_TOLERANCE, {$urandom, $urandom}, 8'hA5, 16, returned, length);
    expect_true(length == 16 && returned[127:120] == 8'h02 && returned[7:0] == 8'hA5, "hop 3 write passing");
    ring_transfer(8'h80, READ, REG_INFO, {$urandom, $urandom}, 8'h5A, 16, returned, length);
    expect_true(length == 16 && returned[127:120] == 8'h7F && returned[7:0] == 8'h5A, "hop 80 read passing");
    ring_transfer(8'h02, READ, REG_INV_H, 64'h0123_4567_89AB_CDEF, 8'h00, 16, returned, length);
    expect_true(length == 16 && returned[95:32] == 64'h0123_4567_89AB_CDEF && returned[7:0] == 8'h00,
                "hop 2 read passing");

    // commands other than write and read are refused
    foreach (bad_commands[i]) begin
      ring_access(bad_commands[i], REG_INV_H, {$urandom, $urandom}, status, read_data);
      expect_true(status == REFUSED, $sformatf("command %02h gave status %02h", bad_commands[i], status));
    end

    // Runs of more than 16 bytes pass unchanged beyond byte 15, and the next packet is framed as usual.
    ring_transfer(8'h02, WRITE, REG_INV_H, {$urandom, $urandom}, 8'h00, 21, returned, length);
    expect_true(length == 21 && returned[127:120] == 8'h01 && returned[7:0] == 8'h00, "long packet passing");
    ring_transfer(8'h01, READ, REG_INFO, {$urandom, $urandom}, 8'h00, 24, returned, length);
    expect_true(length == 24 && returned[127:120] == 8'h00, "long packet for this engine forwarded whole");
    ring_read_check(REG_INFO, {16'h0000, 8'h01, 4'h0, 4'(LEGS)}, "INFO after long packets");

    // short packets are dropped
    ring_transfer(8'h01, WRITE, REG_INV_H, {$urandom, $urandom}, 8'h00, 11, returned, length);
    expect_true(length == 11, "short write forwarded whole");
    ring_transfer(8'h01, READ, REG_INFO, {$urandom, $urandom}, 8'h00, 3, returned, length);
    expect_true(length == 3, "short read forwarded whole");
    ring_transfer(8'h01, WRITE, REG_TOLERANCE, {$urandom, $urandom}, 8'h00, 6, returned, length);
    foreach (shadow_address[i])
      ring_read_check(shadow_address[i], shadow_value[i], "shadow after refusals and passing packets");

    // table writes while idle are applied at once
    for (int i = 0; i < 8; i++)
      ring_write(REG_TABLE + 16'(256 * (i % 4) + $urandom_range(255)), {$urandom, $urandom}, DONE,
                 "table write while idle");

    // stepping with no event groups
    ring_write(REG_NODE_MAP, {$urandom, PLAIN_NODE_MAP}, DONE, "NODE_MAP");
    ring_write(REG_COMMIT, {$urandom, $urandom}, DONE, "COMMIT while idle");
    ring_read_check(REG_COMMIT, 32'h0, "COMMIT copied at once while idle");
    ring_write(REG_INV_H, {$urandom, 32'h3F80_0000}, DONE, "INV_H after an idle commit");
    ring_write(REG_CONTROL, {$urandom, 32'h0000_0001}, DONE, "RUN");
    ring_read_check(REG_CONTROL, 32'h1, "CONTROL read-back");
    ring_read(REG_STEP, DONE, step_first, "STEP");
    core_cycles(3 * STEP_CYCLES);
    ring_read(REG_STEP, DONE, step_second, "STEP");
    expect_true(step_second - step_first >= 2 && step_second - step_first <= 4,
                $sformatf("STEP went from %0d to %0d in three steps' time", step_first, step_second));
    ring_read(REG_STATUS, DONE, value, "STATUS while underrunning");
    expect_true(value[FLAG_UNDERRUN] == 1'b1, "UNDERRUN not set with no event groups");

    // table writes while stepping land in later update windows and are counted in status words
    table_before = table_writes_reported;
    table_done = 0;
    for (int i = 0; i < 10; i++) begin
      ring_access(WRITE, REG_TABLE + 16'(256 * (i % 4) + $urandom_range(255)), {$urandom, $urandom}, status,
                  read_data);
      expect_true(status == DONE, "table write while stepping refused (queue cannot fill at this rate)");
      if (status == DONE)
        table_done++;
    end
    repeat (3)
      wait_new_status();
    expect_true(table_writes_reported - table_before == longint'(table_done),
                $sformatf("status words count %0d table writes, %0d were done",
                          table_writes_reported - table_before, table_done));

    // Shadow writes after a commit are refused until the next step start copies it. The commit and
    // the first write are 136 core cycles apart, and the three attempts start 100 cycles apart
    // after a status word, so at least one attempt has no step start between them.
    ring_read(REG_INV_H, DONE, inv_h_now, "INV_H");
    saw_refusal = 1'b0;
    for (int attempt = 0; attempt < 3; attempt++) begin
      wait_new_status();
      core_cycles(100 * attempt);
      ring_write(REG_COMMIT, {$urandom, $urandom}, DONE, "COMMIT while stepping");
      saw_done = 1'b0;
      for (int i = 0; i < 4; i++) begin
        if (i == 1) begin
          ring_read(REG_COMMIT, DONE, value, "COMMIT pending bit");
          pending = value[0];
          expect_true(!(pending && saw_done), "commit pending after a shadow write was done");
          if (pending)
            ring_write(REG_COMMIT, {$urandom, $urandom}, DONE, "COMMIT while pending");
        end
        candidate = $urandom;
        ring_access(WRITE, REG_INV_H, {$urandom, candidate}, status, read_data);
        if (status == REFUSED) begin
          saw_refusal = 1'b1;
          expect_true(!saw_done, "shadow write refused after the commit was copied");
        end else begin
          saw_done = 1'b1;
          inv_h_now = candidate;
        end
      end
      expect_true(saw_done, "shadow writes refused for more than one step after a commit");
      ring_read_check(REG_INV_H, inv_h_now, "INV_H after writes around a commit");
    end
    expect_true(saw_refusal, "no shadow write was refused while a commit was pending");

    // STATUS_CLEAR, then stop
    ring_write(REG_STATUS_CLEAR, {$urandom, 32'h0000_FFFF}, DONE, "STATUS_CLEAR while stepping");
    ring_write(REG_CONTROL, {$urandom, 32'h0000_0000}, DONE, "clear RUN");
    core_cycles(2 * STEP_CYCLES);
    ring_read(REG_STEP, DONE, step_first, "STEP after RUN cleared");
    core_cycles(2 * STEP_CYCLES);
    ring_read_check(REG_STEP, step_first, "STEP stays after RUN cleared");
    ring_write(REG_STATUS_CLEAR, {$urandom, 32'h0000_FFFF}, DONE, "STATUS_CLEAR while idle");
    ring_read_check(REG_STATUS, 32'h0, "STATUS after clear while idle");
    ring_read_check(REG_COMMIT, 32'h0, "COMMIT after stop");
    ring_read_check(REG_CONTROL, 32'h0, "CONTROL after stop");
    expect_true(status_words >= 10, $sformatf("only %0d status words while stepping", status_words));

    // With the core clock 16 times slower the first write is answered late and the second finds the
    // handshake busy. The late one may still have been carried out, the busy one never. The period is
    // changed on a core edge, so the core edges stay on their grid and off the ring edges.
    ring_read(REG_INV_H, DONE, inv_h_now, "INV_H before a slow core clock");
    ring_write(REG_TOLERANCE, {$urandom, 32'h1357_9BDF}, DONE, "TOLERANCE before a slow core clock");
    candidate = $urandom;
    @(posedge core_clk);
    core_period = 16.0 * core_period;
    ring_access(WRITE, REG_INV_H, {$urandom, candidate}, status, read_data);
    expect_true(status == REFUSED, $sformatf("write answered in time by a slow core (status %02h)", status));
    ring_access(WRITE, REG_TOLERANCE, {$urandom, 32'h0246_8ACE}, status, read_data);
    expect_true(status == REFUSED, $sformatf("write with the handshake busy: status %02h", status));
    core_cycles(40);
    @(posedge core_clk);
    core_period = core_period / 16.0;
    ring_cycles(4);
    ring_read(REG_INV_H, DONE, value, "INV_H after a late answer");
    expect_true(value == inv_h_now || value == candidate,
                $sformatf("INV_H %08h after a late answer, neither %08h nor %08h", value, inv_h_now, candidate));
    ring_read_check(REG_TOLERANCE, 32'h1357_9BDF, "TOLERANCE after a write refused as busy");
  endtask

  // ring reset at each byte position of a passing packet, for this engine and for another
  task automatic ringreset_trial(input logic [7:0] hop, input int position, inout logic [31:0] current);
    logic [127:0] returned;
    int length;
    logic [31:0] value;
    logic [63:0] data;
    logic [31:0] readback;
    int packet_delay;
    int reset_delay;
    bit landed;

    // Bytes 4..7 look like a header for this engine, to catch a decoder that re-frames mid-packet.
    value = $urandom | 32'h1;
    data = {8'h01, 8'h01, REG_TOLERANCE, value};
    packet_delay = position < 0 ? -position : 0;
    reset_delay = position < 0 ? 0 : position;
    fork
      begin
        repeat (packet_delay)
          @(negedge ring_clk);
        ring_transfer(hop, WRITE, REG_INV_H, data, 8'h00, 16, returned, length);
      end
      begin
        repeat (reset_delay + 1)
          @(negedge ring_clk);
        ring_rst_n = 1'b0;
        repeat (RING_RESET_CYCLES)
          @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    ring_cycles(4);

    checks++;
    if (returned[95:32] !== data)
      fail($sformatf("ring reset at byte %0d: data bytes of a write changed", position));
    checks++;
    if (length != 16 || returned[127:120] != hop - 8'd1)
      fail($sformatf("ring reset at byte %0d: hop %02h packet left with %0d bytes, hop %02h", position, hop,
                     length, returned[127:120]));
    ring_read(REG_INV_H, DONE, readback, $sformatf("read after ring reset at byte %0d", position));
    landed = readback == value;
    if (verbose)
      $display("ring reset at byte %0d, hop %02h: status %02h, landed %b", position, hop, returned[7:0], landed);
    if (hop != 8'h01) begin
      expect_true(returned[7:0] == 8'h00, $sformatf("ring reset at byte %0d: status of a hop 2 packet set to %02h",
                                                    position, returned[7:0]));
      expect_true(readback == current, $sformatf("ring reset at byte %0d: hop 2 write landed", position));
    end else begin
      // The reset falls half a ring cycle before edge p, so the decoder is held from edge p + 2 on. It
      // writes the status byte at edge 15 and raises the write's request at edge 11.
      if (position <= 12)
        expect_true(returned[7:0] == REFUSED,
                    $sformatf("ring reset from byte %0d: packet for this engine not refused (status %02h)",
                              position, returned[7:0]));
      if (position >= 16)
        expect_true(returned[7:0] == DONE,
                    $sformatf("ring reset after the packet, at byte %0d: status %02h", position, returned[7:0]));
      if (returned[7:0] == DONE)
        expect_true(landed, $sformatf("ring reset at byte %0d: write done (status %02h) but not landed",
                                      position, returned[7:0]));
      else if (position <= 9)
        expect_true(readback == current, $sformatf("ring reset at byte %0d: refused write landed", position));

      // A reset after the request can cut off the answer to a write the core has already carried out
      // (tse_engine Interface, section Requests that meet), so it is refused and landed, never in part.
      else
        expect_true(readback == current || landed,
                    $sformatf("ring reset at byte %0d: INV_H %08h is neither the old %08h nor the new %08h",
                              position, readback, current, value));
      if (landed)
        current = value;
    end
  endtask

  task automatic table_reset_trial(input int position);
    logic [127:0] returned;
    int length;
    longint reported;
    longint applied;
    logic [7:0] status;

    reported = table_writes_reported;
    fork
      ring_transfer(8'h01, WRITE, REG_TABLE + 16'($urandom_range(1023)), {$urandom, $urandom}, 8'h00, 16,
                    returned, length);
      ring_reset_pulse_at(position);
    join
    repeat (2)
      wait_new_status();
    applied = table_writes_reported - reported;
    status = returned[7:0];
    if (verbose)
      $display("ring reset at byte %0d, table write: status %02h, applied %0d", position, status, applied);

    checks++;
    if (length != 16)
      fail($sformatf("ring reset at byte %0d: table write left with %0d bytes", position, length));
    if (position <= 12)
      expect_true(status == REFUSED, $sformatf("ring reset at byte %0d: table write not refused", position));
    if (position >= 16)
      expect_true(status == DONE, $sformatf("ring reset after a table write, at byte %0d: status %02h", position,
                                            status));
    expect_true(applied <= 1, $sformatf("ring reset at byte %0d: one table write applied %0d times", position,
                                        applied));
    if (status == DONE)
      expect_true(applied == 1, $sformatf("ring reset at byte %0d: table write done but not applied", position));
    else if (position <= 9)
      expect_true(applied == 0, $sformatf("ring reset at byte %0d: refused table write applied", position));
  endtask

  task automatic test_ringreset();
    logic [31:0] current;
    logic [127:0] returned;
    int length;
    watchdog_ns = 200000.0;
    power_on_reset();
    current = 32'h0;
    for (int position = -6; position <= 17; position++) begin
      ringreset_trial(8'h01, position, current);
      ringreset_trial(8'h02, position, current);
    end
    ring_read_check(REG_TOLERANCE, 32'h0, "TOLERANCE untouched by a re-framed packet");

    // a long ring reset with packets passing inside it
    fork
      ring_reset_pulse(60);
      begin
        ring_cycles(4);
        ring_transfer(8'h01, WRITE, REG_INV_H, {$urandom, $urandom}, 8'h00, 16, returned, length);
        expect_true(length == 16 && returned[127:120] == 8'h00 && returned[7:0] == REFUSED,
                    "hop 1 packet inside a ring reset not refused");
        ring_transfer(8'h02, WRITE, REG_INV_H, {$urandom, $urandom}, 8'h00, 16, returned, length);
        expect_true(length == 16 && returned[127:120] == 8'h01 && returned[7:0] == 8'h00,
                    "hop 2 packet inside a ring reset not passed with hop 1");
        ring_transfer(8'h01, READ, REG_INFO, {$urandom, $urandom}, 8'h00, 16, returned, length);
        expect_true(length == 16 && returned[7:0] == REFUSED, "read inside a ring reset not refused");
      end
    join
    ring_cycles(4);
    ring_read_check(REG_INV_H, current, "INV_H after the long ring reset");
    ring_write(REG_INV_H, {$urandom, 32'h4000_0000}, DONE, "write after the long ring reset");
    ring_read_check(REG_INV_H, 32'h4000_0000, "INV_H written after the long ring reset");

    // table writes cut by a ring reset, counted by the status words while stepping
    ring_write(REG_NODE_MAP, {$urandom, PLAIN_NODE_MAP}, DONE, "NODE_MAP");
    ring_write(REG_COMMIT, {$urandom, $urandom}, DONE, "COMMIT while idle");
    ring_write(REG_CONTROL, {$urandom, 32'h1}, DONE, "RUN");
    wait_new_status();
    for (int position = 0; position <= 17; position++)
      table_reset_trial(position);
    ring_write(REG_CONTROL, {$urandom, 32'h0}, DONE, "clear RUN");
  endtask

  // writes and table loads while stepping
  task automatic test_midrun();
    start_case("midrun");
    power_on_reset();
    expect_true(midrun_count > 0, "midrun case has no mid-run packets");
    run_case_steps(1'b0);
    fork
      feed_midrun();
    join_none
    wait_step(case_steps - 1);
    check_all_compared(case_steps);
  endtask

  // late, missing and malformed groups, and a core reset in the middle of a group
  task automatic clear_group_error(input int step);
    bit alive;
    wait_status(step - 1, epoch, alive);
    ring_write(REG_STATUS_CLEAR, {$urandom, 32'h1 << FLAG_GROUP_ERROR}, DONE, "clear GROUP_ERROR");
  endtask

  task automatic test_split();
    int second_pass;
    int marks [4];
    int kinds [4];
    int chosen;
    int first_junk;
    int clear_step;
    longint start_accepted;
    logic [31:0] value;

    start_case("split");
    watchdog_ns = 300000.0 + 2000.0 * setup_count + 1800.0 * case_steps;
    power_on_reset();

    // The vectors set GROUP_ERROR early, so it is cleared after the status word of step 1 and
    // must come back with the first malformed group put in front of an on-time group.
    clear_step = 2;
    kinds = '{4, 1, 2, 3};
    chosen = 0;
    first_junk = case_steps;
    for (int m = 0; m < 4; m++) begin
      marks[m] = (m == 0 ? 4 : m == 1 ? 6 : m == 2 ? 7 : 9) * case_steps / 10;
      for (int s = marks[m]; s < case_steps; s++)
        if (s >= clear_step + 2 && junk_kind[s] == 0 && timing_codes[1 + s] == 0) begin
          junk_kind[s] = kinds[m];
          if (s < first_junk)
            first_junk = s;
          chosen++;
          break;
        end
    end
    expect_true(chosen == 4, $sformatf("room for %0d malformed groups only", chosen));

    // Two on-time groups are sent two and three times. The copies are stale at the next step start,
    // where up to two are dropped without a flag, so the vectors still hold.
    for (int m = 0; m < 2; m++)
      for (int s = (m == 0 ? 2 : 5) * case_steps / 10; s < case_steps; s++)
        if (s > clear_step && junk_kind[s] == 0 && extra_copies[s] == 0 && timing_codes[1 + s] == 0) begin
          extra_copies[s] = m + 1;
          break;
        end
    for (int s = clear_step; s < case_steps; s++)
      group_error_rule[s] = s == clear_step || s == first_junk - 1 ? 1 : s < first_junk ? 2 : 3;

    run_case_steps(1'b0);
    clear_group_error(clear_step);
    wait_step(case_steps - 1);
    check_all_compared(case_steps);
    ring_read(REG_STATUS, DONE, value, "STATUS after malformed groups");
    expect_true(value[FLAG_GROUP_ERROR] == 1'b1, "GROUP_ERROR not set by malformed groups");
    for (int s = 0; s < MAX_STEPS; s++) begin
      junk_kind[s] = 0;
      extra_copies[s] = 0;
    end

    // Core reset after half a group; the fabric then sends the rest of that group.
    start_accepted = events_accepted;
    event_queue.push_back(source_word());
    event_queue.push_back(source_word());
    event_queue.push_back(gate_word(3'd1, 3'd2));
    event_queue.push_back(source_word());
    event_queue.push_back(source_word());
    while (events_accepted - start_accepted < 5)
      @(posedge core_clk);
    @(posedge core_clk);
    event_hold = 1'b1;
    core_rst_n = 1'b0;
    core_reset_begin();
    @(negedge core_clk);
    @(posedge core_clk);
    event_queue.push_back(gate_word(3'd3, 3'd0));
    for (int leg = 2; leg < LEGS; leg++) begin
      event_queue.push_back(source_word());
      event_queue.push_back(source_word());
      event_queue.push_back(gate_word(3'd5, 3'd6));
    end
    event_queue.push_back(end_word(case_steps + 1));
    core_cycles(12);
    event_hold = 1'b0;
    while (core_reset_low < CORE_RESET_CYCLES)
      @(posedge core_clk);
    #(core_period / 4.0);
    core_rst_n = 1'b1;
    core_reset_end();

    // second pass from step 0, configuration sent again and tables kept
    second_pass = case_steps < 40 ? case_steps : 40;
    steps_compared = 0;
    compare_limit = second_pass;
    for (int s = 0; s < MAX_STEPS; s++)
      group_error_rule[s] = 3;
    fork
      feed_timed(second_pass);
    join_none
    ring_cycles(6);
    send_setup(1'b0);
    wait_step(second_pass - 1);
    check_all_compared(second_pass);
  endtask

  // long result stall until steps are dropped, then recovery
  task automatic test_stall();
    int stall_from;
    int total_steps;
    int drops;
    int allowed_high;
    logic [31:0] value;

    start_case("workload");
    total_steps = 48;
    watchdog_ns = 300000.0 + 1000.0 * setup_count + 900.0 * total_steps;
    allow_gaps = 1'b1;
    drop_fields_free = 1'b1;
    power_on_reset();
    run_case_steps(1'b1);

    stall_from = 2;
    wait_step(stall_from);
    result_stall = 1'b1;
    core_cycles(30 * STEP_CYCLES);
    result_stall = 1'b0;
    core_cycles(4 * STEP_CYCLES);
    ready_percent = 60;
    core_cycles(10 * STEP_CYCLES);
    ready_percent = 100;
    wait_step(total_steps);

    // DROPPED in status step s counts the drops before s, and may already hold step s+1's.
    drops = 0;
    for (int s = 0; s <= total_steps; s++)
      drops += dropped_step[s];
    expect_true(drops > 0, "no step was dropped by a long stall");
    expect_true(gap_total == drops, "dropped steps miscounted");
    for (int i = 0; i < drop_record_count; i++) begin
      allowed_high = drop_record_before[i] + (dropped_step[drop_record_step[i] + 1] ? 1 : 0);
      checks++;
      if (drop_record_field[i] != (drop_record_before[i] & 255) && drop_record_field[i] != (allowed_high & 255))
        fail($sformatf("status of step %0d: DROPPED field %0d, %0d steps dropped before it",
                       drop_record_step[i], drop_record_field[i], drop_record_before[i]));
      checks++;
      if (drop_record_overrun[i] != (drop_record_field[i] != 0))
        fail($sformatf("status of step %0d: OVERRUN %b with DROPPED field %0d", drop_record_step[i],
                       drop_record_overrun[i], drop_record_field[i]));
    end
    for (int s = 0; s < case_steps && s <= total_steps; s++)
      if (!dropped_step[s])
        expect_true(status_by_step[s][47:32] == 16'(s), $sformatf("step %0d neither delivered nor dropped", s));

    ring_read_check(REG_DROPPED, 32'(gap_total), "DROPPED after recovery");
    ring_read(REG_STATUS, DONE, value, "STATUS after recovery");
    expect_true(value[FLAG_OVERRUN] == 1'b1, "OVERRUN not set after dropped steps");
    ring_write(REG_STATUS_CLEAR, {$urandom, 32'h1 << FLAG_OVERRUN}, DONE, "clear OVERRUN");
    ring_read(REG_STATUS, DONE, value, "STATUS after clearing OVERRUN");
    expect_true(value[FLAG_OVERRUN] == 1'b0, "OVERRUN still set after STATUS_CLEAR");
  endtask

  // arithmetic corners and non-convergence
  task automatic test_flags(input string name, input int flag_low, input int flag_high);
    logic [31:0] value;
    logic [63:0] last_expected;
    logic [15:0] expected_flags;
    logic [15:0] wanted;
    start_case(name);
    ready_percent = 80;
    power_on_reset();
    run_case_steps(1'b0);
    wait_step(case_steps - 1);
    check_all_compared(case_steps);
    last_expected = expected_word(case_steps - 1, DATA_WORDS);
    expected_flags = last_expected[15:0];
    wanted = '0;
    for (int f = flag_low; f <= flag_high; f++)
      wanted[f] = 1'b1;
    expect_true((expected_flags & wanted) != 0,
                $sformatf("case %s never raises flags %0d..%0d", name, flag_low, flag_high));
    ring_read(REG_STATUS, DONE, value, "STATUS at the end");
    expect_true((value[15:0] & expected_flags) == expected_flags,
                $sformatf("STATUS %04h lacks flags %04h", value[15:0], expected_flags));
  endtask

  // Hand-checked steps. Every grid shift is 55, so nearly every index clamps to the first point of its
  // region, and all table words read are zero unless noted. The devices then stamp nothing, A = Y and
  // b = s, and each result is exact.
  //   0: leg 0 has Y01 = 3 * 2^-32 and s0 = 1, so u1 = -3 * 2^-32. Leg 1 has Y = 5 * 2^-33 * I and
  //      s = 2^-20 + 2^-33, both ties that round down, so u = 2^11. Leg 2 has every off-diagonal at
  //      5 * 2^-33 and s0 = 1, so u1 = u2 = u3 = -2^-31.
  //   1: the diodes' recovery word (value 2^19 + 1, slope -1) over an origin of -2^19 puts the offset
  //      near 2^19 and makes the diode state alternate 1, 0, 1 while Id stays +0.
  //   2: nodes at +-1.5 * 2^30 overflow the device voltages both ways, and INV_H and TOLERANCE are
  //      infinite. Only SAT shows.
  //   3: Y is a random diagonal and s = 1, so u = 1/Y. The capacitance words are infinite, which only
  //      sets SAT because INV_H is 0.
  //   4-7: one IGBT alone joins nodes 2 and 3 (d0 in 4 and 5, d2 in 6 and 7) and reads its band-1 word,
  //      slope 1 and value 1, so g = 1 and Ieq = 1. Its anode is node 2 in 4 and 6 and node 3 in 5 and 7.
  //      The other devices join nodes 0 and 1 with band 0 and stamp nothing. Y = diag(1, 1, 1, 1.5) and
  //      s = (1, 0.5, 3, 0) give u = (1, 0.5, 1.5, 1) and Idev = 1.5 for the anode at node 2, and
  //      u = (1, 0.5, 2.25, 0.5) and Idev = -0.75 for the anode at node 3.
  localparam logic [31:0] FP_ONE = 32'h3F80_0000;
  localparam logic [31:0] FP_ODD = 32'h3040_0000;
  localparam logic [31:0] FP_TIE = 32'h3020_0000;
  localparam logic [31:0] FP_SOURCE_TIE = 32'h3580_0400;
  localparam logic [31:0] FP_BIG = 32'h4EC0_0000;
  localparam logic [31:0] FP_INFINITY = 32'h7F80_0000;
  localparam logic [31:0] FP_HALF = 32'h3F00_0000;
  localparam logic [31:0] FP_ONE_HALF = 32'h3FC0_0000;
  localparam logic [31:0] FP_THREE = 32'h4040_0000;
  localparam logic [31:0] FP_NINE_QUARTERS = 32'h4010_0000;
  localparam logic [31:0] FP_MINUS_THREE_QUARTERS = 32'hBF40_0000;

  // One IGBT alone on nodes 2 and 3. In every other map of this bench d0 shares its nodes with a later
  // device, so only these maps leave the last stamp of an entry to d0.
  localparam logic [15:0] LONE_PAIR_MAPS [4] = '{16'h441B, 16'h441E, 16'h1B41, 16'h1E41};

  logic [31:0] exact_diagonal [LEGS][4];

  // 1/a rounded to nearest even, for a positive normal a well inside the range
  function automatic logic [31:0] reciprocal(logic [31:0] a);
    longint mantissa;
    longint quotient;
    longint remainder;
    int exponent;
    mantissa = longint'({1'b1, a[22:0]});
    exponent = int'(a[30:23]);
    quotient = (64'sd1 <<< 47) / mantissa;
    remainder = (64'sd1 <<< 47) % mantissa;
    if (2 * remainder > mantissa || (2 * remainder == mantissa && quotient[0]))
      quotient++;
    if (quotient == (64'sd1 <<< 24))
      return {1'b0, 8'(254 - exponent), 23'h0};
    return {1'b0, 8'(253 - exponent), quotient[22:0]};
  endfunction

  function automatic logic [31:0] exact_y(int phase, int leg, int k);
    case (phase)
      0: case (leg)
        0: return k < 4 ? FP_ONE : k == 4 ? FP_ODD : 32'h0;
        1: return k < 4 ? FP_TIE : 32'h0;
        default: return k < 4 ? FP_ONE : FP_TIE;
      endcase
      3: return k < 4 ? exact_diagonal[leg][k] : 32'h0;
      4, 5, 6, 7: return k == 3 ? FP_ONE_HALF : k < 3 ? FP_ONE : 32'h0;
      default: return k < 4 ? FP_ONE : 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] exact_source(int phase, int leg, int i);
    case (phase)
      0: return leg == 1 ? FP_SOURCE_TIE : i == 0 ? FP_ONE : 32'h0;
      2: return leg != 0 || i > 1 ? 32'h0 : i == 0 ? FP_BIG : {1'b1, FP_BIG[30:0]};
      3: return FP_ONE;
      4, 5, 6, 7: return i == 0 ? FP_ONE : i == 1 ? FP_HALF : i == 2 ? FP_THREE : 32'h0;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] exact_node_map(int phase);
    return phase >= 4 ? {16'h0, LONE_PAIR_MAPS[phase - 4]} : PLAIN_NODE_MAP;
  endfunction

  function automatic logic [63:0] exact_gate(int phase);
    if (phase >= 4)
      return phase < 6 ? gate_word(3'd1, 3'd0) : gate_word(3'd0, 3'd1);
    return gate_word(3'd0, 3'd0);
  endfunction

  function automatic logic [63:0] lone_pair_expected(int phase, int index);
    bit anode_at_two;
    int lone_device;
    logic [31:0] lone_current;
    anode_at_two = phase % 2 == 0;
    lone_device = phase < 6 ? 0 : 2;
    lone_current = anode_at_two ? FP_ONE_HALF : FP_MINUS_THREE_QUARTERS;
    case (index % 4)
      0: return {FP_HALF, FP_ONE};
      1: return anode_at_two ? {FP_ONE, FP_ONE_HALF} : {FP_HALF, FP_NINE_QUARTERS};
      2: return lone_device == 0 ? {32'h0, lone_current} : 64'h0;
      default: return lone_device == 2 ? {32'h0, lone_current} : 64'h0;
    endcase
  endfunction

  function automatic logic [63:0] exact_expected(int phase, int step, int index);
    int leg;
    int word;
    leg = index / 4;
    word = index % 4;
    if (phase >= 4)
      return lone_pair_expected(phase, index);
    if (word >= 2)
      return 64'h0;
    case (phase)
      0: case (leg)
        0: return word == 0 ? {32'hB040_0000, FP_ONE} : 64'h0;
        1: return {32'h4500_0000, 32'h4500_0000};
        default: return word == 0 ? {32'hB000_0000, FP_ONE} : {32'hB000_0000, 32'hB000_0000};
      endcase
      1: return step % 2 == 1 ? 64'h0 : word == 0 ? {32'h0, FP_ONE} : {32'h0, 32'hBF80_0000};
      2: return {exact_source(phase, leg, 2 * word + 1), exact_source(phase, leg, 2 * word)};
      default: return {reciprocal(exact_diagonal[leg][2 * word + 1]), reciprocal(exact_diagonal[leg][2 * word])};
    endcase
  endfunction

  function automatic logic [63:0] exact_table_word(int phase, int number, int address);
    if (phase == 1 && number == 3 && address == 128)
      return 64'h4900_0010_BF80_0000;
    if (phase == 3 && number == 2)
      return {FP_INFINITY, 1'b1, FP_INFINITY[30:0]};
    if (phase >= 4 && number == 0 && address == 32)
      return {FP_ONE, FP_ONE};
    return 64'h0;
  endfunction

  task automatic exact_phase(input int phase, input int steps);
    int table_numbers [$];
    int table_addresses [$];
    logic [31:0] value;
    logic [15:0] flags;
    logic [63:0] status_expected;
    int run_epoch;
    bit alive;

    core_reset_pulse(0, 1'b0, 0);
    run_epoch = epoch;
    ring_cycles(6);

    // table words read, applied at once while RUN is 0
    table_numbers = '{0, 1, 2, 2, 3, 3};
    table_addresses = '{0, 0, 0, 128, 0, 128};
    if (phase == 2) begin
      table_numbers = {table_numbers, 0, 1, 2, 2};
      table_addresses = {table_addresses, 31, 192, 127, 255};
    end
    if (phase >= 4) begin
      table_numbers.push_back(0);
      table_addresses.push_back(32);
    end
    foreach (table_numbers[i])
      ring_write(REG_TABLE + 16'(256 * table_numbers[i] + table_addresses[i]),
                 exact_table_word(phase, table_numbers[i], table_addresses[i]), DONE, "table word");

    // configuration
    if (phase == 3)
      for (int leg = 0; leg < LEGS; leg++)
        for (int k = 0; k < 4; k++) begin
          exact_diagonal[leg][k] = {1'b0, 8'(8'd126 + $urandom_range(3)), 23'($urandom)};
          if (leg == 0 && k < 2)
            exact_diagonal[leg][k][22:17] = k == 0 ? 6'd34 : 6'd40;
        end
    ring_write(REG_NODE_MAP, {$urandom, exact_node_map(phase)}, DONE, "NODE_MAP");
    ring_write(REG_INV_H, {$urandom, phase == 2 ? FP_INFINITY : phase == 3 ? 32'h0 : FP_ONE}, DONE, "INV_H");
    if (phase == 2)
      ring_write(REG_TOLERANCE, {$urandom, FP_INFINITY}, DONE, "TOLERANCE");
    for (int g = 0; g < 6; g++)
      ring_write(REG_GRID + 16'(3 * g + 2), {$urandom, 32'd55}, DONE, "GRID_SHIFT");
    if (phase == 1)
      ring_write(REG_GRID + 16'd15, {$urandom, 32'hFFF8_0000}, DONE, "GRID_ORIGIN_HI 5");
    for (int leg = 0; leg < LEGS; leg++)
      for (int k = 0; k < 10; k++) begin
        value = exact_y(phase, leg, k);
        if (value != 32'h0)
          ring_write(REG_Y + 16'(16 * leg + k), {$urandom, value}, DONE, "Y for an exact step");
      end
    ring_write(REG_COMMIT, {$urandom, $urandom}, DONE, "COMMIT while idle");

    // one group for step 0, held by the later steps
    accepted_base = events_accepted;
    for (int leg = 0; leg < LEGS; leg++) begin
      event_queue.push_back({exact_source(phase, leg, 1), exact_source(phase, leg, 0)});
      event_queue.push_back({exact_source(phase, leg, 3), exact_source(phase, leg, 2)});
      event_queue.push_back(exact_gate(phase));
    end
    event_queue.push_back(end_word(0));
    while (events_accepted - accepted_base < GROUP_WORDS)
      @(posedge core_clk);
    ring_write(REG_CONTROL, {$urandom, 32'h1}, DONE, "RUN");

    for (int step = 0; step < steps; step++) begin
      wait_status(step, run_epoch, alive);
      checks++;
      if (!alive || last_step != step) begin
        fail($sformatf("exact phase %0d: waiting for step %0d, last status step %0d", phase, step, last_step));
        break;
      end
      for (int i = 0; i < DATA_WORDS; i++) begin
        checks++;
        if (step_words[i] !== exact_expected(phase, step, i))
          fail($sformatf("exact phase %0d step %0d word %0d: expected %016h got %016h", phase, step, i,
                         exact_expected(phase, step, i), step_words[i]));
      end
      flags = phase == 2 || phase == 3 ? 16'(1 << FLAG_SAT) : 16'h0;
      if (step > 0)
        flags[FLAG_UNDERRUN] = 1'b1;
      status_expected = {1'b0, 8'hFF, 3'b010, 4'h0, 16'(step), 16'h0, flags};
      checks++;
      if (last_status !== status_expected)
        fail($sformatf("exact phase %0d step %0d status word: expected %016h got %016h", phase, step,
                       status_expected, last_status));
    end
    ring_write(REG_CONTROL, {$urandom, 32'h0}, DONE, "clear RUN");
  endtask

  // Every leg gets leg 0's conductances, sources and gate words, and a device map unlike the cases', so
  // every leg must return the same words.
  task automatic identical_legs(input int steps);
    logic [95:0] line;
    logic [31:0] leg_zero_y [10];
    logic [15:0] address;
    int run_epoch;
    bit alive;

    core_reset_pulse(0, 1'b0, 0);
    run_epoch = epoch;
    compare_on = 1'b0;
    for (int i = 0; i < setup_count; i++) begin
      line = setup_lines[1 + i];
      if (line[95:80] >= REG_Y && line[95:80] < REG_Y + 16'd10)
        leg_zero_y[line[95:80] - REG_Y] = line[31:0];
    end
    for (int s = 0; s < steps; s++) begin
      for (int leg = 0; leg < LEGS; leg++)
        push_group(s, 0, 2);
      push_group(s, GROUP_WORDS - 1, GROUP_WORDS - 1);
    end
    ring_cycles(6);
    for (int i = 0; i < setup_count; i++) begin
      line = setup_lines[1 + i];
      address = line[95:80];
      if (address == REG_NODE_MAP)
        line[63:0] = {32'h0, OTHER_NODE_MAP};
      if (address >= REG_Y + 16'd16 && address < REG_Y + 16'(16 * LEGS) && address[3:0] < 4'd10)
        line[63:0] = {32'h0, leg_zero_y[address[3:0]]};
      ring_write(address, line[63:0], DONE, "setup with identical legs");
    end

    for (int step = 0; step < steps; step++) begin
      wait_status(step, run_epoch, alive);
      if (!alive)
        break;
      for (int leg = 1; leg < LEGS; leg++)
        for (int k = 0; k < 4; k++) begin
          checks++;
          if (step_words[4 * leg + k] !== step_words[k]) begin
            fail($sformatf("identical legs, step %0d: leg %0d word %0d is %016h, leg 0 has %016h", step, leg, k,
                           step_words[4 * leg + k], step_words[k]));
          end
        end
    end
  endtask

  task automatic test_exact();
    compare_on = 1'b0;
    exact_phase(0, 3);
    exact_phase(1, 4);
    exact_phase(2, 2);
    exact_phase(3, 2);
    // device maps in which one IGBT alone joins nodes 2 and 3, so that the last stamp of those entries
    // comes from d0 or d2
    watchdog_ns = $realtime + 200000.0;
    for (int phase = 4; phase < 8; phase++)
      exact_phase(phase, 3);
  endtask

  // trace pass-through across both resets
  task automatic test_trace();
    watchdog_ns = 60000.0;
    trace_on = 1'b1;
    power_on_reset();
    core_cycles(400);
    core_reset_pulse(0, 1'b0, 0);
    core_cycles(300);
    ring_reset_pulse(RING_RESET_CYCLES);
    core_cycles(300);
    fork
      core_reset_pulse(0, 1'b0, 0);
      ring_reset_pulse(RING_RESET_CYCLES);
    join
    core_cycles(300);
    fork
      core_reset_pulse(10, 1'b0, 0);
      begin
        ring_cycles(3);
        ring_reset_pulse(RING_RESET_CYCLES);
      end
    join
    core_cycles(400);
    expect_true(trace_checks > 2000, "too few trace cycles checked");
  endtask

  // Resets placed in each core_clk cycle of a crossing transfer. A trial sends one packet for this
  // engine, moves one edge of a minimum-length reset to a quarter core period after a core edge at
  // the given offset from the request edge, and reads INV_H back once the reset is over.
  localparam int RESET_CORE = 0;
  localparam int RESET_RING = 1;
  localparam int RESET_BOTH = 2;
  localparam int ALLOW_REFUSED = 1;
  localparam int ALLOW_DONE = 2;
  localparam int WRITE_REQUEST_BYTE = 11;
  localparam int WRITE_ANSWER_BYTE = 15;
  localparam int READ_REQUEST_BYTE = 3;
  localparam int READ_ANSWER_BYTE = 8;
  localparam int STATUS_BYTE = 15;
  localparam real EDGE_GUARD = 0.05;
  localparam string STATUS_RULES = "tse_engine Interface, Status byte and read data";
  localparam string PORT_RULES = "tse_engine Interface, Reset behaviour at the ports";
  localparam string MEETING_RULES = "tse_engine Interface, Requests that meet";
  localparam string RESET_RULES = "tse_engine Specification, Resets";

  logic [31:0] sweep_inv_h;
  int sweep_trials [0:2][0:1][0:1];
  int sweep_refused [0:2][0:1][0:1];
  int sweep_done [0:2][0:1][0:1];
  int sweep_either [0:2][0:1][0:1];
  int sweep_landed [0:2][0:1][0:1];

  function automatic string reset_name(int kind);
    return kind == RESET_CORE ? "core reset" : kind == RESET_RING ? "ring reset" : "both resets";
  endfunction

  function automatic string allowed_name(int allowed);
    return allowed == ALLOW_REFUSED ? "refused" : allowed == ALLOW_DONE ? "done" : "refused or done";
  endfunction

  function automatic real core_rise_before(real time_ns);
    return core_rise_time + core_period * $floor((time_ns - core_rise_time) / core_period);
  endfunction

  function automatic real ring_fall_after(real time_ns);
    real first;
    first = ring_rise_time + RING_PERIOD / 2.0;
    return first + RING_PERIOD * ($floor((time_ns - first) / RING_PERIOD) + 1.0);
  endfunction

  function automatic real reset_length(int kind);
    real core_ns;
    real ring_ns;
    core_ns = CORE_RESET_CYCLES * core_period;
    ring_ns = RING_RESET_CYCLES * RING_PERIOD;
    return kind == RESET_RING || ring_ns > core_ns ? ring_ns : core_ns;
  endfunction

  task automatic wait_until(input real time_ns);
    if (time_ns > $realtime)
      #(time_ns - $realtime);
  endtask

  // The header is driven on a falling ring edge no earlier than the reset can begin, and the reset
  // edge keeps clear of the ring edges as well as the core edges.
  function automatic void plan_trial(input int kind, input bit rising, input bit write, input int offset,
                                     input real earliest, output real header, output real reset_edge,
                                     output real reset_start, output real reset_end);
    real request_edge;
    header = ring_fall_after(earliest + RING_PERIOD / 4.0) - RING_PERIOD;
    do begin
      header += RING_PERIOD;
      request_edge = header + RING_PERIOD / 2.0 +
                     (write ? WRITE_REQUEST_BYTE : READ_REQUEST_BYTE) * RING_PERIOD;
      reset_edge = core_rise_before(request_edge) + core_period / 4.0 + offset * core_period;
      if (edge_distance(reset_edge - ring_rise_time, RING_PERIOD / 2.0) < EDGE_GUARD)
        reset_edge += 2.0 * EDGE_GUARD;
      reset_start = rising ? reset_edge - reset_length(kind) : reset_edge;
      reset_end = rising ? reset_edge : reset_edge + reset_length(kind);
    end while (reset_start < earliest);
  endfunction

  // status bytes allowed for a packet whose header is taken at header_edge
  function automatic int allowed_status(input int kind, input real header_edge, input real reset_start,
                                        input real reset_end, output string rule);
    real status_edge;
    real miss_limit;
    status_edge = header_edge + STATUS_BYTE * RING_PERIOD;

    // With both resets the status reads done only if both are missed, so the ring reset's shorter
    // window applies.
    miss_limit = 3.0 * RING_PERIOD + (kind == RESET_CORE ? 3.0 * core_period : 0.0);
    if (reset_start > status_edge) begin
      rule = {"the reset begins after the edge that takes the status byte (", STATUS_RULES, ")"};
      return ALLOW_DONE;
    end
    if (reset_end <= header_edge - 4.0 * RING_PERIOD) begin
      rule = {"the header arrives 4 or more ring_clk cycles after the reset (", PORT_RULES, ")"};
      return ALLOW_DONE;
    end
    if (reset_end < header_edge) begin
      rule = {"the header arrives fewer than 4 ring_clk cycles after the reset (", PORT_RULES, ")"};
      return ALLOW_REFUSED | ALLOW_DONE;
    end
    if (status_edge - reset_start < miss_limit) begin
      rule = $sformatf("a %s beginning %0.3f ns before the status edge, under %s, can be missed (%s)",
                       kind == RESET_CORE ? "core reset" : "ring reset", status_edge - reset_start,
                       kind == RESET_CORE ? "3 core_clk plus 3 ring_clk cycles" : "3 ring_clk cycles",
                       STATUS_RULES);
      return ALLOW_REFUSED | ALLOW_DONE;
    end
    rule = $sformatf("in reset while the packet passed, from %0.3f ns before the status edge (%s)",
                     status_edge - reset_start, STATUS_RULES);
    return ALLOW_REFUSED;
  endfunction

  task automatic crossing_trial(input int kind, input bit rising, input bit write, input int offset);
    logic [127:0] returned;
    int length;
    logic [63:0] data;
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] readback;
    logic [7:0] status;
    real header;
    real header_edge;
    real request_edge;
    real reset_edge;
    real reset_start;
    real reset_end;
    int allowed;
    bit may_land;
    bit value_ok;
    string what;
    string status_rule;
    string value_rule;
    longint core_start;
    longint ring_start;

    plan_trial(kind, rising, write, offset, $realtime, header, reset_edge, reset_start, reset_end);
    allowed = allowed_status(kind, header + RING_PERIOD / 2.0, reset_start, reset_end, status_rule);

    // A read that can come back done needs a value other than the reset value to check its data.
    if (!write && (allowed & ALLOW_DONE) != 0 && sweep_inv_h == 32'h0) begin
      sweep_inv_h = $urandom | 32'h1;
      ring_write(REG_INV_H, {$urandom, sweep_inv_h}, DONE, "INV_H before a read trial");
      plan_trial(kind, rising, write, offset, $realtime, header, reset_edge, reset_start, reset_end);
      allowed = allowed_status(kind, header + RING_PERIOD / 2.0, reset_start, reset_end, status_rule);
    end

    header_edge = header + RING_PERIOD / 2.0;
    request_edge = header_edge + (write ? WRITE_REQUEST_BYTE : READ_REQUEST_BYTE) * RING_PERIOD;
    what = $sformatf("%s %s in core_clk cycle %0d from the request edge of a %s (%0.3f ns after it)",
                     reset_name(kind), rising ? "rising" : "falling", offset, write ? "write" : "read",
                     reset_edge - request_edge);
    old_value = sweep_inv_h;
    do
      value = $urandom;
    while (value == old_value || value == 32'h0);
    data = write ? {$urandom, value} : {$urandom, $urandom};

    fork
      begin
        wait_until(header - RING_PERIOD / 4.0);
        ring_transfer(8'h01, write ? WRITE : READ, REG_INV_H, data, 8'h00, 16, returned, length);
      end
      begin
        wait_until(reset_start);
        if (kind != RESET_RING) begin
          core_rst_n = 1'b0;
          core_reset_begin();
        end
        if (kind != RESET_CORE)
          ring_rst_n = 1'b0;
        core_start = core_cycle;
        ring_start = ring_cycle;
        wait_until(reset_end);
        checks++;
        if ((kind != RESET_RING && core_cycle - core_start < CORE_RESET_CYCLES) ||
            ring_cycle - ring_start < RING_RESET_CYCLES)
          fail($sformatf("bench: %s held for %0d core_clk and %0d ring_clk cycles only", reset_name(kind),
                         core_cycle - core_start, ring_cycle - ring_start));
        core_rst_n = 1'b1;
        ring_rst_n = 1'b1;
        if (kind != RESET_RING)
          core_reset_end();
      end
    join

    // read-back, its header 4 ring_clk cycles after the reset at the earliest
    wait_until(ring_fall_after(reset_end + 3.5 * RING_PERIOD) - RING_PERIOD / 4.0);
    ring_read(REG_INV_H, DONE, readback, {what, ": read-back"});
    status = returned[7:0];

    // packet and status byte
    checks++;
    if (length != 16 || returned[127:120] != 8'h00)
      fail($sformatf("%s: packet left with %0d bytes, hop %02h", what, length, returned[127:120]));
    checks++;
    if (!(status == REFUSED && (allowed & ALLOW_REFUSED) != 0) &&
        !(status == DONE && (allowed & ALLOW_DONE) != 0))
      fail($sformatf("%s: status %02h, INV_H reads %08h; expected %s, as %s", what, status, readback,
                     allowed_name(allowed), status_rule));
    if (write) begin
      checks++;
      if (returned[95:32] !== data)
        fail($sformatf("%s: data bytes of the write changed to %016h", what, returned[95:32]));
    end else if (status == DONE) begin
      checks++;
      if (returned[95:32] !== {32'h0, old_value})
        fail($sformatf("%s: read done with data bytes %016h, expected 00000000%08h (%s)", what,
                       returned[95:32], old_value, STATUS_RULES));
    end

    // register read back
    may_land = reset_start + 3.0 * RING_PERIOD >= request_edge || reset_end < header_edge;
    if (kind != RESET_RING) begin
      value_ok = readback == 32'h0;
      value_rule = {"00000000, as a core reset clears the shadow configuration (", RESET_RULES, ")"};
    end else if (!write) begin
      value_ok = readback == old_value;
      value_rule = $sformatf("%08h, as a read changes nothing and a ring reset keeps the configuration (%s)",
                             old_value, RESET_RULES);
    end else if (status == DONE) begin
      value_ok = readback == value;
      value_rule = $sformatf("%08h, as done means the write was carried out (%s)", value, MEETING_RULES);
    end else if (may_land) begin
      value_ok = readback == old_value || readback == value;
      value_rule = $sformatf("%08h or %08h, as a ring reset after the request can cut off the answer to %s (%s)",
                             old_value, value, "a write already carried out", MEETING_RULES);
    end else begin
      value_ok = readback == old_value;
      value_rule = $sformatf("%08h, as the ring domain was in reset by the request edge and a refused write %s (%s)",
                             old_value, "then has no effect", STATUS_RULES);
    end
    checks++;
    if (!value_ok)
      fail($sformatf("%s: status %02h, INV_H reads %08h; expected %s", what, status, readback, value_rule));

    if (verbose)
      $display("%s: allowed %s, status %02h, INV_H %08h (was %08h)", what, allowed_name(allowed), status,
               readback, old_value);
    sweep_trials[kind][rising][write]++;
    if (status == DONE)
      sweep_done[kind][rising][write]++;
    else
      sweep_refused[kind][rising][write]++;
    if (allowed == (ALLOW_REFUSED | ALLOW_DONE))
      sweep_either[kind][rising][write]++;
    if (write && status != DONE && kind == RESET_RING && readback == value)
      sweep_landed[kind][rising][write]++;
    sweep_inv_h = readback;
  endtask

  // Every core_clk cycle from the request edge to the edge by which the answer must reach the
  // decoder (tse_engine Interface, section Crossing timing), for the reset's falling and rising edge.
  // Outside that window the edges step by whole ring_clk cycles: for a write, falling edges from byte
  // 6 to 17 and rising edges from byte 8 to 18, and for a read, falling edges from four ring_clk
  // cycles before the status edge to one after it, where a read can come back done.
  task automatic crossing_sweep(input int kind, input bit write);
    int ratio;
    int window;
    ratio = $rtoi(RING_PERIOD / core_period + 0.5);
    window = $rtoi((write ? WRITE_ANSWER_BYTE - WRITE_REQUEST_BYTE : READ_ANSWER_BYTE - READ_REQUEST_BYTE) *
                   RING_PERIOD / core_period + 0.001);
    for (int rising = 0; rising <= 1; rising++)
      for (int offset = 0; offset <= window; offset++)
        crossing_trial(kind, rising[0], write, offset);
    if (write) begin
      for (int position = 6; position <= 17; position++)
        if (position < WRITE_REQUEST_BYTE || position > WRITE_ANSWER_BYTE)
          crossing_trial(kind, 1'b0, write, (position - WRITE_REQUEST_BYTE) * ratio);
      for (int position = 8; position <= 18; position++)
        if (position < WRITE_REQUEST_BYTE || position > WRITE_ANSWER_BYTE)
          crossing_trial(kind, 1'b1, write, (position - WRITE_REQUEST_BYTE) * ratio);
    end else
      for (int position = STATUS_BYTE - 4; position <= STATUS_BYTE + 1; position++)
        crossing_trial(kind, 1'b0, write, (position - READ_REQUEST_BYTE) * ratio);
  endtask

  function automatic void sweep_summary();
    for (int kind = RESET_CORE; kind <= RESET_BOTH; kind++)
      for (int rising = 0; rising <= 1; rising++)
        for (int write = 1; write >= 0; write--)
          $display("crossing sweep, %s %s, %s: %0d trials, %0d refused, %0d done, either allowed in %0d, %s %0d",
                   reset_name(kind), rising != 0 ? "rising" : "falling", write != 0 ? "write" : "read",
                   sweep_trials[kind][rising][write], sweep_refused[kind][rising][write],
                   sweep_done[kind][rising][write], sweep_either[kind][rising][write], "refused and landed",
                   sweep_landed[kind][rising][write]);
  endfunction

  task automatic test_resets();
    int wait_cycles;
    logic [127:0] returned;
    int length;
    logic [31:0] value;
    longint core_start;
    longint ring_start;

    watchdog_ns = 400000.0;
    trace_on = 1'b1;

    // random start, then both resets together at their minimum length
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_cycles = $urandom_range(400, 1);
    core_cycles(wait_cycles);
    #($urandom_range(999) / 1000.0);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_reset_begin();
    core_start = core_cycle;
    ring_start = ring_cycle;
    fork
      begin
        core_cycles(16);
        monitor_on = 1'b1;
        while (core_cycle - core_start < CORE_RESET_CYCLES || ring_cycle - ring_start < RING_RESET_CYCLES)
          @(posedge core_clk);
        #(core_period / 4.0);
        core_rst_n = 1'b1;
        core_reset_end();

        // a group offered in the first cycle out of reset, used by step 0
        event_queue.push_back(source_word());
        event_queue.push_back(source_word());
        event_queue.push_back(gate_word(3'd2, 3'd0));
        for (int leg = 1; leg < LEGS; leg++) begin
          event_queue.push_back(source_word());
          event_queue.push_back(source_word());
          event_queue.push_back(gate_word(3'd0, 3'd3));
        end
        event_queue.push_back(end_word(0));
      end
      begin
        while (ring_cycle - ring_start < RING_RESET_CYCLES)
          @(posedge ring_clk);
        #0.5;
        ring_rst_n = 1'b1;

        // a packet whose header meets the first ring edge out of reset
        ring_transfer(8'h01, WRITE, REG_TOLERANCE, {$urandom, 32'h3F00_0000}, 8'h00, 16, returned, length);
        expect_true(length == 16 && returned[7:0] == REFUSED,
                    $sformatf("packet right after ring reset: status %02h", returned[7:0]));
      end
    join
    ring_read_check(REG_TOLERANCE, 32'h0, "TOLERANCE after the refused first packet");
    ring_write(REG_NODE_MAP, {$urandom, PLAIN_NODE_MAP}, DONE, "NODE_MAP");
    ring_write(REG_CONTROL, {$urandom, 32'h1}, DONE, "RUN");
    wait_step(1);
    ring_write(REG_CONTROL, {$urandom, 32'h0}, DONE, "clear RUN");
    expect_true(status_by_step[0][FLAG_UNDERRUN] == 1'b0 && status_by_step[0][FLAG_GROUP_ERROR] == 1'b0,
                $sformatf("group sent right after core reset not used by step 0 (status %016h)",
                          status_by_step[0]));
    expect_true(status_by_step[1][FLAG_UNDERRUN] == 1'b1, "step 1 without a group did not underrun");
    core_cycles(2 * STEP_CYCLES);

    // each reset in every core_clk cycle of a write's and a read's crossing
    ring_read(REG_INV_H, DONE, sweep_inv_h, "INV_H before the crossing sweeps");
    for (int kind = RESET_CORE; kind <= RESET_BOTH; kind++) begin
      crossing_sweep(kind, 1'b1);
      crossing_sweep(kind, 1'b0);
    end
    sweep_summary();

    // ring reset alone at its minimum length, packet in the first cycle after
    ring_write(REG_INV_H, {$urandom, 32'h1234_5678}, DONE, "INV_H before ring reset");
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_cycles(RING_RESET_CYCLES);
    #0.5;
    ring_rst_n = 1'b1;
    ring_transfer(8'h01, WRITE, REG_INV_H, {$urandom, 32'h0BAD_0BAD}, 8'h00, 16, returned, length);
    expect_true(length == 16 && returned[7:0] == REFUSED, "packet right after a lone ring reset not refused");
    ring_read_check(REG_INV_H, 32'h1234_5678, "INV_H after a lone ring reset");

    // core reset alone at its minimum length clears STEP, STATUS and the shadow set
    ring_write(REG_CONTROL, {$urandom, 32'h1}, DONE, "RUN");
    core_cycles(3 * STEP_CYCLES);
    core_reset_pulse(0, 1'b0, 0);
    ring_cycles(6);
    ring_read_check(REG_STEP, 32'h0, "STEP after core reset");
    ring_read_check(REG_STATUS, 32'h0, "STATUS after core reset");
    ring_read_check(REG_CONTROL, 32'h0, "CONTROL after core reset");
    ring_read_check(REG_INV_H, 32'h0, "INV_H after core reset");
    expect_true(trace_checks > 1000, "trace not checked through the resets");
  endtask

  // each reset alone in the middle of the workload
  task automatic test_midreset();
    int first_pass;
    int second_pass;
    logic [127:0] returned;
    int length;
    logic [31:0] value;

    start_case("workload");
    first_pass = case_steps < 16 ? case_steps : 16;
    second_pass = case_steps < 10 ? case_steps : 10;
    compare_limit = first_pass;
    trace_on = 1'b1;
    power_on_reset();
    run_case_steps(1'b1);
    background_on = 1'b1;
    fork
      ring_background();
    join_none

    // ring reset alone while stepping, in the middle of a passing read
    wait_step(first_pass / 3);
    background_on = 1'b0;
    while (background_busy)
      @(posedge core_clk);
    fork
      begin
        ring_transfer(8'h01, READ, REG_STEP, {$urandom, $urandom}, 8'h00, 16, returned, length);
        expect_true(length == 16 && returned[7:0] == REFUSED, "read caught by a ring reset not refused");
      end
      begin
        repeat (6)
          @(negedge ring_clk);
        ring_rst_n = 1'b0;
        repeat (RING_RESET_CYCLES)
          @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    background_on = 1'b1;
    fork
      ring_background();
    join_none
    wait_step(first_pass - 1);
    background_on = 1'b0;
    while (background_busy)
      @(posedge core_clk);
    check_all_compared(first_pass);

    // core reset alone with groups and results in flight, a read for this engine passing
    core_cycles($urandom_range(STEP_CYCLES - 1));
    fork
      begin
        ring_transfer(8'h01, READ, REG_STATUS, {$urandom, $urandom}, 8'h00, 16, returned, length);
        expect_true(length == 16 && returned[7:0] == REFUSED,
                    $sformatf("read during core reset: status %02h", returned[7:0]));
        ring_transfer(8'h02, READ, REG_STATUS, {$urandom, $urandom}, 8'h00, 16, returned, length);
        expect_true(length == 16 && returned[127:120] == 8'h01 && returned[7:0] == 8'h00,
                    "hop 2 read during core reset");
      end
      begin
        repeat (8)
          @(negedge ring_clk);
        core_reset_pulse(0, 1'b1, second_pass);
      end
    join

    // tables are kept, so the configuration alone brings back the first steps
    steps_compared = 0;
    compare_limit = second_pass;
    send_setup(1'b0);
    wait_step(second_pass - 1);
    check_all_compared(second_pass);
  endtask

  //==========================================================================

  function automatic real edge_distance(real time_ns, real spacing);
    real remainder;
    remainder = time_ns - spacing * $floor(time_ns / spacing);
    return remainder < spacing - remainder ? remainder : spacing - remainder;
  endfunction

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.25;
    void'($urandom(seed));
    ring_phase = 3.0 + real'($urandom_range(4999)) / 1000.0 + 0.0173;

    // Ring edges must never meet core edges, so nudge the phase off the core grid.
    while (edge_distance(ring_phase, core_period / 2.0) < 0.05)
      ring_phase = ring_phase + 0.0731;
    $display("test %s, seed %0d, core period %0.4f ns, ring phase %0.4f ns", test_name, seed, core_period,
             ring_phase);

    failures = 0;
    checks = 0;
    core_cycle = 0;
    ring_cycle = 0;
    core_rise_time = core_period / 2.0;
    ring_rise_time = ring_phase + RING_PERIOD / 2.0;
    sweep_inv_h = 32'h0;
    for (int kind = 0; kind < 3; kind++)
      for (int rising = 0; rising < 2; rising++)
        for (int write = 0; write < 2; write++) begin
          sweep_trials[kind][rising][write] = 0;
          sweep_refused[kind][rising][write] = 0;
          sweep_done[kind][rising][write] = 0;
          sweep_either[kind][rising][write] = 0;
          sweep_landed[kind][rising][write] = 0;
        end
    core_reset_low = 0;
    epoch = 0;
    event_hold = 1'b0;
    event_flush = 1'b0;
    event_fire = 1'b0;
    events_accepted = 0;
    accepted_base = 0;
    ready_percent = 100;
    result_stall = 1'b0;
    result_fire = 1'b0;
    monitor_on = 1'b0;
    result_count = 0;
    next_step = 0;
    last_step = -1;
    status_words = 0;
    interval_broken = 1'b1;
    longest_interval = 0;
    interval_sum = 0;
    interval_count = 0;
    allow_gaps = 1'b0;
    gap_total = 0;
    compare_on = 1'b0;
    compare_limit = 0;
    steps_compared = 0;
    fewest_legs = LEGS;
    drop_fields_free = 1'b0;
    table_writes_reported = 0;
    drop_record_count = 0;
    run_set = 1'b0;
    trace_on = 1'b0;
    trace_driven = 0;
    trace_checks = 0;
    ring_seen_valid = 1'b0;
    ring_seen_position = 0;
    ring_seen_hop = 8'h00;
    ring_monitor_on = 1'b0;
    ring_busy = 1'b0;
    background_on = 1'b0;
    background_busy = 1'b0;
    case_name = "none";
    for (int s = 0; s < MAX_STEPS; s++) begin
      junk_kind[s] = 0;
      extra_copies[s] = 0;
      group_error_rule[s] = 0;
      status_by_step[s] = '0;
    end
    for (int s = 0; s < MAX_STEPS + 64; s++)
      dropped_step[s] = 1'b0;

    core_clk = 1'b0;
    ring_clk = 1'b0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    evt_in_data = '0;
    evt_in_valid = 1'b0;
    res_out_ready = 1'b0;
    trc_in_data = '0;
    trc_in_valid = 1'b0;
    ring_in_data = 8'h00;
    ring_in_valid = 1'b0;
    scan_en = 1'b0;
    scan_in = 16'h0000;
    watchdog_ns = 100000.0;

    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(ring_phase);
        forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
      end
      begin
        // the forwarding stage is never reset, so it is judged from its second cycle
        repeat (2)
          @(negedge ring_clk);
        ring_monitor_on = 1'b1;
      end
      forever begin
        #1000.0;
        if ($realtime > watchdog_ns) begin
          fail($sformatf("watchdog: run still going after %0.0f ns (last status step %0d)", watchdog_ns,
                         last_step));
          finish_run();
        end
      end
    join_none

    case (test_name)
      "workload": test_workload(1'b0);
      "backpressure": test_workload(1'b1);
      "ring": test_ring();
      "midrun": test_midrun();
      "ringreset": test_ringreset();
      "split": test_split();
      "stall": test_stall();
      "fpcorner": begin
        test_flags("fpcorner", FLAG_SAT, FLAG_SAT);
        test_exact();
      end
      "nonconv": test_flags("nonconv", FLAG_NONCONV, FLAG_NONCONV + LEGS - 1);
      "trace": test_trace();
      "resets": test_resets();
      "midreset": test_midreset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
