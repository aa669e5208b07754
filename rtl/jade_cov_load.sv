// Engine load of the covariance unit.
// It reads the 12 diagonal entries of a finished slot in three cycles and sums
// them, sets the block exponent from the trace's bit length, then reads the 78
// entries one a cycle and sends each one, shifted by the exponent and rounded
// half to even, on the load bus.
module jade_cov_load #(
  parameter int TAG_BITS = 35
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                start,
  input  logic [1:0]          slot,
  input  logic [1:0]          engine,
  input  logic [TAG_BITS-1:0] tag,
  output logic                reading,
  output logic                busy,
  output logic                done,

  output logic [7:0]          bank_rd_en,
  output logic [7:0][4:0]     bank_rd_addr,
  input  logic [7:0][45:0]    bank_rd_data,

  output logic                load_valid,
  output logic [1:0]          load_sel,
  output logic [6:0]          load_addr,
  output logic [17:0]         load_data,
  output logic                load_last,
  output logic [5:0]          load_exp,
  output logic [TAG_BITS-1:0] load_tag
);

  localparam int ENTRIES = 78;

  // sequence
  // Cycles 0 to 2 read the diagonal, cycles 3 to 80 read entry cycle - 3, and
  // each entry leaves on the bus five cycles after its read.
  logic [6:0] step;
  logic       diagonal_phase;
  logic [6:0] entry;
  logic [4:0] slot_base;

  assign diagonal_phase = step < 7'd3;
  assign entry = step - 7'd3;
  assign slot_base = 5'(slot) * 5'd10;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      step    <= 7'd0;
    end else if (start) begin
      reading <= 1'b1;
      step    <= 7'd0;
    end else if (reading) begin
      step <= step + 7'd1;
      if (step == 7'(ENTRIES + 2)) begin
        reading <= 1'b0;
      end
    end
  end

  // bank reads
  // The diagonal entries 0, 12, 23, 33 / 72, 68, 63, 42 / 77, 75, 57, 50 sit
  // in four different banks in each of the three cycles.
  function automatic logic [2:0] diagonal_bank(input logic [1:0] cycle, input int n);
    logic [3:0][2:0] banks;
    case (cycle)
      2'd0:    banks = {3'd1, 3'd7, 3'd4, 3'd0};
      2'd1:    banks = {3'd2, 3'd7, 3'd4, 3'd0};
      default: banks = {3'd2, 3'd1, 3'd3, 3'd5};
    endcase
    return banks[n];
  endfunction

  function automatic logic [4:0] diagonal_row(input logic [1:0] cycle, input int n);
    logic [3:0][4:0] rows;
    case (cycle)
      2'd0:    rows = {5'd4, 5'd2, 5'd1, 5'd0};
      2'd1:    rows = {5'd5, 5'd7, 5'd8, 5'd9};
      default: rows = {5'd6, 5'd7, 5'd9, 5'd9};
    endcase
    return rows[n];
  endfunction

  logic [7:0][4:0] read_row;

  always_comb begin
    bank_rd_en = 8'd0;
    read_row   = '0;
    if (reading && diagonal_phase) begin
      for (int n = 0; n < 4; n++) begin
        bank_rd_en[diagonal_bank(step[1:0], n)] = 1'b1;
        read_row[diagonal_bank(step[1:0], n)]   = diagonal_row(step[1:0], n);
      end
    end else if (reading) begin
      bank_rd_en[entry[2:0]] = 1'b1;
      read_row[entry[2:0]]   = 5'(entry[6:3]);
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_rd_addr[b] = slot_base + read_row[b];
    end
  end

  // returned data, two cycles after each read
  logic [1:0]      return_valid;
  logic [1:0]      return_diagonal;
  logic [1:0][1:0] return_cycle;
  logic [1:0][6:0] return_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 2'b00;
    end else begin
      return_valid <= {return_valid[0], reading};
    end
  end

  always_ff @(posedge clk) begin
    return_diagonal[0] <= diagonal_phase;
    return_cycle[0]    <= step[1:0];
    return_entry[0]    <= entry;
    return_diagonal[1] <= return_diagonal[0];
    return_cycle[1]    <= return_cycle[0];
    return_entry[1]    <= return_entry[0];
  end

  // trace and block exponent
  logic [45:0] trace;
  logic [45:0] diagonal_sum;
  logic        trace_done;

  always_comb begin
    diagonal_sum = trace;
    for (int n = 0; n < 4; n++) begin
      diagonal_sum = diagonal_sum + bank_rd_data[diagonal_bank(return_cycle[1], n)];
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      trace <= '0;
    end else if (return_valid[1] && return_diagonal[1]) begin
      trace <= diagonal_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trace_done <= 1'b0;
    end else begin
      trace_done <= return_valid[1] && return_diagonal[1] && return_cycle[1] == 2'd2;
    end
  end

  logic [5:0] trace_length;

  always_comb begin
    trace_length = 6'd0;
    for (int i = 0; i < 46; i++) begin
      if (trace[i]) begin
        trace_length = 6'(i + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (trace_done) begin
      load_exp <= trace_length == 6'd0 ? 6'd0 : trace_length - 6'd16;
    end
  end

  // entry select
  logic [45:0] entry_value;
  logic [6:0]  entry_number;
  logic        entry_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= return_valid[1] && !return_diagonal[1];
    end
  end

  always_ff @(posedge clk) begin
    entry_value  <= bank_rd_data[return_entry[1][2:0]];
    entry_number <= return_entry[1];
  end

  // shift by the exponent
  // The entry is placed 16 bits up and shifted right by s + 15, so bit 0 is the
  // rounding bit for any s from -15 to 31 and the lower bits are sticky.
  logic [5:0]         shift;
  logic signed [61:0] extended;
  logic signed [61:0] shifted;
  logic [61:0]        below;
  logic signed [17:0] quotient;
  logic               round_bit;
  logic               sticky;
  logic [6:0]         quotient_number;
  logic               quotient_valid;

  assign shift = load_exp + 6'd15;
  assign extended = {entry_value, 16'd0};
  assign shifted = extended >>> shift;
  assign below = (62'd1 << shift) - 62'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quotient_valid <= 1'b0;
    end else begin
      quotient_valid <= entry_valid;
    end
  end

  always_ff @(posedge clk) begin
    quotient        <= shifted[18:1];
    round_bit       <= shifted[0];
    sticky          <= |(extended & below);
    quotient_number <= entry_number;
  end

  // round half to even onto the bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
      load_last  <= 1'b0;
    end else begin
      load_valid <= quotient_valid;
      load_last  <= quotient_valid && quotient_number == 7'(ENTRIES - 1);
    end
  end

  always_ff @(posedge clk) begin
    load_addr <= quotient_number;
    load_data <= quotient + 18'(round_bit && (sticky || quotient[0]));
  end

  always_ff @(posedge clk) begin
    if (start) begin
      load_sel <= engine;
      load_tag <= tag;
    end
  end

  assign busy = reading || return_valid != 2'b00 || entry_valid || quotient_valid || load_valid;
  assign done = load_last;

  // the scaled entry must fit the 18-bit word
  word_fits: assert property (@(posedge clk) disable iff (!rst_n)
    entry_valid |-> (shifted[61:18] == {44{shifted[18]}}));

endmodule
