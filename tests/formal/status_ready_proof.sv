// Status-ready mutant proof

module status_ready_proof (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid
);

  import jaconet_pkg::*;

  // Advancing cycles from a sample at the framer to the same sample at the DFE input
  localparam int OFFSET = 256 / 2 + 2 * fft_latency(256) + SPECTRAL_LATENCY + OVERLAP_LATENCY;

  logic         s_axis_tready;
  logic [191:0] m_axis_tdata;
  logic         m_axis_tuser;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic [7:0]   scan_out;

  logic         mutant_next;
  logic         mutant_ready;
  logic         mutant_requested;
  logic         mutant_due;
  logic         mutant_load;

  logic [3:0]   stepped;
  logic [3:0]   advanced;
  logic [3:0]   start_stepped;
  logic [3:0]   since_start;

  // Hold scan_en low, as in functional operation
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
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // Model the mutant's status_ready and status_requested beside the design
  // Mutant 97 inverts 'advance & final_4' outside reset. Nothing but the status
  // request reads these two registers, so the mutant and the design stay in the
  // same state for as long as their status loads agree. SILENT_STATUS models a
  // status_ready stuck at 0 instead, a mutant that the outputs do show.
`ifdef SILENT_STATUS
  assign mutant_next = 1'b0;
`else
  assign mutant_next = ~(dut.u_dfe.advance & dut.u_dfe.final_4);
`endif

  always_ff @(posedge clk) begin
    if (!dut.u_dfe.reset_n) begin
      mutant_ready <= 1'b0;
    end else begin
      mutant_ready <= mutant_next;
    end
  end

  assign mutant_due = (mutant_requested | mutant_ready)
                    & (dut.u_stream_out.data_finished | dut.u_stream_out.last_beat);
  assign mutant_load = mutant_due & ~dut.u_stream_out.word_complete;

  always_ff @(posedge clk) begin
    if (!dut.u_stream_out.reset_n) begin
      mutant_requested <= 1'b0;
    end else if (mutant_load) begin
      mutant_requested <= 1'b0;
    end else begin
      mutant_requested <= mutant_requested | mutant_ready;
    end
  end

  // Compare the status loads in every cycle
  always_comb begin
    assert (mutant_load == dut.u_stream_out.status_load);
  end

  // Count steps and advancing cycles modulo 16
  always_ff @(posedge clk) begin
    stepped <= stepped + 4'(dut.u_record_control.advance_next);
    advanced <= advanced + 4'(dut.u_record_control.advance);
    if (dut.u_record_control.reset_n & dut.u_record_control.record_start) begin
      start_stepped <= stepped;
    end
  end

  assign since_start = advanced - start_stepped;

  // Relate the counters of a record to its start
  // These are the invariants that the proof needs beside the comparison. A
  // record has 16 samples a word, so its last sample reaches the DFE input
  // 15 advancing cycles, modulo 16, after its first, and every UI is whole.
  always_comb begin
    assert (stepped == advanced + 4'(dut.u_record_control.advance));
    if (dut.u_record_control.state == 2'd1) begin
      assert (dut.u_framer.index == stepped - start_stepped);
    end
    if (dut.u_record_control.lead_active) begin
      assert (dut.u_record_control.lead_count[3:0] == since_start);
    end
    if (dut.u_record_control.tail_active) begin
      assert (dut.u_record_control.tail_count[3:0] == since_start + 4'd1);
    end
    if (dut.u_record_control.dfe_first) begin
      assert (since_start == 4'(OFFSET));
    end
    if (dut.u_record_control.dfe_last) begin
      assert (since_start == 4'(OFFSET + 15));
    end
    if (dut.u_dfe.valid_1) begin
      assert (dut.u_dfe.index_1 == 2'(since_start - 4'(OFFSET + 1)));
    end
    if (dut.u_dfe.valid_2) begin
      assert (dut.u_dfe.index_2 == 2'(since_start - 4'(OFFSET + 2)));
    end
    if (dut.u_dfe.valid_3) begin
      assert (dut.u_dfe.index_3 == 2'(since_start - 4'(OFFSET + 3)));
    end
    if (dut.u_dfe.valid_4) begin
      assert (dut.u_dfe.index_4 == 2'(since_start - 4'(OFFSET + 4)));
    end
    if (dut.u_dfe.valid_5) begin
      assert (dut.u_dfe.index_5 == 2'(since_start - 4'(OFFSET + 5)));
    end
  end

  // Offer one-word records back to back for the bounded run
`ifdef SILENT_STATUS
  always_comb begin
    assume (rst_n);
    assume (s_axis_tvalid && !s_axis_tuser && s_axis_tlast);
  end
`endif

endmodule
