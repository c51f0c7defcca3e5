// Jaconet-EQ top-level testbench
`timescale 1ns / 1ps

module jaconet_eq_tb;

  localparam int WORD_SAMPLES = 16;
  localparam int POWER_UP_RESET_CYCLES = 8;
  localparam int PROGRESS_LIMIT = 5000;
  localparam int IDLE_CHECK_CYCLES = 2000;
  localparam int FAILURE_LIMIT = 10;
  localparam int RATE_EXCEEDED_BIT = 187;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'd0;
  logic [7:0] scan_out;
  logic [127:0] s_axis_tdata = 128'd0;
  logic s_axis_tuser = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [191:0] m_axis_tdata;
  logic m_axis_tuser;
  logic m_axis_tlast;
  logic m_axis_tvalid;

  jaconet_eq dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run options
  string test_name;
  string case_name;
  string vector_root;
  real period_ns;
  int unsigned seed;
  bit random_stalls;
  bit late_source;
  int high_ps;
  int low_ps;
  int unsigned random_state;

  // Vectors
  logic [199:0] stimulus[$];
  logic [199:0] expected[$];
  int line_record[$];
  int line_word[$];
  int record_first_line[$];
  int record_words[$];
  int record_first_beat[$];
  int record_last_data_beat[$];
  int record_status_beat[$];
  int beat_record[$];
  int record_count;
  bit case_stall_free[$];
  int total_gap;
  int cycle_limit;

  // Pass state
  int cycle;
  int failures;
  int pass_count;
  bit powered;
  bit reset_low_before;
  int beat_index;
  bit packet_open;
  bit packet_record;
  bit flushing;
  int flushing_record;
  int record_accept_cycle[$];
  bit record_late[$];
  int record_label[$];
  int records_started;
  int last_beat_cycle;
  logic [193:0] last_beat;
  int last_data_beat_cycle;
  int last_data_beat_record;
  int reference_latency;
  int reference_label;
  int latency_count;
  int stalled_count;
  int workload_record;
  int idle_cycles;

  // Events of the last cycle
  int accepted_line_now;
  int status_record_now;

  // Source state
  logic next_rst_n;
  logic [127:0] next_tdata;
  logic next_tuser;
  logic next_tlast;
  logic next_tvalid;
  int source_line;
  bit source_offering;
  int source_countdown;
  bit source_paused;
  int pause_after_line;
  bit source_frozen;

  // Failure report
  task automatic fail(string message);
    failures++;
    $display("BENCH FAIL: %s (cycle %0d, %0.3f ns)", message, cycle, $realtime);
    if (failures >= FAILURE_LIMIT) begin
      $display("BENCH FAIL: stopping after %0d failures", failures);
      $finish;
    end
  endtask

  // Stop at once, and never report a pass if the simulator runs on to the next wait
  task automatic abort(string message);
    failures++;
    $display("BENCH FAIL: %s (cycle %0d, %0.3f ns)", message, cycle, $realtime);
    $finish;
  endtask

  // Pseudo-random stalls
  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_extra_gap();
    int unsigned draw;
    draw = next_random() % 64;
    if (draw < 16)
      return 1 + int'(next_random() % 40);
    if (draw == 16)
      return 100 + int'(next_random() % 300);
    return 0;
  endfunction

  // Read options
  task automatic read_options();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.937;
    if (!$value$plusargs("vectors=%s", vector_root))
      vector_root = "tests/cases/vectors";
    if (!$value$plusargs("case=%s", case_name)) begin
      if (test_name == "reset_mid" || test_name == "reset_edges")
        case_name = "reset";
      else
        case_name = test_name;
    end
    random_stalls = $value$plusargs("seed=%d", seed);
    late_source = $test$plusargs("late");
    random_state = 32'h9e37_79b9 ^ (seed * 32'h0101_0101);
    high_ps = int'(period_ns * 500.0);
    low_ps = int'(period_ns * 1000.0) - high_ps;
    if (high_ps < 1 || low_ps < 1)
      abort($sformatf("clock period %f ns is too short", period_ns));
    $display("test %s, case %s, period %0.3f ns", test_name, case_name, period_ns);
    if (random_stalls)
      $display("source adds random stalls from seed %0d", seed);
    if (late_source)
      $display("source is one cycle late on every record word");
  endtask

  // Skip blank and comment lines
  function automatic bit is_data_line(string text);
    int i;
    i = 0;
    while (i < text.len() && (text[i] == " " || text[i] == "\t"))
      i++;
    if (i >= text.len() || text[i] == "\n" || text[i] == "\r")
      return 0;
    if (text[i] == "#")
      return 0;
    if (text[i] == "/" && i + 1 < text.len() && text[i + 1] == "/")
      return 0;
    return 1;
  endfunction

  // Read a vector file up to its end marker
  task automatic read_vectors(string path, int marker, ref logic [199:0] lines[$]);
    int fd;
    string text;
    logic [199:0] word;
    bit ended;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      abort($sformatf("cannot open %s", path));
      return;
    end
    ended = 0;
    while (!$feof(fd)) begin
      text = "";
      void'($fgets(text, fd));
      if (!is_data_line(text))
        continue;
      word = 200'd0;
      if ($sscanf(text, "%h", word) != 1 || ended) begin
        abort($sformatf("%s: unreadable line or a line after the end marker: %s", path, text));
        break;
      end
      if (word[marker])
        ended = 1;
      else
        lines.push_back(word);
    end
    $fclose(fd);
    if (!ended)
      abort($sformatf("%s has no end marker", path));
  endtask

  // Print the case description and keep its stall-free marks
  task automatic read_case(string path);
    int fd;
    string text;
    string key;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("case: no %s", path);
      return;
    end
    while (!$feof(fd)) begin
      text = "";
      void'($fgets(text, fd));
      if (!is_data_line(text))
        continue;
      $write("case: %s", text);
      key = "stall_free ";
      if (text.len() > key.len() && text.substr(0, key.len() - 1) == key)
        for (int i = key.len(); i < text.len(); i++)
          if (text[i] == "0" || text[i] == "1")
            case_stall_free.push_back(text[i] == "1");
    end
    $fclose(fd);
  endtask

  // Find packets and records
  task automatic index_vectors();
    bit open;
    bit is_record;
    int record;
    int word;
    int data_beats;
    open = 0;
    is_record = 0;
    record = -1;
    word = 0;
    total_gap = 0;
    foreach (stimulus[line]) begin
      total_gap += int'(stimulus[line][159:144]);
      if (!open) begin
        open = 1;
        is_record = !stimulus[line][128];
        word = 0;
        if (is_record) begin
          record++;
          record_first_line.push_back(line);
          record_words.push_back(0);
        end
      end
      line_record.push_back(is_record ? record : -1);
      line_word.push_back(word);
      if (is_record)
        record_words[record]++;
      word++;
      if (stimulus[line][129])
        open = 0;
    end
    record_count = record + 1;
    if (open || record_count == 0) begin
      abort("the stimulus holds no record or ends inside a packet");
      return;
    end

    record = 0;
    data_beats = 0;
    foreach (expected[beat]) begin
      if (record >= record_count) begin
        abort($sformatf("expected beat %0d follows the status word of the last record", beat));
        return;
      end
      beat_record.push_back(record);
      if (data_beats == 0 && !expected[beat][192])
        record_first_beat.push_back(beat);
      if (expected[beat][192]) begin
        if (!expected[beat][193] || data_beats != record_words[record]) begin
          abort($sformatf("record %0d has %0d words but %0d expected data beats before a status word", record,
                          record_words[record], data_beats));
          return;
        end
        record_status_beat.push_back(beat);
        record++;
        data_beats = 0;
      end else begin
        data_beats++;
        if (expected[beat][193] != (data_beats == record_words[record])) begin
          abort($sformatf("expected beat %0d has tlast %b as data word %0d of %0d", beat, expected[beat][193],
                          data_beats, record_words[record]));
          return;
        end
        if (expected[beat][193])
          record_last_data_beat.push_back(beat);
      end
    end
    if (record != record_count) begin
      abort($sformatf("the stimulus holds %0d records but the expected stream %0d status words",
                      record_count, record));
      return;
    end
    foreach (record_words[r]) begin
      record_accept_cycle.push_back(-1);
      record_late.push_back(0);
      record_label.push_back(-1);
    end

    workload_record = 0;
    foreach (record_words[r])
      if (record_words[r] > record_words[workload_record])
        workload_record = r;
    $display("vectors: %0d input words in %0d records, %0d output beats", stimulus.size(),
             record_count, expected.size());
  endtask

  // Forget the abandoned pass
  task automatic clear_pass();
    beat_index = 0;
    packet_open = 0;
    packet_record = 0;
    flushing = 0;
    last_beat_cycle = -2;
    last_data_beat_cycle = -1;
    last_data_beat_record = -1;
    foreach (record_accept_cycle[r]) begin
      record_accept_cycle[r] = -1;
      record_late[r] = 0;
      record_label[r] = -1;
    end
  endtask

  // Gap before a word
  function automatic int gap_before(int line);
    int gap;
    gap = int'(stimulus[line][159:144]);
    if (late_source && line_record[line] >= 0 && line_word[line] > 0 && gap < WORD_SAMPLES)
      gap = WORD_SAMPLES;
    if (random_stalls)
      gap += random_extra_gap();
    return gap;
  endfunction

  // Offer a word from the given cycle on
  task automatic offer(int line, int from_cycle);
    int record;
    int word;
    next_tdata = stimulus[line][127:0];
    next_tuser = stimulus[line][128];
    next_tlast = stimulus[line][129];
    next_tvalid = 1'b1;
    source_offering = 1;
    record = line_record[line];
    word = line_word[line];
    if (record >= 0 && word > 0 && record_accept_cycle[record] >= 0)
      if (from_cycle > record_accept_cycle[record] + WORD_SAMPLES * word)
        record_late[record] = 1;
  endtask

  // Offer the next word once its gap has passed
  task automatic step_source();
    if (source_frozen || source_offering)
      return;
    if (source_countdown > 0)
      source_countdown--;
    else if (!source_paused && source_line < stimulus.size())
      offer(source_line, cycle);
  endtask

  // Move past an accepted word
  task automatic release_word();
    if (source_frozen)
      return;
    next_tvalid = 1'b0;
    source_offering = 0;
    if (source_line == pause_after_line)
      source_paused = 1;
    source_line++;
    if (source_line < stimulus.size())
      source_countdown = gap_before(source_line);
  endtask

  // Take an accepted word
  task automatic take_word();
    int line;
    int record;
    line = source_line;
    accepted_line_now = line;
    if (!packet_open) begin
      packet_open = 1;
      packet_record = !stimulus[line][128];
    end
    record = line_record[line];
    if (packet_record && line_word[line] == 0) begin
      record_accept_cycle[record] = cycle;
      record_label[record] = records_started;
      records_started++;
      $display("record %0d: first word accepted at cycle %0d (%0d words)", record_label[record], cycle,
               record_words[record]);
    end
    if (stimulus[line][129]) begin
      packet_open = 0;
      if (packet_record) begin
        flushing = 1;
        flushing_record = record;
      end
    end
  endtask

  // Describe a beat
  function automatic string describe(logic [193:0] beat);
    string text;
    if (beat[192]) begin
      text = $sformatf("status taps");
      for (int k = 0; k < 8; k++)
        text = {text, $sformatf(" %0d", $signed(beat[20 * k +: 20]))};
      return {text, $sformatf(", error_count %0d, flags %b, tlast %b", beat[183:160], beat[187:184],
                              beat[193])};
    end
    text = "data";
    for (int i = 0; i < WORD_SAMPLES; i++)
      text = {text, $sformatf(" %0d", $signed(beat[12 * i +: 12]))};
    return {text, $sformatf(", tlast %b", beat[193])};
  endfunction

  // Measure latency at a record's first data beat
  task automatic measure_latency(int record);
    int latency;
    bit stalled;
    int line;
    latency = cycle - record_accept_cycle[record];
    $display("latency record %0d %0d", record_label[record], latency);
    latency_count++;
    stalled = record_late[record];
    line = source_line;
    if (line < stimulus.size() && line_record[line] == record && !source_offering)
      if (record_accept_cycle[record] + WORD_SAMPLES * line_word[line] < cycle)
        stalled = 1;
    if (stalled) begin
      stalled_count++;
      $display("record %0d: the source was late before its first output word", record_label[record]);
      if (!random_stalls && !late_source && !source_paused && record < case_stall_free.size())
        if (case_stall_free[record])
          fail($sformatf("record %0d is stall-free in case.txt but a word was offered late %s",
                         record_label[record], "(s_axis_tready low inside the record, or gaps read differently)"));
      return;
    end
    if (!random_stalls && !late_source)
      $display("FIGURE latency_cycles %0d", latency);
    if (reference_latency < 0) begin
      reference_latency = latency;
      reference_label = record_label[record];
    end else if (latency != reference_latency) begin
      fail($sformatf("latency of record %0d is %0d cycles, record %0d had %0d, with no input stall",
                     record_label[record], latency, reference_label, reference_latency));
    end
  endtask

  // Check an output beat
  task automatic check_beat();
    logic [193:0] got;
    logic [193:0] want;
    int record;
    got = {m_axis_tlast, m_axis_tuser, m_axis_tdata};
    if (beat_index >= expected.size()) begin
      fail($sformatf("extra beat after all %0d expected beats: %s", expected.size(), describe(got)));
      return;
    end
    want = expected[beat_index][193:0];
    record = beat_record[beat_index];

    // Allow a status flag that slower sources avoid
    if ((random_stalls || late_source) && want[192] && want[RATE_EXCEEDED_BIT])
      got[RATE_EXCEEDED_BIT] = 1'b1;

    if (record_accept_cycle[record] < 0)
      fail($sformatf("beat %0d, of the case's record %0d, presented before that record's first word was accepted",
                     beat_index, record));
    if (last_beat_cycle == cycle - 1 && got === last_beat)
      if (beat_index == 0 || expected[beat_index][193:0] !== expected[beat_index - 1][193:0])
        fail($sformatf("beat %0d repeats the beat of the cycle before", beat_index));
    if (!got[192] && last_data_beat_record == record && cycle - last_data_beat_cycle < WORD_SAMPLES)
      fail($sformatf("data beats %0d cycles apart, closer than one word of samples",
                     cycle - last_data_beat_cycle));
    if (got[192] && want[192] && (last_data_beat_record != record || last_data_beat_cycle != cycle - 1))
      fail($sformatf("status word of record %0d presented %0d cycles after its last data word, not in the next cycle",
                     record_label[record], cycle - last_data_beat_cycle));
    if (got !== want) begin
      fail($sformatf("beat %0d (record %0d) differs", beat_index, record_label[record]));
      $display("  got      %s", describe(got));
      $display("  expected %s", describe(want));
    end

    if (beat_index == record_first_beat[record])
      measure_latency(record);
    if (test_name == "workload" && !random_stalls && !late_source && record == workload_record &&
        beat_index == record_last_data_beat[record]) begin
      $display("FIGURE record_cycles %0d", cycle - record_accept_cycle[record]);
      $display("FIGURE record_samples %0d", WORD_SAMPLES * record_words[record]);
      if (record_late[record])
        $display("record %0d: the source was late during the workload record", record_label[record]);
    end
    if (want[192]) begin
      status_record_now = record;
      if (flushing && flushing_record == record)
        flushing = 0;
      $display("record %0d: %0d data words and the status word checked at cycle %0d", record_label[record],
               record_words[record], cycle);
    end else begin
      last_data_beat_cycle = cycle;
      last_data_beat_record = record;
    end
    last_beat_cycle = cycle;
    last_beat = got;
    beat_index++;
  endtask

  // Sample one cycle at the falling edge and drive the next rising edge
  task automatic tick();
    logic ready;
    bit accepted;
    bit beat;
    @(negedge clk);
    cycle++;
    accepted_line_now = -1;
    status_record_now = -1;
    ready = s_axis_tready;
    accepted = 0;
    beat = 0;

    // Check the cycle after reset
    if (reset_low_before) begin
      if (ready !== 1'b0)
        fail($sformatf("s_axis_tready is %b in the cycle after a cycle with rst_n low", ready));
      if (m_axis_tvalid !== 1'b0)
        fail($sformatf("m_axis_tvalid is %b in the cycle after a cycle with rst_n low", m_axis_tvalid));
    end else if (powered) begin
      if ($isunknown(ready))
        fail("s_axis_tready is unknown");
      if ($isunknown(m_axis_tvalid))
        fail("m_axis_tvalid is unknown");
    end

    // Check the flush
    if (flushing && ready !== 1'b0)
      fail($sformatf("s_axis_tready is %b before record %0d's status word was presented", ready,
                     record_label[flushing_record]));

    // Output beat
    if (powered && m_axis_tvalid === 1'b1) begin
      beat = 1;
      check_beat();
    end

    // Drive the inputs of this cycle
    step_source();
    rst_n = next_rst_n;
    s_axis_tdata = next_tdata;
    s_axis_tuser = next_tuser;
    s_axis_tlast = next_tlast;
    s_axis_tvalid = next_tvalid;

    // Input word taken at the next rising edge
    if (powered && s_axis_tvalid && ready === 1'b1) begin
      accepted = 1;
      if (rst_n) begin
        take_word();
        release_word();
      end else begin
        $display("reset: word of line %0d taken in the first reset cycle and discarded", source_line);
      end
    end

    // Watch for progress
    if (accepted || beat || !rst_n || source_paused || source_frozen)
      idle_cycles = 0;
    else if (!source_offering && source_countdown > 0)
      idle_cycles = 0;
    else
      idle_cycles++;
    if (idle_cycles > PROGRESS_LIMIT) begin
      if (beat_index < expected.size())
        abort($sformatf("beat %0d of %0d (record %0d) missing after %0d cycles without progress", beat_index,
                        expected.size(), beat_record[beat_index], idle_cycles));
      else
        abort($sformatf("word on line %0d not accepted after %0d cycles", source_line, idle_cycles));
    end
    if (cycle > cycle_limit)
      abort($sformatf("watchdog: run exceeded %0d cycles", cycle_limit));

    // Follow reset
    if (!rst_n) begin
      powered = 1;
      clear_pass();
    end
    reset_low_before = !rst_n;
  endtask

  // Start a pass of the stimulus
  task automatic start_pass(int line);
    pass_count++;
    $display("pass %0d: source starts at line %0d in cycle %0d", pass_count, line, cycle + 1);
    source_line = line;
    source_countdown = 0;
    source_paused = 0;
    pause_after_line = -1;
    source_frozen = 0;
    offer(line, cycle + 1);
  endtask

  // Apply a reset from the next cycle on
  task automatic apply_reset(int cycles, bit hold_valid, int restart_line, string what);
    $display("reset: %s, %0d cycles from cycle %0d", what, cycles, cycle + 1);
    source_frozen = 1;
    next_rst_n = 1'b0;
    if (hold_valid) begin
      if (!source_offering && source_line < stimulus.size())
        offer(source_line, cycle + 1);
    end else begin
      next_tvalid = 1'b0;
      source_offering = 0;
    end
    tick();

    // Offer the new pass's first word during reset
    if (hold_valid)
      offer(restart_line, cycle + 1);
    for (int i = 1; i < cycles; i++)
      tick();
    next_rst_n = 1'b1;
    start_pass(restart_line);
  endtask

  // Wait for events
  task automatic pause_after(int line);
    pause_after_line = line;
    wait_for_line(line);
  endtask

  task automatic wait_for_line(int line);
    do
      tick();
    while (accepted_line_now != line);
  endtask

  task automatic wait_for_status(int record);
    do
      tick();
    while (status_record_now != record);
  endtask

  task automatic wait_for_beat(int beat);
    while (beat_index <= beat)
      tick();
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles)
      tick();
  endtask

  task automatic wait_for_ready();
    int count;
    count = 0;
    while (s_axis_tready !== 1'b1) begin
      tick();
      count++;
      if (count > PROGRESS_LIMIT)
        abort("s_axis_tready stayed low after a record");
    end
  endtask

  // Run the pass to its end
  task automatic finish_pass();
    while (source_line < stimulus.size() || beat_index < expected.size())
      tick();
    $display("all %0d beats checked at cycle %0d, watching the idle block", expected.size(), cycle);
    wait_cycles(IDLE_CHECK_CYCLES);
    if (s_axis_tready !== 1'b1)
      fail($sformatf("s_axis_tready is %b %0d cycles after the last status word", s_axis_tready,
                     IDLE_CHECK_CYCLES));
  endtask

  // Replay start after a short reset
  function automatic int record_replay_line();
    for (int line = 0; line < record_first_line[0]; line++)
      if (!stimulus[line][128] || stimulus[line][127:120] != 8'h02 || stimulus[line][119:118] != 2'b00)
        return 0;
    return record_first_line[0];
  endfunction

  // Resets during traffic
  task automatic run_reset_mid();
    int target;
    int line;
    target = record_count > 1 ? 1 : 0;
    line = record_first_line[target] + record_words[target] / 2;

    wait_for_line(line);
    apply_reset(5, 0, 0, "during a record with words flowing");

    pause_after(line);
    wait_cycles(60);
    apply_reset(12, 0, 0, "during a record with the source stalled");

    pause_after(record_first_line[0] + record_words[0] - 1);
    wait_for_status(0);
    wait_for_ready();
    wait_cycles(20);
    apply_reset(10, 0, 0, "between records with the block idle");

    pause_after(record_first_line[0] + record_words[0] - 1);
    wait_for_beat(record_first_beat[0] + record_words[0] / 2);
    apply_reset(4, 0, 0, "while the first record's data words are presented");
  endtask

  // Resets at the edges of the handshake
  task automatic run_reset_edges();
    int target;
    int line;
    int replay;
    target = record_count > 1 ? 1 : 0;
    line = record_first_line[target] + record_words[target] / 2;

    wait_for_line(line);
    apply_reset(8, 1, 0, "during a record with the source holding tvalid");

    // Reset before the first data word, at most 100 cycles into the flush
    wait_for_line(record_first_line[0] + record_words[0] - 1);
    for (int i = 0; i < 100 && beat_index <= record_first_beat[0]; i++)
      tick();
    apply_reset(6, 1, 0, "during the flush with the source holding tvalid");

    wait_for_beat(record_first_beat[0] + record_words[0] / 2);
    apply_reset(3, 1, 0, "while data words are presented, with the source holding tvalid");

    // Replay from the first record word, which only response writes may precede
    wait_for_line(line);
    replay = record_replay_line();
    if (stimulus[replay][128])
      fail("packets before the first record hold more than response writes, so no record word can follow the pulse");
    else
      $display("reset: the pulse replays from line %0d, the first record word", replay);
    apply_reset(1, 0, replay, "one-cycle pulse during a record");

    wait_for_line(line);
    apply_reset(30, 0, 0, "long reset during a record");
  endtask

  // Main sequence
  initial begin
    cycle = 0;
    failures = 0;
    pass_count = 0;
    powered = 0;
    reset_low_before = 0;
    records_started = 0;
    reference_latency = -1;
    reference_label = -1;
    latency_count = 0;
    stalled_count = 0;
    idle_cycles = 0;
    accepted_line_now = -1;
    status_record_now = -1;
    source_line = 0;
    source_offering = 0;
    source_countdown = 0;
    source_paused = 0;
    pause_after_line = -1;
    source_frozen = 1;
    seed = 0;

    read_options();
    read_case({vector_root, "/", case_name, "/case.txt"});
    read_vectors({vector_root, "/", case_name, "/stimulus.hex"}, 130, stimulus);
    read_vectors({vector_root, "/", case_name, "/expected.hex"}, 194, expected);
    if (failures == 0)
      index_vectors();
    clear_pass();
    cycle_limit = 6 * (total_gap + 64 * stimulus.size() + 20000);
    if (random_stalls || late_source)
      cycle_limit *= 4;

    // Start the clock in reset
    rst_n = 1'b0;
    next_rst_n = 1'b0;
    next_tdata = 128'd0;
    next_tuser = 1'b0;
    next_tlast = 1'b0;
    next_tvalid = 1'b0;
    fork
      forever begin
        #(high_ps * 1ps) clk = 1'b1;
        #(low_ps * 1ps) clk = 1'b0;
      end
    join_none

    // Release reset and play the stimulus
    wait_cycles(POWER_UP_RESET_CYCLES);
    next_rst_n = 1'b1;
    start_pass(0);
    if (test_name == "reset_mid")
      run_reset_mid();
    else if (test_name == "reset_edges")
      run_reset_edges();
    finish_pass();

    $display("summary: %0d passes, %0d records started, %0d latencies (%0d after a late source), %0d cycles",
             pass_count, records_started, latency_count, stalled_count, cycle);
    if (reference_latency >= 0)
      $display("latency with no input stall: %0d cycles", reference_latency);
    if (failures > 0)
      $display("BENCH FAIL: %0d failures", failures);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
