// Register block: software's view of JADE over AHB-Lite on fabric_clk. The
// configuration is held here and sent to the core again and again by
// handshake while the fabric sees the core out of reset, so a reset of either
// side heals by itself within a round trip of the release.
// The core sends its event counts and engine figures back the same way, and
// they accumulate into counters, interrupt status and the figure registers.
module jade_regs #(
  parameter int NUM_ENGINES = 2
) (
  input  logic                         fabric_clk,
  input  logic                         fabric_rst_n,
  input  logic                         core_clk,
  input  logic                         core_rst_n,
  input  logic                         scan_en,

  input  logic                         ahb_hsel,
  input  logic [11:0]                  ahb_haddr,
  input  logic [1:0]                   ahb_htrans,
  input  logic                         ahb_hwrite,
  input  logic [2:0]                   ahb_hsize,
  input  logic [31:0]                  ahb_hwdata,
  input  logic                         ahb_hready,
  output logic                         ahb_hreadyout,
  output logic [31:0]                  ahb_hrdata,
  output logic                         ahb_hresp,
  output logic                         irq,

  output logic                         cfg_valid,
  output logic [2:0]                   cfg_max_paths,
  output logic [7:0]                   cfg_rel_threshold,
  output logic [15:0]                  cfg_abs_floor,

  input  logic                         ev_frame_in,
  input  logic                         ev_frame_bad,
  input  logic                         ev_result_out,
  input  logic [NUM_ENGINES-1:0]       eng_cycles_valid,
  input  logic [NUM_ENGINES-1:0][15:0] eng_cycles,
  input  logic [NUM_ENGINES-1:0][3:0]  eng_turnaround_max
);

  // register map, word index = offset / 4
  localparam int ID             = 0;
  localparam int VERSION        = 1;
  localparam int CONTROL        = 2;
  localparam int CONFIG         = 3;
  localparam int IRQ_STATUS     = 4;
  localparam int IRQ_ENABLE     = 5;
  localparam int STATUS         = 6;
  localparam int FRAMES_IN      = 8;
  localparam int FRAMES_BAD     = 9;
  localparam int RESULTS_OUT    = 10;
  localparam int MATRIX_CYCLES  = 12;
  localparam int MAX_TURNAROUND = 13;

  localparam logic [15:0] MAPPED   = 16'b0011_0111_0111_1111;
  localparam logic [15:0] WRITABLE = 16'b0000_0000_0011_1100;

  // "JADE" in ASCII, then major 1, minor 0 and the engine count
  localparam logic [31:0] ID_VALUE      = 32'h4A41_4445;
  localparam logic [31:0] VERSION_VALUE = {8'd1, 8'd0, 8'd0, 8'(NUM_ENGINES)};

  localparam logic [2:0]  DEFAULT_MAX_PATHS     = 3'd4;
  localparam logic [7:0]  DEFAULT_REL_THRESHOLD = 8'h20;
  localparam logic [15:0] DEFAULT_ABS_FLOOR     = 16'h0100;
  localparam logic [26:0] DEFAULT_CONFIG = {DEFAULT_ABS_FLOOR, DEFAULT_REL_THRESHOLD, DEFAULT_MAX_PATHS};

  localparam int COUNT_BITS  = 8;
  localparam int REPORT_BITS = 3 * COUNT_BITS + 16 + 4;

  logic [15:0][31:0] registers;
  logic              write_strobe;
  logic [3:0]        write_index;

  // bus front end
  jade_regs_bus #(
    .MAPPED   (MAPPED),
    .WRITABLE (WRITABLE)
  ) u_bus (
    .clk           (fabric_clk),
    .rst_n         (fabric_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .registers     (registers),
    .write_strobe  (write_strobe),
    .write_index   (write_index)
  );

  // write strobes
  logic write_control;
  logic write_config;
  logic write_irq_status;
  logic write_irq_enable;

  assign write_control = write_strobe && write_index == 4'(CONTROL);
  assign write_config = write_strobe && write_index == 4'(CONFIG);
  assign write_irq_status = write_strobe && write_index == 4'(IRQ_STATUS);
  assign write_irq_enable = write_strobe && write_index == 4'(IRQ_ENABLE);

  // settings behind their own clock gate
  logic        settings_clk;
  logic [2:0]  config_max_paths;
  logic [7:0]  config_rel_threshold;
  logic [15:0] config_abs_floor;
  logic [2:0]  irq_enable;
  logic [2:0]  max_paths_written;

  jade_clock_gate u_settings_gate (
    .clk         (fabric_clk),
    .enable      (write_config || write_irq_enable || !fabric_rst_n),
    .test_enable (scan_en),
    .gclk        (settings_clk)
  );

  // A path maximum outside 1 to 4 is stored as the nearest legal value.
  always_comb begin
    max_paths_written = ahb_hwdata[2:0];
    if (ahb_hwdata[2:0] == 3'd0) begin
      max_paths_written = 3'd1;
    end else if (ahb_hwdata[2:0] > 3'd4) begin
      max_paths_written = 3'd4;
    end
  end

  always_ff @(posedge settings_clk) begin
    if (!fabric_rst_n) begin
      config_max_paths <= DEFAULT_MAX_PATHS;
      config_rel_threshold <= DEFAULT_REL_THRESHOLD;
      config_abs_floor <= DEFAULT_ABS_FLOOR;
      irq_enable <= '0;
    end else begin
      if (write_config) begin
        config_max_paths <= max_paths_written;
        config_rel_threshold <= ahb_hwdata[15:8];
        config_abs_floor <= ahb_hwdata[31:16];
      end
      if (write_irq_enable) begin
        irq_enable <= ahb_hwdata[2:0];
      end
    end
  end

  // core reset as seen from the fabric
  logic core_running;
  logic core_in_reset;

  jade_sync u_core_reset_sync (
    .clk (fabric_clk),
    .d   (core_rst_n),
    .q   (core_running)
  );

  assign core_in_reset = !core_running;

  // configuration to the core
  // Words are launched only while the fabric sees the core running. A word
  // loaded before the fabric saw a core release may hold a value that a later
  // write or a fabric reset replaced, and it would still set cfg_valid.
  logic        config_ready;
  logic        config_received;
  logic [26:0] config_core;

  jade_handshake #(
    .WIDTH       (27),
    .RESET_VALUE (DEFAULT_CONFIG)
  ) u_config_handshake (
    .src_clk   (fabric_clk),
    .src_rst_n (fabric_rst_n),
    .src_valid (core_running),
    .src_data  ({config_abs_floor, config_rel_threshold, config_max_paths}),
    .src_ready (config_ready),
    .dst_clk   (core_clk),
    .dst_rst_n (core_rst_n),
    .dst_valid (config_received),
    .dst_data  (config_core)
  );

  assign {cfg_abs_floor, cfg_rel_threshold, cfg_max_paths} = config_core;

  // A configuration is pending from a write, a fabric reset or a core reset
  // until a word sent after it has made the whole round trip.
  logic config_dirty;
  logic config_carrying;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      config_dirty <= 1'b1;
      config_carrying <= 1'b0;
    end else begin
      config_dirty <= write_config || core_in_reset || (config_dirty && !config_ready);
      if (config_ready) begin
        config_carrying <= config_dirty;
      end
    end
  end

  // reports from the core
  logic                  report_ready;
  logic [COUNT_BITS-1:0] report_frames_in;
  logic [COUNT_BITS-1:0] report_frames_bad;
  logic [COUNT_BITS-1:0] report_results_out;
  logic [15:0]           report_matrix_cycles;
  logic [3:0]            report_max_turnaround;

  jade_regs_core #(
    .NUM_ENGINES (NUM_ENGINES),
    .COUNT_BITS  (COUNT_BITS)
  ) u_core (
    .clk                   (core_clk),
    .rst_n                 (core_rst_n),
    .ev_frame_in           (ev_frame_in),
    .ev_frame_bad          (ev_frame_bad),
    .ev_result_out         (ev_result_out),
    .eng_cycles_valid      (eng_cycles_valid),
    .eng_cycles            (eng_cycles),
    .eng_turnaround_max    (eng_turnaround_max),
    .report_ready          (report_ready),
    .report_frames_in      (report_frames_in),
    .report_frames_bad     (report_frames_bad),
    .report_results_out    (report_results_out),
    .report_matrix_cycles  (report_matrix_cycles),
    .report_max_turnaround (report_max_turnaround),
    .config_received       (config_received),
    .cfg_valid             (cfg_valid)
  );

  logic                   report_received;
  logic [REPORT_BITS-1:0] report;
  logic [COUNT_BITS-1:0]  delta_frames_in;
  logic [COUNT_BITS-1:0]  delta_frames_bad;
  logic [COUNT_BITS-1:0]  delta_results_out;
  logic [15:0]            received_matrix_cycles;
  logic [3:0]             received_max_turnaround;

  jade_handshake #(
    .WIDTH (REPORT_BITS)
  ) u_report_handshake (
    .src_clk   (core_clk),
    .src_rst_n (core_rst_n),
    .src_valid (1'b1),
    .src_data  ({report_frames_in, report_frames_bad, report_results_out,
                 report_matrix_cycles, report_max_turnaround}),
    .src_ready (report_ready),
    .dst_clk   (fabric_clk),
    .dst_rst_n (fabric_rst_n),
    .dst_valid (report_received),
    .dst_data  (report)
  );

  assign {delta_frames_in, delta_frames_bad, delta_results_out,
          received_matrix_cycles, received_max_turnaround} = report;

  // counters and figures
  logic [31:0] frames_in;
  logic [31:0] frames_bad;
  logic [31:0] results_out;
  logic [15:0] matrix_cycles;
  logic [3:0]  max_turnaround;
  logic        clear_counters;

  assign clear_counters = write_control && ahb_hwdata[0];

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      frames_in <= '0;
      frames_bad <= '0;
      results_out <= '0;
    end else if (clear_counters || report_received) begin
      // A clear meeting a report keeps the report's events.
      frames_in <= (clear_counters ? '0 : frames_in) + (report_received ? 32'(delta_frames_in) : '0);
      frames_bad <= (clear_counters ? '0 : frames_bad) + (report_received ? 32'(delta_frames_bad) : '0);
      results_out <= (clear_counters ? '0 : results_out) + (report_received ? 32'(delta_results_out) : '0);
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      matrix_cycles <= '0;
      max_turnaround <= '0;
    end else if (report_received) begin
      matrix_cycles <= received_matrix_cycles;
      max_turnaround <= received_max_turnaround;
    end
  end

  // interrupt
  logic [2:0] irq_events;
  logic [2:0] irq_status;

  assign irq_events = report_received ? {delta_frames_in != '0, delta_frames_bad != '0, delta_results_out != '0} : '0;

  // A new event wins over a write-one-to-clear in the same cycle.
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      irq_status <= '0;
    end else begin
      irq_status <= (write_irq_status ? irq_status & ~ahb_hwdata[2:0] : irq_status) | irq_events;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status & irq_enable);
    end
  end

  // read values
  always_comb begin
    registers = '0;
    registers[ID] = ID_VALUE;
    registers[VERSION] = VERSION_VALUE;
    registers[CONFIG] = {config_abs_floor, config_rel_threshold, 5'd0, config_max_paths};
    registers[IRQ_STATUS] = {29'd0, irq_status};
    registers[IRQ_ENABLE] = {29'd0, irq_enable};
    registers[STATUS] = {30'd0, config_dirty || config_carrying, core_in_reset};
    registers[FRAMES_IN] = frames_in;
    registers[FRAMES_BAD] = frames_bad;
    registers[RESULTS_OUT] = results_out;
    registers[MATRIX_CYCLES] = {16'd0, matrix_cycles};
    registers[MAX_TURNAROUND] = {28'd0, max_turnaround};
  end

endmodule
