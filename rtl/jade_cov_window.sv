// Snapshot window of the covariance unit.
// It walks the 270 subarrays of a full input buffer (a0 inside g0), reads the
// eight words that hold each one and keeps its 12 samples in one of two
// staging sets, so the next snapshot is read while the last one is used. When
// the datapath takes a staged snapshot, the window loads its unitary transform
// u, v for the next 10 cycles.
module jade_cov_window (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [1:0]        buf_full,
  output logic [1:0]        buf_release,
  output logic [1:0]        inbuf_rd_en,
  output logic [7:0]        inbuf_rd_addr,
  input  logic [1:0][63:0]  inbuf_rd_data,

  input  logic              take,
  output logic              staged,
  output logic              staged_first,
  output logic              staged_last,
  output logic              staged_buffer,
  output logic [11:0][16:0] u,
  output logic [11:0][16:0] v
);

  localparam int LAST_G0 = 44;
  localparam int LAST_A0 = 5;

  // frame walk
  logic       fetch_active;
  logic       fetch_buffer;
  logic [5:0] g0;
  logic [2:0] a0;
  logic       burst_active;
  logic [2:0] burst_step;
  logic       write_set;
  logic       burst_start;
  logic       burst_end;
  logic       frame_end;

  logic [1:0] set_valid;
  logic [1:0] set_first;
  logic [1:0] set_last;
  logic [1:0] set_buffer;
  logic       read_set;

  assign burst_start = fetch_active && !burst_active && !set_valid[write_set];
  assign burst_end = burst_active && burst_step == 3'd7;
  assign frame_end = g0 == 6'(LAST_G0) && a0 == 3'(LAST_A0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_active <= 1'b0;
      fetch_buffer <= 1'b0;
      g0           <= 6'd0;
      a0           <= 3'd0;
      burst_active <= 1'b0;
      burst_step   <= 3'd0;
      write_set    <= 1'b0;
    end else begin
      if (!fetch_active && buf_full[fetch_buffer]) begin
        fetch_active <= 1'b1;
      end
      if (burst_start) begin
        burst_active <= 1'b1;
      end
      if (burst_active) begin
        burst_step <= burst_step + 3'd1;
      end
      if (burst_end) begin
        burst_active <= 1'b0;
        write_set    <= ~write_set;
        if (frame_end) begin
          fetch_active <= 1'b0;
          fetch_buffer <= ~fetch_buffer;
          g0           <= 6'd0;
          a0           <= 3'd0;
        end else if (a0 == 3'(LAST_A0)) begin
          g0 <= g0 + 6'd1;
          a0 <= 3'd0;
        end else begin
          a0 <= a0 + 3'd1;
        end
      end
    end
  end

  // reads
  // Step s reads group g0 + s/2, word a0/2 + s%2, which holds antennas a0 to
  // a0 + 2 for even and odd a0 alike.
  logic [5:0] read_group;
  logic [1:0] read_word;

  assign read_group = g0 + 6'(burst_step[2:1]);
  assign read_word = 2'(a0[2:1]) + 2'(burst_step[0]);
  assign inbuf_rd_addr = {read_group, read_word};
  assign inbuf_rd_en[0] = burst_active && !fetch_buffer;
  assign inbuf_rd_en[1] = burst_active && fetch_buffer;

  // capture two cycles later
  logic [1:0]      capture_valid;
  logic [1:0][2:0] capture_step;
  logic [1:0]      capture_odd;
  logic [1:0]      capture_set;
  logic [1:0]      capture_buffer;
  logic [1:0]      capture_frame_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 2'b00;
    end else begin
      capture_valid <= {capture_valid[0], burst_active};
    end
  end

  always_ff @(posedge clk) begin
    capture_step[0]      <= burst_step;
    capture_odd[0]       <= a0[0];
    capture_set[0]       <= write_set;
    capture_buffer[0]    <= fetch_buffer;
    capture_frame_end[0] <= frame_end;
    capture_step[1]      <= capture_step[0];
    capture_odd[1]       <= capture_odd[0];
    capture_set[1]       <= capture_set[0];
    capture_buffer[1]    <= capture_buffer[0];
    capture_frame_end[1] <= capture_frame_end[0];
  end

  // staging
  // A sample is {Q, I}, and a word holds antenna 2n in its low half and 2n + 1
  // in its high half. Each sample register has its own clock gate, because a
  // capture writes one to three samples of one group.
  logic [1:0][3:0][2:0][31:0] sample;
  logic [63:0]                word;
  logic [1:0]                 group;
  logic                       upper;
  logic                       odd;
  logic                       set;
  logic                       capture_done;
  logic [31:0]                outer_sample;
  logic [31:0]                middle_sample;

  assign word = inbuf_rd_data[capture_buffer[1]];
  assign group = capture_step[1][2:1];
  assign upper = capture_step[1][0];
  assign odd = capture_odd[1];
  assign set = capture_set[1];
  assign capture_done = capture_valid[1] && capture_step[1] == 3'd7;
  assign outer_sample = odd ? word[63:32] : word[31:0];
  assign middle_sample = upper ? word[31:0] : word[63:32];

  for (genvar s = 0; s < 2; s++) begin : sets
    for (genvar j = 0; j < 4; j++) begin : groups
      for (genvar i = 0; i < 3; i++) begin : samples
        logic        capture;
        logic        sample_clk;
        logic [31:0] value;

        if (i == 1) begin : middle
          assign capture = capture_valid[1] && set == 1'(s) && group == 2'(j) && upper == odd;
        end else begin : outer
          assign capture = capture_valid[1] && set == 1'(s) && group == 2'(j) && upper == (i == 2);
        end

        jade_clock_gate u_gate (
          .clk         (clk),
          .enable      (capture || !rst_n),
          .test_enable (scan_en),
          .gclk        (sample_clk)
        );

        always_ff @(posedge sample_clk) begin
          value <= i == 1 ? middle_sample : outer_sample;
        end

        assign sample[s][j][i] = value;
      end
    end
  end

  // staged snapshots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_valid   <= 2'b00;
      read_set    <= 1'b0;
      buf_release <= 2'b00;
    end else begin
      buf_release <= 2'b00;
      if (take) begin
        set_valid[read_set] <= 1'b0;
        read_set            <= ~read_set;
      end
      if (capture_done) begin
        set_valid[set] <= 1'b1;
      end
      if (capture_done && capture_frame_end[1]) begin
        buf_release[capture_buffer[1]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (burst_start) begin
      set_first[write_set]  <= g0 == 6'd0 && a0 == 3'd0;
      set_last[write_set]   <= frame_end;
      set_buffer[write_set] <= fetch_buffer;
    end
  end

  assign staged = set_valid[read_set];
  assign staged_first = set_first[read_set];
  assign staged_last = set_last[read_set];
  assign staged_buffer = set_buffer[read_set];

  // unitary transform
  // Sample m = 3j + i pairs with 11 - m. With p + jq a sample and r its
  // partner, u = p + p_r and v = q + q_r in the top half, and u = q - q_r and
  // v = p_r - p in the bottom half.
  logic [11:0][16:0] u_next;
  logic [11:0][16:0] v_next;

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      logic signed [15:0] p;
      logic signed [15:0] q;
      logic signed [15:0] p_partner;
      logic signed [15:0] q_partner;
      p = sample[read_set][k / 3][k % 3][15:0];
      q = sample[read_set][k / 3][k % 3][31:16];
      p_partner = sample[read_set][3 - k / 3][2 - k % 3][15:0];
      q_partner = sample[read_set][3 - k / 3][2 - k % 3][31:16];
      u_next[k]     = 17'(p) + 17'(p_partner);
      v_next[k]     = 17'(q) + 17'(q_partner);
      u_next[6 + k] = 17'(q) - 17'(q_partner);
      v_next[6 + k] = 17'(p_partner) - 17'(p);
    end
  end

  logic transform_clk;

  jade_clock_gate u_transform_gate (
    .clk         (clk),
    .enable      (take || !rst_n),
    .test_enable (scan_en),
    .gclk        (transform_clk)
  );

  always_ff @(posedge transform_clk) begin
    u <= u_next;
    v <= v_next;
  end

endmodule
