// Output unit result frame buffer and AXI4-Stream output stage
module jade_out_frame (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        copy_start,
  input  logic [7:0]  seq,
  input  logic [2:0]  paths,
  input  logic [5:0]  exp,
  input  logic [2:0]  status,
  output logic [7:0]  rd_addr,
  input  logic [23:0] rd_data,
  output logic        copy_done,
  output logic        free,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,
  output logic        ev_result_out
);

  localparam logic [7:0] SIGMA = 8'd22;
  localparam logic [7:0] RESULTS = 8'd24;

  logic        copying;
  logic [3:0]  step;
  logic [4:0][63:0] words;
  logic [2:0]  frame_paths;
  logic        pending;
  logic [2:0]  index;

  // copy from the register file
  logic [3:0] result_index;
  logic [1:0] field;
  logic [1:0] path;

  assign result_index = step - 4'd1;
  assign field = result_index[3:2];
  assign path = result_index[1:0];
  assign rd_addr = (step == 4'd0) ? SIGMA : RESULTS + {4'd0, result_index};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copying <= 1'b0;
      step <= 4'd0;
    end else if (copy_start) begin
      copying <= 1'b1;
      step <= 4'd0;
    end else if (copying) begin
      step <= step + 4'd1;
      if (step == 4'd12) begin
        copying <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (copy_start) begin
      frame_paths <= paths;
      words[0] <= {8'd0, 24'd0, 5'd0, status, 2'd0, exp, 5'd0, paths, seq};
    end else if (copying) begin
      if (step == 4'd0) begin
        words[0][55:32] <= rd_data[23] ? 24'd0 : rd_data;
      end else begin
        case (field)
          2'd0:    words[path + 3'd1][15:0] <= rd_data[15:0];
          2'd1:    words[path + 3'd1][31:16] <= rd_data[15:0];
          default: words[path + 3'd1][63:32] <= rd_data[23] ? 32'd0 : {8'd0, rd_data};
        endcase
      end
    end
  end

  assign copy_done = copying & (step == 4'd12);

  // The next word waits in a staging register that refills one cycle after
  // it is taken, so that m_axis_tready only enables the output flops. While
  // m_axis_tready stays high a frame leaves at most one word every two
  // cycles, and after a stall the staged word follows in the next cycle.
  logic        valid;
  logic        load;
  logic        fill;
  logic        staged_valid;
  logic [63:0] staged_data;
  logic        staged_last;

  assign load = m_axis_tready | ~valid;
  assign fill = pending & ~staged_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      staged_valid <= 1'b0;
      staged_last <= 1'b0;
      valid <= 1'b0;
      m_axis_tlast <= 1'b0;
    end else begin
      if (copy_done) begin
        pending <= 1'b1;
      end else if (fill && index == frame_paths) begin
        pending <= 1'b0;
      end
      if (fill) begin
        staged_valid <= 1'b1;
      end else if (load) begin
        staged_valid <= 1'b0;
      end
      if (fill) begin
        staged_last <= index == frame_paths;
      end
      if (load) begin
        valid <= staged_valid;
        m_axis_tlast <= staged_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (copy_done) begin
      index <= 3'd0;
    end else if (fill) begin
      index <= index + 3'd1;
    end
    if (fill) begin
      staged_data <= words[index];
    end
    if (load) begin
      m_axis_tdata <= staged_data;
    end
  end

  assign m_axis_tvalid = valid & rst_n;
  assign free = ~pending & ~copying;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_result_out <= 1'b0;
    end else begin
      ev_result_out <= valid & m_axis_tready & m_axis_tlast;
    end
  end

endmodule
