// Output unit datapath and program sequencer.
// The sequencer steps through the program ROM and issues one multiply or sum
// a cycle into the accumulate pipeline, stalling only while an operand still
// has a write in flight. Divide, square root and CORDIC steps run one at a
// time and hold the sequencer, so the cycle count never depends on the data.
module jade_out_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  output logic        busy,
  output logic        saturated,

  input  logic        host_wr_en,
  input  logic [7:0]  host_wr_addr,
  input  logic [23:0] host_wr_data,
  input  logic [7:0]  host_rd_addr,
  output logic [23:0] host_rd_data
);

  localparam logic [3:0] KIND_ADD = 4'd1;
  localparam logic [3:0] KIND_AXPY = 4'd2;
  localparam logic [3:0] KIND_ROTP = 4'd3;
  localparam logic [3:0] KIND_DIV = 4'd4;
  localparam logic [3:0] KIND_SQRT = 4'd5;
  localparam logic [3:0] KIND_VEC = 4'd6;
  localparam logic [3:0] KIND_ROT = 4'd7;
  localparam logic [3:0] KIND_LOOP = 4'd8;
  localparam logic [3:0] KIND_VROT = 4'd10;

  function automatic logic [7:0] stride(input logic [2:0] code);
    case (code)
      3'd1:    return 8'd1;
      3'd2:    return 8'd4;
      3'd3:    return 8'd5;
      3'd4:    return 8'd8;
      3'd5:    return 8'd9;
      3'd6:    return 8'd12;
      3'd7:    return 8'd16;
      default: return 8'd0;
    endcase
  endfunction

  // program
  logic [9:0]  pc;
  logic [47:0] rom_word;
  logic [23:0] instruction;

  jade_out_rom u_rom (
    .address (pc),
    .word    (rom_word)
  );

  logic [3:0] kind;
  logic       flag_first;
  logic       flag_write;
  logic       flag_neg;
  logic       flag_negb;
  logic [1:0] flag_shift;
  logic       flag_dot;
  logic [3:0] last_element;
  logic [7:0] stride_d;
  logic [7:0] stride_a;
  logic [7:0] stride_b;
  logic [9:0] loop_target;
  logic [7:0] loop_total;

  assign kind = instruction[3:0];
  assign flag_first = instruction[4];
  assign flag_write = instruction[5];
  assign flag_neg = instruction[6];
  assign flag_negb = instruction[7];
  assign flag_shift = instruction[9:8];
  assign flag_dot = instruction[10];
  assign last_element = instruction[14:11];
  assign stride_d = stride(instruction[17:15]);
  assign stride_a = stride(instruction[20:18]);
  assign stride_b = stride(instruction[23:21]);

  // sequencer state
  logic        running;
  logic        loaded;
  logic        waiting;
  logic [3:0]  element;
  logic [1:0]  slot;
  logic [7:0]  address_d;
  logic [7:0]  address_a;
  logic [7:0]  address_b;
  logic [7:0]  loop_count;
  logic [23:0] hold_x;
  logic [23:0] hold_y;

  assign loop_target = {address_a[1:0], address_d};
  assign loop_total = address_b;

  logic multiply_kind;
  logic serial_kind;
  logic fast_axpy;
  logic axpy_prologue;
  logic final_slot;
  logic final_element;

  assign multiply_kind = kind <= KIND_ROTP;
  assign serial_kind = ((kind >= KIND_DIV) & (kind <= KIND_ROT)) | (kind == KIND_VROT);

  // An update whose multiplier stays put reads it once, in a prologue slot,
  // and then takes one slot an element: the old value and the other operand
  // use the two read ports, and the pipeline adds the old value in.
  assign fast_axpy = (kind == KIND_AXPY) & (instruction[20:18] == 3'd0);
  assign axpy_prologue = fast_axpy & (slot == 2'd0);
  assign final_slot = (kind == KIND_ROTP) ? (slot == 2'd3) : (kind == KIND_AXPY) ? (slot == 2'd1) : 1'b1;
  assign final_element = element == last_element;

  // operand reads and the hazard check
  logic [7:0]  read_a;
  logic [7:0]  read_b;
  logic [23:0] data_a;
  logic [23:0] data_b;
  logic [23:0] cos_value;
  logic [23:0] sin_value;
  logic [3:0]  pending;
  logic [3:0][7:0] pending_dest;
  logic        reading;
  logic        hazard;
  logic        active;

  assign read_a = (kind == KIND_AXPY && (fast_axpy ? slot == 2'd1 : slot == 2'd0)) ? address_d : address_a;
  assign read_b = (kind == KIND_AXPY && !fast_axpy && slot == 2'd0) ? 8'd0 : address_b;
  assign active = running & loaded & ~waiting;
  assign reading = active & (serial_kind | (multiply_kind & ~(kind == KIND_ROTP && slot != 2'd0)));

  always_comb begin
    hazard = 1'b0;
    for (int stage = 0; stage < 4; stage++) begin
      if (pending[stage] && (pending_dest[stage] == read_a || pending_dest[stage] == read_b)) begin
        hazard = reading;
      end
    end
  end

  logic issue;
  logic serial_start;

  assign issue = active & multiply_kind & ~hazard;
  assign serial_start = active & serial_kind & ~hazard;

  // micro-operation for the accumulate pipeline
  logic        issue_sum;
  logic        issue_first;
  logic        issue_write;
  logic        issue_neg;
  logic [7:0]  issue_dest;
  logic [23:0] issue_a;
  logic [23:0] issue_b;
  logic        issue_fused;

  always_comb begin
    issue_sum = (kind == KIND_ADD) | (kind == KIND_AXPY && slot == 2'd0);
    issue_first = flag_first & (~flag_dot | element == 4'd0);
    issue_write = flag_write & (~flag_dot | final_element);
    issue_neg = flag_neg;
    issue_dest = address_d;
    issue_a = data_a;
    issue_b = data_b;
    issue_fused = 1'b0;
    if (fast_axpy) begin
      issue_sum = 1'b0;
      issue_first = 1'b1;
      issue_write = 1'b1;
      issue_a = hold_x;
      issue_fused = 1'b1;
    end else if (kind == KIND_AXPY) begin
      issue_first = slot == 2'd0;
      issue_write = slot == 2'd1;
      issue_neg = flag_neg & (slot == 2'd1);
    end
    if (kind == KIND_ROTP) begin
      issue_first = ~slot[0];
      issue_write = slot[0];
      issue_neg = slot == 2'd1;
      issue_dest = (slot == 2'd1) ? address_a : address_b;
      case (slot)
        2'd0: begin
          issue_a = data_a;
          issue_b = cos_value;
        end
        2'd1: begin
          issue_a = hold_y;
          issue_b = sin_value;
        end
        2'd2: begin
          issue_a = hold_x;
          issue_b = sin_value;
        end
        default: begin
          issue_a = hold_y;
          issue_b = cos_value;
        end
      endcase
    end
  end

  // serial units
  logic        divider_done;
  logic [23:0] divider_result;
  logic        divider_sat;
  logic        cordic_done;
  logic [23:0] cordic_angle;
  logic [23:0] cordic_cos;
  logic [23:0] cordic_sin;
  logic        serial_done;

  jade_out_divider u_divider (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (serial_start & (kind == KIND_DIV || kind == KIND_SQRT)),
    .root   (kind == KIND_SQRT),
    .a      (data_a),
    .b      (data_b),
    .done   (divider_done),
    .result (divider_result),
    .sat    (divider_sat)
  );

  jade_out_cordic u_cordic (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (serial_start & (kind == KIND_VEC || kind == KIND_ROT || kind == KIND_VROT)),
    .rotate    (kind == KIND_ROT),
    .full      (flag_negb),
    .chain     (kind == KIND_VROT),
    .quarter   (flag_shift[0]),
    .x_in      (data_a),
    .y_in      (data_b),
    .done      (cordic_done),
    .angle     (cordic_angle),
    .cos_value (cordic_cos),
    .sin_value (cordic_sin)
  );

  assign serial_done = waiting & (divider_done | cordic_done);

  // sequencing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      loaded <= 1'b0;
      waiting <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      loaded <= 1'b0;
      waiting <= 1'b0;
    end else if (running) begin
      if (!loaded) begin
        loaded <= 1'b1;
      end else if (waiting) begin
        if (serial_done) begin
          waiting <= 1'b0;
        end
      end else if (serial_start) begin
        waiting <= 1'b1;
      end else if (kind == KIND_LOOP) begin
        if (loop_count < loop_total - 8'd1) begin
          loaded <= 1'b0;
        end
      end else if (!multiply_kind && !serial_kind) begin
        running <= 1'b0;
      end
    end
  end

  logic next_instruction;

  always_comb begin
    next_instruction = 1'b0;
    if (running && !loaded) begin
      next_instruction = 1'b1;
    end else if (serial_done) begin
      next_instruction = 1'b1;
    end else if (issue && final_slot && final_element) begin
      next_instruction = 1'b1;
    end else if (active && kind == KIND_LOOP && loop_count >= loop_total - 8'd1) begin
      next_instruction = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      pc <= 10'd0;
      loop_count <= 8'd0;
    end else if (active && kind == KIND_LOOP) begin
      if (loop_count < loop_total - 8'd1) begin
        loop_count <= loop_count + 8'd1;
        pc <= loop_target;
      end else begin
        loop_count <= 8'd0;
      end
    end
    if (next_instruction) begin
      instruction <= rom_word[23:0];
      pc <= pc + 10'd1;
      element <= 4'd0;
      slot <= 2'd0;
      address_d <= rom_word[31:24];
      address_a <= rom_word[39:32];
      address_b <= rom_word[47:40];
    end else if (issue) begin
      if (kind == KIND_ROTP && slot == 2'd0) begin
        hold_x <= data_a;
        hold_y <= data_b;
      end
      if (axpy_prologue) begin
        hold_x <= data_a;
      end
      if (final_slot) begin
        slot <= fast_axpy ? 2'd1 : 2'd0;
        element <= element + 4'd1;
        address_d <= address_d + stride_d;
        address_a <= address_a + stride_a;
        address_b <= address_b + stride_b;
      end else begin
        slot <= slot + 2'd1;
      end
    end
  end

  // accumulate pipeline
  logic        mac_busy;
  logic        mac_wr_en;
  logic [7:0]  mac_wr_addr;
  logic [23:0] mac_wr_data;
  logic        mac_wr_sat;

  jade_out_mac u_mac (
    .clk          (clk),
    .rst_n        (rst_n),
    .issue_valid  (issue & ~axpy_prologue),
    .issue_sum    (issue_sum),
    .issue_first  (issue_first),
    .issue_write  (issue_write),
    .issue_neg    (issue_neg),
    .issue_negb   ((kind == KIND_ADD) & flag_negb),
    .issue_shift  ((kind == KIND_ROTP) ? 2'd0 : flag_shift),
    .issue_dest   (issue_dest),
    .issue_a      (issue_a),
    .issue_b      (issue_b),
    .issue_fused  (issue_fused),
    .issue_addend (data_a),
    .pending      (pending),
    .pending_dest (pending_dest),
    .busy         (mac_busy),
    .wr_en        (mac_wr_en),
    .wr_addr      (mac_wr_addr),
    .wr_data      (mac_wr_data),
    .wr_sat       (mac_wr_sat)
  );

  // write port: pipeline, serial result, then the host
  logic        serial_write;
  logic        rot_write;
  logic        wr_en;
  logic [7:0]  wr_addr;
  logic [23:0] wr_data;

  assign serial_write = serial_done & (kind != KIND_ROT) & (kind != KIND_VROT);
  assign rot_write = serial_done & ((kind == KIND_ROT) | (kind == KIND_VROT));

  always_comb begin
    if (mac_wr_en) begin
      wr_en = 1'b1;
      wr_addr = mac_wr_addr;
      wr_data = mac_wr_data;
    end else if (serial_write) begin
      wr_en = 1'b1;
      wr_addr = address_d;
      wr_data = (kind == KIND_VEC) ? cordic_angle : divider_result;
    end else begin
      wr_en = host_wr_en;
      wr_addr = host_wr_addr;
      wr_data = host_wr_data;
    end
  end

  jade_out_regfile u_regfile (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .wr_en     (wr_en),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data),
    .rot_wr    (rot_write),
    .cos_in    (cordic_cos),
    .sin_in    (cordic_sin),
    .rd_addr_a (running ? read_a : host_rd_addr),
    .rd_data_a (data_a),
    .rd_addr_b (read_b),
    .rd_data_b (data_b),
    .cos_value (cos_value),
    .sin_value (sin_value)
  );

  assign host_rd_data = data_a;

  // sticky saturation flag
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      saturated <= 1'b0;
    end else if ((mac_wr_en && mac_wr_sat) || (serial_write && kind != KIND_VEC && divider_sat)) begin
      saturated <= 1'b1;
    end
  end

  assign busy = running | mac_busy;

  // a serial result never meets a pipeline write
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(mac_wr_en && serial_write));
    end
  end

endmodule
