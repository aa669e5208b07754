// Core side of the register block. Event pulses add into small counts that
// the report handshake carries to the fabric side, and each launch takes the
// counts and restarts them, so no event is counted twice. The engine figures
// travel in the same word, and the received configuration is held here with
// cfg_valid, which only a word received after the core reset sets.
module jade_regs_core #(
  parameter int NUM_ENGINES = 2,
  parameter int COUNT_BITS  = 8
) (
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         ev_frame_in,
  input  logic                         ev_frame_bad,
  input  logic                         ev_result_out,
  input  logic [NUM_ENGINES-1:0]       eng_cycles_valid,
  input  logic [NUM_ENGINES-1:0][15:0] eng_cycles,
  input  logic [NUM_ENGINES-1:0][3:0]  eng_turnaround_max,

  input  logic                         report_ready,
  output logic [COUNT_BITS-1:0]        report_frames_in,
  output logic [COUNT_BITS-1:0]        report_frames_bad,
  output logic [COUNT_BITS-1:0]        report_results_out,
  output logic [15:0]                  report_matrix_cycles,
  output logic [3:0]                   report_max_turnaround,

  input  logic                         config_received,
  output logic                         cfg_valid
);

  logic [15:0] cycles_next;
  logic [3:0]  turnaround_next;

  // event counts since the last launch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_frames_in <= '0;
      report_frames_bad <= '0;
      report_results_out <= '0;
    end else begin
      report_frames_in <= (report_ready ? '0 : report_frames_in) + COUNT_BITS'(ev_frame_in);
      report_frames_bad <= (report_ready ? '0 : report_frames_bad) + COUNT_BITS'(ev_frame_bad);
      report_results_out <= (report_ready ? '0 : report_results_out) + COUNT_BITS'(ev_result_out);
    end
  end

  // engine figures
  always_comb begin
    cycles_next = report_matrix_cycles;
    turnaround_next = '0;
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      if (eng_cycles_valid[engine]) begin
        cycles_next = eng_cycles[engine];
      end
      if (eng_turnaround_max[engine] > turnaround_next) begin
        turnaround_next = eng_turnaround_max[engine];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_matrix_cycles <= '0;
      report_max_turnaround <= '0;
    end else begin
      report_matrix_cycles <= cycles_next;
      report_max_turnaround <= turnaround_next;
    end
  end

  // configuration received since reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
    end else if (config_received) begin
      cfg_valid <= 1'b1;
    end
  end

  // The counts are sized for one handshake round trip of events at the full
  // core rate, so they must never wrap.
  property count_no_wrap;
    @(posedge clk) disable iff (!rst_n)
      !(report_ready == 1'b0
        && ((report_frames_in == '1 && ev_frame_in)
            || (report_frames_bad == '1 && ev_frame_bad)
            || (report_results_out == '1 && ev_result_out)));
  endproperty
  assert property (count_no_wrap);

endmodule
