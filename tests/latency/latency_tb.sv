// Latency testbench at other lengths
`timescale 1ns / 1ps

module latency_tb #(
  parameter int LENGTH = 128
);

  localparam int WORD_SAMPLES = 16;
  localparam int RESET_CYCLES = 8;
  localparam int PROGRESS_LIMIT = 5000;
  localparam int IDLE_CHECK_CYCLES = 500;
  localparam int FAILURE_LIMIT = 10;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [127:0] s_axis_tdata = 128'd0;
  logic s_axis_tuser = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [191:0] m_axis_tdata;
  logic m_axis_tuser;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic [7:0] scan_out;

  jaconet_eq #(
    .LENGTH (LENGTH)
  ) dut (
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
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  always #0.5 clk = ~clk;

  // Vectors
  string case_path;
  int bound;
  logic [199:0] stimulus[$];
  logic [199:0] expected[$];
  bit case_stall_free[$];
  int case_length;
  int line_record[$];
  int line_word[$];
  int record_words[$];
  int beat_record[$];
  bit beat_first[$];

  // Run state
  int cycle;
  int failures;
  int source_line;
  int countdown;
  bit offering;
  int offer_cycle;
  int beat_index;
  int idle_cycles;
  int record_accept[$];
  bit record_late[$];
  int reference_latency;
  int reference_record;
  int measured;
  bit finished;

  task automatic fail(string message);
    failures++;
    $display("latency_tb: FAIL %s (cycle %0d)", message, cycle);
    if (failures >= FAILURE_LIMIT) begin
      $display("latency_tb: stopping after %0d failures", failures);
      finish_run();
    end
  endtask

  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    if (failures == 0)
      $display("LATENCY PASS length %0d", LENGTH);
    else
      $display("LATENCY FAIL length %0d: %0d failures", LENGTH, failures);
    $finish;
  endtask

  // Skip blank and comment lines
  function automatic bit is_data_line(string text);
    int i;
    i = 0;
    while (i < text.len() && (text[i] == " " || text[i] == "\t"))
      i++;
    if (i >= text.len() || text[i] == "\n" || text[i] == "\r" || text[i] == "#")
      return 0;
    if (text[i] == "/" && i + 1 < text.len() && text[i + 1] == "/")
      return 0;
    return 1;
  endfunction

  // Read a hex file up to its end marker
  task automatic read_hex(string path, int marker, ref logic [199:0] lines[$]);
    int fd;
    string text;
    logic [199:0] word;
    bit ended;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      finish_run();
    end
    ended = 0;
    while (!$feof(fd)) begin
      text = "";
      void'($fgets(text, fd));
      if (!is_data_line(text))
        continue;
      word = 200'd0;
      if (ended || $sscanf(text, "%h", word) != 1) begin
        fail($sformatf("%s: unreadable line or a line after the end marker", path));
        break;
      end
      if (word[marker])
        ended = 1;
      else
        lines.push_back(word);
    end
    $fclose(fd);
    if (!ended)
      fail($sformatf("%s has no end marker", path));
    $display("latency_tb: %0d lines from %s", lines.size(), path);
  endtask

  // Read the length and the stall-free marks
  task automatic read_case(string path);
    int fd;
    string text;
    string key;
    int value;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      finish_run();
    end
    case_length = 0;
    while (!$feof(fd)) begin
      text = "";
      void'($fgets(text, fd));
      if (!is_data_line(text))
        continue;
      if ($sscanf(text, "length %d", value) == 1)
        case_length = value;
      key = "stall_free ";
      if (text.len() > key.len() && text.substr(0, key.len() - 1) == key)
        for (int i = key.len(); i < text.len(); i++)
          if (text[i] == "0" || text[i] == "1")
            case_stall_free.push_back(text[i] == "1");
    end
    $fclose(fd);
    if (case_length != LENGTH)
      fail($sformatf("%s is for length %0d, the design is built for %0d", path, case_length, LENGTH));
  endtask

  // Find records in the stimulus and their beats in the expected stream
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
    foreach (stimulus[line]) begin
      if (!open) begin
        open = 1;
        is_record = !stimulus[line][128];
        word = 0;
        if (is_record) begin
          record++;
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
    if (open || record < 0)
      fail("the stimulus holds no record or ends inside a packet");

    record = 0;
    data_beats = 0;
    foreach (expected[beat]) begin
      beat_record.push_back(record);
      beat_first.push_back(data_beats == 0 && !expected[beat][192]);
      if (expected[beat][192]) begin
        record++;
        data_beats = 0;
      end else begin
        data_beats++;
      end
    end
    if (record != record_words.size())
      fail($sformatf("the stimulus holds %0d records but the expected stream %0d status words",
                     record_words.size(), record));
    foreach (record_words[r]) begin
      record_accept.push_back(-1);
      record_late.push_back(0);
    end
    $display("latency_tb: %0d records, %0d output beats expected", record_words.size(), expected.size());
  endtask

  // Measure at a record's first data beat
  task automatic measure(int record);
    int latency;
    int line;
    bit stall_free;
    latency = cycle - record_accept[record];
    measured++;
    $display("latency length %0d record %0d %0d", LENGTH, record, latency);

    // Count a word that is still waiting for its gap as late
    stall_free = !record_late[record];
    line = source_line;
    if (line < stimulus.size() && line_record[line] == record && !offering)
      if (record_accept[record] + WORD_SAMPLES * line_word[line] < cycle)
        stall_free = 0;

    if (!stall_free) begin
      $display("latency_tb: record %0d had a late source word, latency not compared", record);
      if (record < case_stall_free.size() && case_stall_free[record])
        fail($sformatf("record %0d is stall-free in case.txt but a word was offered late", record));
      return;
    end
    if (latency > bound)
      fail($sformatf("record %0d latency %0d cycles exceeds the bound of %0d", record, latency, bound));
    if (reference_latency < 0) begin
      reference_latency = latency;
      reference_record = record;
    end else if (latency != reference_latency) begin
      fail($sformatf("record %0d latency %0d cycles differs from record %0d (%0d)", record, latency,
                     reference_record, reference_latency));
    end
  endtask

  // Compare a beat with the expected stream
  task automatic check_beat();
    logic [193:0] got;
    logic [193:0] want;
    int record;
    got = {m_axis_tlast, m_axis_tuser, m_axis_tdata};
    if (beat_index >= expected.size()) begin
      fail($sformatf("extra beat %0d after the expected stream", beat_index));
      return;
    end
    want = expected[beat_index][193:0];
    record = beat_record[beat_index];
    if (record_accept[record] < 0)
      fail($sformatf("beat %0d presented before record %0d was accepted", beat_index, record));
    if (got !== want) begin
      fail($sformatf("beat %0d of record %0d differs", beat_index, record));
      $display("latency_tb:   got      %h", got);
      $display("latency_tb:   expected %h", want);
    end
    if (beat_first[beat_index] && record_accept[record] >= 0)
      measure(record);
    if (want[192])
      $display("latency_tb: record %0d and its status word checked at cycle %0d", record, cycle);
    beat_index++;
  endtask

  // Offer the next word after its gap
  task automatic step_source();
    int record;
    int word;
    if (offering)
      return;
    s_axis_tvalid = 1'b0;
    if (source_line >= stimulus.size())
      return;
    if (countdown > 0) begin
      countdown--;
      return;
    end
    s_axis_tdata = stimulus[source_line][127:0];
    s_axis_tuser = stimulus[source_line][128];
    s_axis_tlast = stimulus[source_line][129];
    s_axis_tvalid = 1'b1;
    offering = 1;
    offer_cycle = cycle;
    record = line_record[source_line];
    word = line_word[source_line];
    if (record >= 0 && word > 0 && offer_cycle > record_accept[record] + WORD_SAMPLES * word)
      record_late[record] = 1;
  endtask

  // Take the word at the next rising edge, and drop tvalid a cycle later
  task automatic take_word();
    int record;
    record = line_record[source_line];
    if (record >= 0 && line_word[source_line] == 0) begin
      record_accept[record] = cycle;
      $display("latency_tb: record %0d first word accepted at cycle %0d (%0d words)", record, cycle,
               record_words[record]);
    end
    offering = 0;
    source_line++;
    if (source_line < stimulus.size())
      countdown = int'(stimulus[source_line][159:144]);
  endtask

  // Sample at the falling edge and drive the next rising edge
  task automatic tick();
    logic ready;
    bit progress;
    @(negedge clk);
    cycle++;
    progress = 0;
    ready = s_axis_tready;
    if ($isunknown(ready))
      fail("s_axis_tready is unknown");
    if ($isunknown(m_axis_tvalid))
      fail("m_axis_tvalid is unknown");

    if (m_axis_tvalid === 1'b1) begin
      check_beat();
      progress = 1;
    end

    step_source();
    if (offering && ready === 1'b1) begin
      take_word();
      progress = 1;
    end

    if (progress || (!offering && countdown > 0))
      idle_cycles = 0;
    else
      idle_cycles++;
    if (idle_cycles > PROGRESS_LIMIT) begin
      fail($sformatf("no progress for %0d cycles at line %0d and beat %0d", idle_cycles, source_line,
                     beat_index));
      finish_run();
    end
  endtask

  // Main sequence
  initial begin
    cycle = 0;
    failures = 0;
    source_line = 0;
    countdown = 0;
    offering = 0;
    beat_index = 0;
    idle_cycles = 0;
    reference_latency = -1;
    reference_record = -1;
    measured = 0;
    finished = 0;

    if (!$value$plusargs("vectors=%s", case_path))
      case_path = $sformatf("tests/cases/vectors/length%0d", LENGTH);
    if (!$value$plusargs("bound=%d", bound))
      bound = 848 * LENGTH / 256;
    $display("latency_tb: length %0d, vectors %s, bound %0d cycles", LENGTH, case_path, bound);
    read_case({case_path, "/case.txt"});
    read_hex({case_path, "/stimulus.hex"}, 130, stimulus);
    read_hex({case_path, "/expected.hex"}, 194, expected);
    index_vectors();
    if (failures > 0)
      finish_run();

    // Hold reset, then play the stimulus
    repeat (RESET_CYCLES)
      @(negedge clk);
    rst_n = 1'b1;
    while (source_line < stimulus.size() || beat_index < expected.size())
      tick();
    repeat (IDLE_CHECK_CYCLES)
      tick();

    if (s_axis_tready !== 1'b1)
      fail("s_axis_tready is not high after the last status word");
    if (measured != record_words.size())
      fail($sformatf("%0d of %0d records measured", measured, record_words.size()));
    if (reference_latency < 0)
      fail("no stall-free record");
    else
      $display("latency_tb: stall-free latency %0d cycles at length %0d, bound %0d", reference_latency,
               LENGTH, bound);
    finish_run();
  end

endmodule
