// Covariance unit.
// Each snapshot of a frame is taken from the window as u, v and spread over
// 10 cycles, in which eight lanes read, add and write eight of the 78 entries
// of the frame's slot. A slot is finished when its last write has retired, and
// finished slots are loaded in order into the engines in turn, pausing the
// accumulation at a snapshot boundary while a load reads the banks.
module jade_cov #(
  parameter int NUM_ENGINES = 2,
  parameter int TAG_BITS = 35
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic [1:0]                   buf_full,
  input  logic [1:0][TAG_BITS-1:0]     buf_tag,
  output logic [1:0]                   buf_release,
  output logic [1:0]                   inbuf_rd_en,
  output logic [7:0]                   inbuf_rd_addr,
  input  logic [1:0][63:0]             inbuf_rd_data,

  output logic [7:0]                   bank_rd_en,
  output logic [7:0][4:0]              bank_rd_addr,
  input  logic [7:0][45:0]             bank_rd_data,
  output logic [7:0]                   bank_wr_en,
  output logic [7:0][4:0]              bank_wr_addr,
  output logic [7:0][45:0]             bank_wr_data,

  input  logic [NUM_ENGINES-1:0]       eng_idle,
  output logic                         load_valid,
  output logic [1:0]                   load_sel,
  output logic [6:0]                   load_addr,
  output logic [17:0]                  load_data,
  output logic                         load_last,
  output logic [5:0]                   load_exp,
  output logic [TAG_BITS-1:0]          load_tag
);

  localparam int SLOTS = 3;

  // snapshot window
  logic              take;
  logic              staged;
  logic              staged_first;
  logic              staged_last;
  logic              staged_buffer;
  logic [11:0][16:0] u;
  logic [11:0][16:0] v;

  jade_cov_window u_window (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .buf_full      (buf_full),
    .buf_release   (buf_release),
    .inbuf_rd_en   (inbuf_rd_en),
    .inbuf_rd_addr (inbuf_rd_addr),
    .inbuf_rd_data (inbuf_rd_data),
    .take          (take),
    .staged        (staged),
    .staged_first  (staged_first),
    .staged_last   (staged_last),
    .staged_buffer (staged_buffer),
    .u             (u),
    .v             (v)
  );

  // slots
  logic [SLOTS-1:0]               slot_busy;
  logic [SLOTS-1:0]               slot_ready;
  logic [SLOTS-1:0][TAG_BITS-1:0] slot_tag;
  logic [1:0]                     fill_slot;
  logic [1:0]                     next_slot;
  logic [1:0]                     load_slot;
  logic [1:0]                     engine;
  logic [3:0]                     engine_idle;
  logic [3:0]                     slot_busy_any;
  logic [3:0]                     slot_ready_any;
  logic [TAG_BITS-1:0]            load_slot_tag;

  // The slot pointers are two bits wide, so the three-slot vectors are padded
  // for reads by pointer.
  assign engine_idle = 4'(eng_idle);
  assign slot_busy_any = {1'b0, slot_busy};
  assign slot_ready_any = {1'b0, slot_ready};
  assign load_slot_tag = load_slot == 2'd2 ? slot_tag[2] : load_slot == 2'd1 ? slot_tag[1] : slot_tag[0];

  // snapshot issue
  logic       issue_valid;
  logic [9:0] cycle_select;
  logic       issue_first;
  logic       issue_last;
  logic [4:0] issue_addr;
  logic       boundary;
  logic       load_pending;
  logic       load_start;
  logic       load_reading;
  logic       load_busy;
  logic       load_done;
  logic [4:1] stage_valid;

  // A snapshot may be taken where the last one issues its final cycle. A
  // waiting load holds back the next snapshot and starts once the last one has
  // made its final bank read, so the two never share a read port.
  assign boundary = !issue_valid || cycle_select[9];
  assign load_pending = !load_busy && slot_ready_any[load_slot] && engine_idle[engine];
  assign load_start = load_pending && !issue_valid && !stage_valid[1];
  assign take = boundary && !load_pending && !load_reading && staged
                && (!staged_first || !slot_busy_any[next_slot]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid  <= 1'b0;
      cycle_select <= 10'd0;
    end else if (take) begin
      issue_valid  <= 1'b1;
      cycle_select <= 10'd1;
    end else if (cycle_select[9]) begin
      issue_valid  <= 1'b0;
      cycle_select <= 10'd0;
    end else begin
      cycle_select <= cycle_select << 1;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      issue_first <= staged_first;
      issue_last  <= staged_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_addr <= 5'd0;
    end else if (take) begin
      issue_addr <= staged_first ? 5'(next_slot) * 5'd10 : 5'(fill_slot) * 5'd10;
    end else if (issue_valid) begin
      issue_addr <= issue_addr + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_slot <= 2'd0;
      next_slot <= 2'd0;
    end else if (take && staged_first) begin
      fill_slot <= next_slot;
      next_slot <= next_slot == 2'(SLOTS - 1) ? 2'd0 : next_slot + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (take && staged_first) begin
      slot_tag[next_slot] <= buf_tag[staged_buffer];
    end
  end

  // read-add-write pipeline
  // Stage 0 selects the operands, stage 1 reads the bank and forms the partial
  // products, stage 2 sums them, stage 3 adds the old entry and stage 4 writes.
  // Entries 78 and 79 of cycle 9 do not exist, so lanes 6 and 7 are idle there.
  logic [3:1]      stage_first;
  logic [4:1]      stage_last;
  logic [4:1]      stage_cycle9;
  logic [4:1][4:0] stage_addr;
  logic [4:1][1:0] stage_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[3:1], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_first  <= {stage_first[2:1], issue_first};
    stage_last   <= {stage_last[3:1], issue_last && cycle_select[9]};
    stage_cycle9 <= {stage_cycle9[3:1], cycle_select[9]};
    stage_addr   <= {stage_addr[3:1], issue_addr};
    stage_slot   <= {stage_slot[3:1], fill_slot};
  end

  logic [7:0][45:0] new_entry;

  for (genvar lane = 0; lane < 8; lane++) begin : lanes
    jade_cov_lane #(
      .LANE (lane)
    ) u_lane (
      .clk          (clk),
      .u            (u),
      .v            (v),
      .cycle_select (cycle_select),
      .add_first    (stage_first[3]),
      .old_entry    (bank_rd_data[lane]),
      .new_entry    (new_entry[lane])
    );
  end

  assign bank_wr_en = stage_valid[4] ? (stage_cycle9[4] ? 8'h3F : 8'hFF) : 8'h00;
  assign bank_wr_data = new_entry;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_wr_addr[b] = stage_addr[4];
    end
  end

  // bank reads
  logic [7:0]      load_rd_en;
  logic [7:0][4:0] load_rd_addr;
  logic [7:0]      accumulate_rd_en;

  assign accumulate_rd_en = stage_valid[1] && !stage_first[1] ? (stage_cycle9[1] ? 8'h3F : 8'hFF) : 8'h00;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_rd_en[b]   = load_rd_en[b] || accumulate_rd_en[b];
      bank_rd_addr[b] = load_reading ? load_rd_addr[b] : stage_addr[1];
    end
  end

  // slot state
  // A slot is ready in the cycle after its last write, so a load that starts
  // then reads the finished entries. The next frame may already fill another
  // slot by that time, so the write carries its own slot number.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy  <= '0;
      slot_ready <= '0;
      load_slot  <= 2'd0;
      engine     <= 2'd0;
    end else begin
      if (take && staged_first) begin
        slot_busy[next_slot] <= 1'b1;
      end
      if (stage_valid[4] && stage_last[4]) begin
        slot_ready[stage_slot[4]] <= 1'b1;
      end
      if (load_done) begin
        slot_busy[load_slot]  <= 1'b0;
        slot_ready[load_slot] <= 1'b0;
        load_slot <= load_slot == 2'(SLOTS - 1) ? 2'd0 : load_slot + 2'd1;
        engine    <= engine == 2'(NUM_ENGINES - 1) ? 2'd0 : engine + 2'd1;
      end
    end
  end

  // engine load
  jade_cov_load #(
    .TAG_BITS (TAG_BITS)
  ) u_load (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (load_start),
    .slot         (load_slot),
    .engine       (engine),
    .tag          (load_slot_tag),
    .reading      (load_reading),
    .busy         (load_busy),
    .done         (load_done),
    .bank_rd_en   (load_rd_en),
    .bank_rd_addr (load_rd_addr),
    .bank_rd_data (bank_rd_data),
    .load_valid   (load_valid),
    .load_sel     (load_sel),
    .load_addr    (load_addr),
    .load_data    (load_data),
    .load_last    (load_last),
    .load_exp     (load_exp),
    .load_tag     (load_tag)
  );

  // checks
  // A bank read must not meet a write that is still in the pipeline. The
  // accumulation's own read in stage 1 can only meet later stages, while a
  // load read must meet none from the operand select on.
  logic [7:0] read_meets_write;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      read_meets_write[b] = 1'b0;
      for (int s = 2; s <= 4; s++) begin
        if (bank_rd_en[b] && stage_valid[s] && !(stage_cycle9[s] && b >= 6)
            && stage_addr[s] == bank_rd_addr[b]) begin
          read_meets_write[b] = 1'b1;
        end
      end
      if (load_rd_en[b] && (issue_valid || stage_valid[1])) begin
        read_meets_write[b] = 1'b1;
      end
    end
  end

  no_read_meets_pending_write: assert property (@(posedge clk) disable iff (!rst_n)
    read_meets_write == 8'd0);

endmodule
