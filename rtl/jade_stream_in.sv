// Channel-estimate stream input.
// Words enter a two-entry skid buffer, so s_axis_tready comes from a flop, and
// leave it into the free input buffer at the address of their place in the
// frame. A frame ends at tlast and is good only with exactly 192 words; a good
// frame marks its buffer full with its tag, any other is dropped and counted.
module jade_stream_in #(
  parameter int TAG_BITS = 35
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic [63:0]              s_axis_tdata,
  input  logic                     s_axis_tvalid,
  input  logic                     s_axis_tlast,
  output logic                     s_axis_tready,

  input  logic                     cfg_valid,
  input  logic [2:0]               cfg_max_paths,
  input  logic [7:0]               cfg_rel_threshold,
  input  logic [15:0]              cfg_abs_floor,

  output logic [1:0]               wr_en,
  output logic [7:0]               wr_addr,
  output logic [63:0]              wr_data,
  output logic [1:0]               buf_full,
  output logic [1:0][TAG_BITS-1:0] buf_tag,
  input  logic [1:0]               buf_release,

  output logic                     ev_frame_in,
  output logic                     ev_frame_bad
);

  localparam int FRAME_WORDS = 192;
  localparam int SEQ_BITS = 8;
  localparam int CFG_BITS = TAG_BITS - SEQ_BITS;

  // skid buffer
  logic [1:0][64:0] skid_word;
  logic             skid_write_ptr;
  logic             skid_read_ptr;
  logic [1:0]       skid_count;
  logic [1:0]       skid_count_next;
  logic             ready_q;
  logic             push;
  logic             pop;

  assign s_axis_tready = ready_q & rst_n;
  assign push = s_axis_tvalid & s_axis_tready;

  always_comb begin
    skid_count_next = skid_count;
    if (push && !pop) begin
      skid_count_next = skid_count + 2'd1;
    end else if (pop && !push) begin
      skid_count_next = skid_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_write_ptr <= 1'b0;
      skid_read_ptr  <= 1'b0;
      skid_count     <= 2'd0;
      ready_q        <= 1'b0;
    end else begin
      if (push) begin
        skid_write_ptr <= ~skid_write_ptr;
      end
      if (pop) begin
        skid_read_ptr <= ~skid_read_ptr;
      end
      skid_count <= skid_count_next;
      ready_q    <= cfg_valid && skid_count_next < 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      skid_word[skid_write_ptr] <= {s_axis_tlast, s_axis_tdata};
    end
  end

  // configuration at the first word of a frame
  // Only one held copy is kept. A later first word can overwrite it before the
  // writer reaches the frame only if that frame was a single word, which is
  // dropped anyway.
  logic                at_frame_start;
  logic [CFG_BITS-1:0] cfg_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      at_frame_start <= 1'b1;
    end else if (push) begin
      at_frame_start <= s_axis_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (push && at_frame_start) begin
      cfg_held <= {cfg_abs_floor, cfg_rel_threshold, cfg_max_paths};
    end
  end

  // frame writer
  logic [63:0]         head_data;
  logic                head_last;
  logic [7:0]          word_count;
  logic                fill_buffer;
  logic [CFG_BITS-1:0] frame_cfg;
  logic [SEQ_BITS-1:0] sequence_number;
  logic                frame_good;
  logic                complete;

  assign {head_last, head_data} = skid_word[skid_read_ptr];

  // A frame's first word waits until the buffer it fills is free.
  assign pop = skid_count != 2'd0 && (word_count != 8'd0 || !buf_full[fill_buffer]);
  assign frame_good = word_count == 8'(FRAME_WORDS - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_count   <= 8'd0;
      fill_buffer  <= 1'b0;
      wr_en        <= 2'b00;
      complete     <= 1'b0;
      ev_frame_bad <= 1'b0;
    end else begin
      wr_en        <= 2'b00;
      complete     <= 1'b0;
      ev_frame_bad <= 1'b0;
      if (pop) begin
        if (word_count < 8'(FRAME_WORDS)) begin
          wr_en[fill_buffer] <= 1'b1;
        end
        if (head_last) begin
          word_count   <= 8'd0;
          complete     <= frame_good;
          ev_frame_bad <= !frame_good;
          if (frame_good) begin
            fill_buffer <= ~fill_buffer;
          end
        end else if (word_count < 8'(FRAME_WORDS)) begin
          word_count <= word_count + 8'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    wr_addr <= word_count;
    wr_data <= head_data;
  end

  always_ff @(posedge clk) begin
    if (pop && word_count == 8'd0) begin
      frame_cfg <= cfg_held;
    end
  end

  // buffer flags and tags
  // The flag rises in the cycle after the last write reaches the macro, so the
  // covariance unit never reads a buffer while its last word is written.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buf_full        <= 2'b00;
      sequence_number <= '0;
      ev_frame_in     <= 1'b0;
    end else begin
      ev_frame_in <= complete;
      buf_full    <= buf_full & ~buf_release;
      if (complete) begin
        buf_full[~fill_buffer] <= 1'b1;
        sequence_number        <= sequence_number + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      buf_tag[~fill_buffer] <= {frame_cfg, sequence_number};
    end
  end

  // checks
  no_release_of_empty_buffer: assert property (@(posedge clk) disable iff (!rst_n)
    (buf_release & ~buf_full) == 2'b00);
  no_write_to_full_buffer: assert property (@(posedge clk) disable iff (!rst_n)
    (wr_en & buf_full) == 2'b00);

endmodule
