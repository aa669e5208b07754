// The count of every matrix is 8,811, so bit 8 of the reported count stays 0

// covariance unit, both engines and the core side of the register block
module cycles_top (
  input logic                 clk,
  input logic                 rst_n,
  input logic                 scan_en,
  input logic [1:0]           buf_full,
  input logic [1:0][34:0]     buf_tag,
  input logic [1:0][63:0]     inbuf_rd_data,
  input logic [7:0][45:0]     bank_rd_data,
  input logic [1:0]           res_rd_en,
  input logic [1:0][7:0]      res_addr0,
  input logic [1:0][7:0]      res_addr1,
  input logic [1:0]           res_release,
  input logic                 ev_frame_in,
  input logic                 ev_frame_bad,
  input logic                 ev_result_out,
  input logic                 report_ready,
  input logic                 config_received
);

  logic              load_valid;
  logic [1:0]        load_sel;
  logic [6:0]        load_addr;
  logic [17:0]       load_data;
  logic              load_last;
  logic [5:0]        load_exp;
  logic [34:0]       load_tag;
  logic [1:0]        eng_idle;
  logic [1:0]        eng_cycles_valid;
  logic [1:0][15:0]  eng_cycles;
  logic [1:0][3:0]   eng_turnaround_max;
  logic [15:0]       report_matrix_cycles;

  jade_cov #(
    .NUM_ENGINES (2),
    .TAG_BITS    (35)
  ) u_cov (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .buf_full      (buf_full),
    .buf_tag       (buf_tag),
    .buf_release   (),
    .inbuf_rd_en   (),
    .inbuf_rd_addr (),
    .inbuf_rd_data (inbuf_rd_data),
    .bank_rd_en    (),
    .bank_rd_addr  (),
    .bank_rd_data  (bank_rd_data),
    .bank_wr_en    (),
    .bank_wr_addr  (),
    .bank_wr_data  (),
    .eng_idle      (eng_idle),
    .load_valid    (load_valid),
    .load_sel      (load_sel),
    .load_addr     (load_addr),
    .load_data     (load_data),
    .load_last     (load_last),
    .load_exp      (load_exp),
    .load_tag      (load_tag)
  );

  jade_engine #(
    .ENGINE_ID (0),
    .TAG_BITS  (35)
  ) u_engine0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .idle           (eng_idle[0]),
    .load_valid     (load_valid),
    .load_sel       (load_sel),
    .load_addr      (load_addr),
    .load_data      (load_data),
    .load_last      (load_last),
    .load_exp       (load_exp),
    .load_tag       (load_tag),
    .done           (),
    .res_exp        (),
    .res_tag        (),
    .res_rd_en      (res_rd_en[0]),
    .res_addr0      (res_addr0[0]),
    .res_addr1      (res_addr1[0]),
    .res_data0      (),
    .res_data1      (),
    .res_release    (res_release[0]),
    .cycles_valid   (eng_cycles_valid[0]),
    .cycles         (eng_cycles[0]),
    .turnaround_max (eng_turnaround_max[0])
  );

  jade_engine #(
    .ENGINE_ID (1),
    .TAG_BITS  (35)
  ) u_engine1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .idle           (eng_idle[1]),
    .load_valid     (load_valid),
    .load_sel       (load_sel),
    .load_addr      (load_addr),
    .load_data      (load_data),
    .load_last      (load_last),
    .load_exp       (load_exp),
    .load_tag       (load_tag),
    .done           (),
    .res_exp        (),
    .res_tag        (),
    .res_rd_en      (res_rd_en[1]),
    .res_addr0      (res_addr0[1]),
    .res_addr1      (res_addr1[1]),
    .res_data0      (),
    .res_data1      (),
    .res_release    (res_release[1]),
    .cycles_valid   (eng_cycles_valid[1]),
    .cycles         (eng_cycles[1]),
    .turnaround_max (eng_turnaround_max[1])
  );

  jade_regs_core #(
    .NUM_ENGINES (2),
    .COUNT_BITS  (8)
  ) u_regs_core (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .ev_frame_in           (ev_frame_in),
    .ev_frame_bad          (ev_frame_bad),
    .ev_result_out         (ev_result_out),
    .eng_cycles_valid      (eng_cycles_valid),
    .eng_cycles            (eng_cycles),
    .eng_turnaround_max    (eng_turnaround_max),
    .report_ready          (report_ready),
    .report_frames_in      (),
    .report_frames_bad     (),
    .report_results_out    (),
    .report_matrix_cycles  (report_matrix_cycles),
    .report_max_turnaround (),
    .config_received       (config_received),
    .cfg_valid             ()
  );

  // reset in the first cycle, free after it
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (!rst_n);
    end
  end

  // Cycles since the load unit started, held at 87 when it is free. The load
  // reads its 78 entries without a pause, so every register of its pipeline
  // is a function of this age.
  logic [6:0] age;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age <= 7'd87;
    end else if (u_cov.load_start) begin
      age <= 7'd1;
    end else if (age != 7'd87) begin
      age <= age + 7'd1;
    end
  end

  logic loading;

  assign loading = age >= 7'd1 && age <= 7'd86;

  // load pipeline
  always_comb begin
    if (!first) begin
      assert (age >= 7'd1 && age <= 7'd87);
      assert (u_cov.u_load.busy == loading);
      assert (u_cov.u_load.reading == (age <= 7'd81));
      if (u_cov.u_load.reading) begin
        assert (u_cov.u_load.step == age - 7'd1);
      end
      assert (u_cov.u_load.return_valid[0] == (age >= 7'd2 && age <= 7'd82));
      if (u_cov.u_load.return_valid[0]) begin
        assert (u_cov.u_load.return_entry[0] == age - 7'd5);
        assert (u_cov.u_load.return_diagonal[0] == (age <= 7'd4));
      end
      assert (u_cov.u_load.return_valid[1] == (age >= 7'd3 && age <= 7'd83));
      if (u_cov.u_load.return_valid[1]) begin
        assert (u_cov.u_load.return_entry[1] == age - 7'd6);
        assert (u_cov.u_load.return_diagonal[1] == (age <= 7'd5));
      end
      assert (u_cov.u_load.entry_valid == (age >= 7'd7 && age <= 7'd84));
      if (u_cov.u_load.entry_valid) begin
        assert (u_cov.u_load.entry_number == age - 7'd7);
      end
      assert (u_cov.u_load.quotient_valid == (age >= 7'd8 && age <= 7'd85));
      if (u_cov.u_load.quotient_valid) begin
        assert (u_cov.u_load.quotient_number == age - 7'd8);
      end
      assert (load_valid == (age >= 7'd9 && age <= 7'd86));
      if (load_valid) begin
        assert (load_addr == age - 7'd9);
      end
      assert (load_last == (age == 7'd86));
    end
  end

  // both engines
  engine_cycles_check u_check0 (
    .first         (first),
    .mine          (loading && load_sel == 2'd0),
    .age           (age),
    .state         (u_engine0.u_sequencer.state),
    .run_start     (u_engine0.u_sequencer.run_start),
    .cycle_count   (u_engine0.u_sequencer.cycle_count),
    .phase         (u_engine0.u_sequencer.phase),
    .pivot_count   (u_engine0.u_sequencer.pivot_count),
    .angle_pending (u_engine0.u_sequencer.angle_pending),
    .issue_active  (u_engine0.u_sequencer.issue_active),
    .issue_slot    (u_engine0.u_sequencer.issue_slot),
    .issue_final   (u_engine0.u_sequencer.issue_final),
    .issue_valid   (u_engine0.u_sequencer.issue_valid),
    .issue_last    (u_engine0.u_sequencer.issue_last),
    .read_valid    (u_engine0.u_sequencer.read_valid),
    .read_last     (u_engine0.u_sequencer.read_last),
    .stage_valid   (u_engine0.u_lane.stage_valid),
    .stage_last    (u_engine0.u_lane.stage_last),
    .cycles_valid  (eng_cycles_valid[0]),
    .cycles        (eng_cycles[0])
  );

  engine_cycles_check u_check1 (
    .first         (first),
    .mine          (loading && load_sel == 2'd1),
    .age           (age),
    .state         (u_engine1.u_sequencer.state),
    .run_start     (u_engine1.u_sequencer.run_start),
    .cycle_count   (u_engine1.u_sequencer.cycle_count),
    .phase         (u_engine1.u_sequencer.phase),
    .pivot_count   (u_engine1.u_sequencer.pivot_count),
    .angle_pending (u_engine1.u_sequencer.angle_pending),
    .issue_active  (u_engine1.u_sequencer.issue_active),
    .issue_slot    (u_engine1.u_sequencer.issue_slot),
    .issue_final   (u_engine1.u_sequencer.issue_final),
    .issue_valid   (u_engine1.u_sequencer.issue_valid),
    .issue_last    (u_engine1.u_sequencer.issue_last),
    .read_valid    (u_engine1.u_sequencer.read_valid),
    .read_last     (u_engine1.u_sequencer.read_last),
    .stage_valid   (u_engine1.u_lane.stage_valid),
    .stage_last    (u_engine1.u_lane.stage_last),
    .cycles_valid  (eng_cycles_valid[1]),
    .cycles        (eng_cycles[1])
  );

  // the reported count, and the bit that mutant 17 holds at 0
  always_comb begin
    if (!first) begin
      assert (report_matrix_cycles == 16'd0 || report_matrix_cycles == 16'd8811);
      assert (!report_matrix_cycles[8]);
    end
  end

endmodule

// One engine's schedule as a function of its cycle count. RUN starts at count
// 79 with pivot 0 captured, pivot n is captured 22 n cycles later, and the
// last pair of pivot 395 leaves the lane at count 8,810.
module engine_cycles_check (
  input logic        first,
  input logic        mine,
  input logic [6:0]  age,
  input logic [1:0]  state,
  input logic        run_start,
  input logic [15:0] cycle_count,
  input logic [4:0]  phase,
  input logic [8:0]  pivot_count,
  input logic        angle_pending,
  input logic        issue_active,
  input logic [4:0]  issue_slot,
  input logic        issue_final,
  input logic        issue_valid,
  input logic        issue_last,
  input logic        read_valid,
  input logic        read_last,
  input logic [9:0]  stage_valid,
  input logic [9:0]  stage_last,
  input logic        cycles_valid,
  input logic [15:0] cycles
);

  // state codes: IDLE 0, LOAD 1, RUN 2
  logic        run;
  logic [15:0] run_cycle;

  assign run = state == 2'd2;
  assign run_cycle = cycle_count - 16'd79;

  always_comb begin
    if (!first) begin
      // load: word n of the matrix is on the bus at load age 9 + n
      if (mine && age <= 7'd9) begin
        assert (state == 2'd0);
      end
      if (mine && age >= 7'd10) begin
        assert (state == 2'd1);
        assert (!run_start);
        assert (cycle_count == 16'(age) - 16'd9);
      end
      if (state == 2'd1) begin
        assert ((mine && age >= 7'd10) || run_start);
        assert (pivot_count == 9'd0);
      end
      if (run_start) begin
        assert (state == 2'd1);
        assert (!mine);
        assert (cycle_count == 16'd78);
      end

      // pivots: phase and pivot count against the count
      assert (phase <= 5'd21);
      if (run) begin
        assert (cycle_count >= 16'd79 && cycle_count <= 16'd8810);
        if (run_cycle <= 16'd8712) begin
          assert (pivot_count <= 9'd396);
          assert (run_cycle + ((phase != 5'd0) ? 16'd22 : 16'd0) == 16'd22 * 16'(pivot_count) + 16'(phase));
        end else begin
          assert (pivot_count == 9'd396);
          assert (run_cycle == 16'd8712 + 16'(phase));
        end
      end

      // angle unit writes and lane reads
      assert (angle_pending == (run && phase >= 5'd1 && phase <= 5'd14 && run_cycle <= 16'd8704));
      assert (issue_active == (run && run_cycle >= 16'd8 && run_cycle <= 16'd8719));
      if (issue_active) begin
        assert (issue_slot == ((phase >= 5'd8) ? phase - 5'd8 : phase + 5'd14));
        assert (issue_final == (run_cycle >= 16'd8698));
      end
      assert (issue_valid == (run && run_cycle >= 16'd9 && run_cycle <= 16'd8720));
      if (issue_valid) begin
        assert (issue_last == (run_cycle == 16'd8720));
      end
      assert (read_valid == (run && run_cycle >= 16'd10 && run_cycle <= 16'd8721));
      if (read_valid) begin
        assert (read_last == (run_cycle == 16'd8721));
      end

      // lane stages
      for (int k = 0; k < 10; k++) begin
        assert (stage_valid[k] == (run && run_cycle >= 16'(11 + k) && run_cycle <= 16'(8722 + k)));
        if (stage_valid[k]) begin
          assert (stage_last[k] == (run_cycle == 16'(8722 + k)));
        end
      end

      // the count itself
      assert (cycles == 16'd0 || cycles == 16'd8811);
      if (cycles_valid) begin
        assert (cycles == 16'd8811);
      end
    end
  end

endmodule
