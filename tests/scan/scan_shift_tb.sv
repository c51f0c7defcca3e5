// Scan shift testbench
`timescale 1ns/10ps

module scan_shift_tb;

  localparam real PERIOD = 10.0;
  localparam int MOST_CYCLES = 16384;
  localparam int FUNCTIONAL_CYCLES = 4;

  // Settling time of scan_en
  // The implementation constraints give paths from scan_en ten 937 ps periods
  // from the edge that launches a change, less its 470 ps input delay, so a
  // rising edge of clk sooner than this after a change sees some flops
  // shifting and others capturing.
  localparam int SETTLE_PS = 10 * 937 - 470;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         scan_en;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;
  logic [127:0] s_axis_tdata;
  logic         s_axis_tuser;
  logic         s_axis_tlast;
  logic         s_axis_tvalid;
  wire          s_axis_tready;
  wire  [191:0] m_axis_tdata;
  wire          m_axis_tuser;
  wire          m_axis_tlast;
  wire          m_axis_tvalid;

  jaconet_eq dut (.*);

  `include "scan_map.svh"

  logic [7:0] sent [MOST_CYCLES];
  int         cycles;
  int         seed;
  int         out_errors [8];
  int         out_checked [8];
  int         flop_errors [8];
  int         write_errors;
  int         failures;
  string      parity;
  real        scan_en_delay;
  realtime    scan_en_changed;
  logic       scan_en_moved = 1'b0;
  int         settle_ps;

  // Shift at 100 MHz
  // Start the clock one period late, so that the first rising edge comes
  // 15 ns after scan_en is first driven.
  initial begin
    #(PERIOD);
    forever #(PERIOD / 2) clk = ~clk;
  end

  // Hold scan_en to its protocol
  always @(scan_en) begin
    scan_en_changed = $realtime;
    scan_en_moved = 1'b1;
  end

  always @(posedge clk) begin
    if (scan_en !== 1'b0 && scan_en !== 1'b1) begin
      $display("scan_shift: scan_en is %b at the rising edge of clk at %0t", scan_en, $realtime);
      $display("SCAN FAIL");
      $finish;
    end
    if (scan_en_moved) begin
      settle_ps = int'(($realtime - scan_en_changed) * 1000.0);
      if (settle_ps < SETTLE_PS) begin
        $display("scan_shift: scan_en changed %0d ps before the rising edge of clk at %0t, less than the %0d ps it needs to settle",
                 settle_ps, $realtime, SETTLE_PS);
        $display("SCAN FAIL");
        $finish;
      end
      scan_en_moved = 1'b0;
    end
  end

  // Change scan_en after a rising edge
  task automatic set_scan_en(logic value);
    @(posedge clk);
    #(scan_en_delay);
    scan_en = value;
    $display("scan_shift: scan_en %b at %0t", value, $realtime);
  endtask

  // Count every write enable that a macro sees during the shift
  always @(posedge clk) begin
    if (scan_en === 1'b1) begin
      for (int i = 0; i < MACROS; i++) begin
        if (macro_write[i] !== 1'b0) begin
          if (write_errors < 10) begin
            $display("scan_shift: write enable %b on %s at %0t", macro_write[i], macro_name(i), $realtime);
          end
          write_errors++;
        end
      end
    end
  end

  // Check what a chain delivers at its output
  // A chain of L flops returns the bit sent in cycle k in cycle k + L, inverted when L is odd.
  task automatic check_outputs(int k);
    int   length;
    logic expected;

    for (int chain = 0; chain < CHAINS; chain++) begin
      length = chain_length(chain);
      if (k >= length) begin
        expected = sent[k - length][chain] ^ length[0];
        out_checked[chain]++;
        if (scan_out[chain] !== expected) begin
          if (out_errors[chain] < 5) begin
            $display("scan_shift: chain %0d, cycle %0d: scan_out %b, expected %b", chain, k, scan_out[chain], expected);
          end
          out_errors[chain]++;
        end
      end
    end
  endtask

  // Check every flop against its place in the chain file
  // The flop at position p holds the bit sent p + 1 cycles ago, inverted when p is even.
  task automatic check_flops(int k);
    int   index;
    logic expected;

    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < chain_length(chain) && position < k; position++) begin
        index = chain_start(chain) + position;
        expected = sent[k - 1 - position][chain] ^ !position[0];
        if (flop_state[index] !== expected) begin
          if (flop_errors[chain] < 5) begin
            $display("scan_shift: chain %0d, cycle %0d: flop at position %0d (%s) holds %b, expected %b",
                     chain, k, position, flop_name(index), flop_state[index], expected);
          end
          flop_errors[chain]++;
        end
      end
    end
  endtask

  // Drive the functional inputs at random
  task automatic scramble_inputs();
    rst_n = 1'($urandom);
    s_axis_tdata = {$urandom, $urandom, $urandom, $urandom};
    s_axis_tuser = 1'($urandom);
    s_axis_tlast = 1'($urandom);
    s_axis_tvalid = 1'($urandom);
  endtask

  initial begin
    $timeformat(-9, 2, " ns", 0);
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = LONGEST + 512;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("scan_en_delay_ns=%f", scan_en_delay)) begin
      scan_en_delay = 0.5;
    end
    if (scan_en_delay <= 0.0 || scan_en_delay >= PERIOD / 2) begin
      $display("scan_shift: scan_en must change between a rising and the next falling edge of clk, not %0.3f ns after the rising edge",
               scan_en_delay);
      $display("SCAN FAIL");
      $finish;
    end
    if (cycles > MOST_CYCLES || cycles <= LONGEST) begin
      $display("scan_shift: %0d cycles do not fit chains of up to %0d flops", cycles, LONGEST);
      $display("SCAN FAIL");
      $finish;
    end
    void'($urandom(seed));
    $display("scan_shift: %0d chains, %0d flops, %0d macros, shifting %0d cycles at 100 MHz from unknown flop states",
             CHAINS, FLOPS, MACROS, cycles);
    $fflush();

    // Start in functional operation
    scan_en = 1'b0;
    scan_in = 8'($urandom);
    scramble_inputs();
    for (int k = 0; k < FUNCTIONAL_CYCLES; k++) begin
      @(negedge clk);
      scan_in = 8'($urandom);
      scramble_inputs();
    end

    // Enter the shift
    set_scan_en(1'b1);
    @(negedge clk);

    // Shift a random sequence into every chain at once
    // Inputs change on the falling edge, and the state left by the last rising edge is checked there.
    scan_in = 8'($urandom);
    sent[0] = scan_in;
    scramble_inputs();
    for (int k = 1; k < cycles; k++) begin
      @(negedge clk);
      check_outputs(k);
      if (k % 16 == 0 || k == cycles - 1) begin
        check_flops(k);
      end
      scan_in = 8'($urandom);
      sent[k] = scan_in;
      scramble_inputs();
      if (k % 256 == 0) begin
        $display("scan_shift: cycle %0d of %0d", k, cycles);
        $fflush();
      end
    end

    // Leave the shift and capture once
    set_scan_en(1'b0);
    @(posedge clk);
    @(negedge clk);

    // Report each chain
    failures = write_errors;
    for (int chain = 0; chain < CHAINS; chain++) begin
      parity = chain_length(chain) % 2 == 1 ? "inverted" : "not inverted";
      $display("scan_shift: chain %0d, %0d flops, %0d bits checked at scan_out after %0d cycles, %s, %0d output errors, %0d flop errors",
               chain, chain_length(chain), out_checked[chain], chain_length(chain), parity, out_errors[chain], flop_errors[chain]);
      failures += out_errors[chain] + flop_errors[chain];
      if (out_checked[chain] == 0) begin
        failures++;
      end
    end
    $display("scan_shift: %0d macro write enables seen with scan_en high", write_errors);
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
