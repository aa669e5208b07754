// JADE top: joint angle-delay estimator
module jade #(
  parameter int NUM_ENGINES = 2
) (
  input  logic        core_clk,
  input  logic        fabric_clk,
  input  logic        core_rst_n,
  input  logic        fabric_rst_n,

  // channel-estimate stream in
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  // result stream out
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  // register port
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        irq,

  // test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int TAG_BITS = 35;

  logic core_rst_sync_n;
  logic fabric_rst_sync_n;

  // resets
  jade_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_in_n   (core_rst_n),
    .test_mode  (test_mode),
    .rst_out_n  (core_rst_sync_n)
  );

  jade_reset_sync u_fabric_reset_sync (
    .clk        (fabric_clk),
    .rst_in_n   (fabric_rst_n),
    .test_mode  (test_mode),
    .rst_out_n  (fabric_rst_sync_n)
  );

  // configuration on the core side
  logic        cfg_valid;
  logic [2:0]  cfg_max_paths;
  logic [7:0]  cfg_rel_threshold;
  logic [15:0] cfg_abs_floor;

  // events and engine figures for the register block
  logic        ev_frame_in;
  logic        ev_frame_bad;
  logic        ev_result_out;
  logic [NUM_ENGINES-1:0]       eng_cycles_valid;
  logic [NUM_ENGINES-1:0][15:0] eng_cycles;
  logic [NUM_ENGINES-1:0][3:0]  eng_turnaround_max;

  // input buffers
  logic [1:0]       inbuf_wr_en;
  logic [7:0]       inbuf_wr_addr;
  logic [63:0]      inbuf_wr_data;
  logic [1:0]       inbuf_rd_en;
  logic [7:0]       inbuf_rd_addr;
  logic [1:0][63:0] inbuf_rd_data;
  logic [1:0]       buf_full;
  logic [1:0][TAG_BITS-1:0] buf_tag;
  logic [1:0]       buf_release;

  // accumulator banks
  logic [7:0]       bank_rd_en;
  logic [7:0][4:0]  bank_rd_addr;
  logic [7:0][45:0] bank_rd_data;
  logic [7:0]       bank_wr_en;
  logic [7:0][4:0]  bank_wr_addr;
  logic [7:0][45:0] bank_wr_data;

  // engine load bus
  logic [NUM_ENGINES-1:0] eng_idle;
  logic                   load_valid;
  logic [1:0]             load_sel;
  logic [6:0]             load_addr;
  logic [17:0]            load_data;
  logic                   load_last;
  logic [5:0]             load_exp;
  logic [TAG_BITS-1:0]    load_tag;

  // engine results
  logic [NUM_ENGINES-1:0]               eng_done;
  logic [NUM_ENGINES-1:0][5:0]          eng_exp;
  logic [NUM_ENGINES-1:0][TAG_BITS-1:0] eng_tag;
  logic [NUM_ENGINES-1:0]               res_rd_en;
  logic [NUM_ENGINES-1:0][7:0]          res_addr0;
  logic [NUM_ENGINES-1:0][7:0]          res_addr1;
  logic [NUM_ENGINES-1:0][17:0]         res_data0;
  logic [NUM_ENGINES-1:0][17:0]         res_data1;
  logic [NUM_ENGINES-1:0]               res_release;

  // stream input
  jade_stream_in #(
    .TAG_BITS (TAG_BITS)
  ) u_stream_in (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tready     (s_axis_tready),
    .cfg_valid         (cfg_valid),
    .cfg_max_paths     (cfg_max_paths),
    .cfg_rel_threshold (cfg_rel_threshold),
    .cfg_abs_floor     (cfg_abs_floor),
    .wr_en             (inbuf_wr_en),
    .wr_addr           (inbuf_wr_addr),
    .wr_data           (inbuf_wr_data),
    .buf_full          (buf_full),
    .buf_tag           (buf_tag),
    .buf_release       (buf_release),
    .ev_frame_in       (ev_frame_in),
    .ev_frame_bad      (ev_frame_bad)
  );

  // input buffers
  jade_inbuf u_inbuf0 (
    .clk     (core_clk),
    .wr_en   (inbuf_wr_en[0]),
    .wr_addr (inbuf_wr_addr),
    .wr_data (inbuf_wr_data),
    .rd_en   (inbuf_rd_en[0]),
    .rd_addr (inbuf_rd_addr),
    .rd_data (inbuf_rd_data[0])
  );

  jade_inbuf u_inbuf1 (
    .clk     (core_clk),
    .wr_en   (inbuf_wr_en[1]),
    .wr_addr (inbuf_wr_addr),
    .wr_data (inbuf_wr_data),
    .rd_en   (inbuf_rd_en[1]),
    .rd_addr (inbuf_rd_addr),
    .rd_data (inbuf_rd_data[1])
  );

  // covariance unit
  jade_cov #(
    .NUM_ENGINES (NUM_ENGINES),
    .TAG_BITS    (TAG_BITS)
  ) u_cov (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .buf_full     (buf_full),
    .buf_tag      (buf_tag),
    .buf_release  (buf_release),
    .inbuf_rd_en  (inbuf_rd_en),
    .inbuf_rd_addr(inbuf_rd_addr),
    .inbuf_rd_data(inbuf_rd_data),
    .bank_rd_en   (bank_rd_en),
    .bank_rd_addr (bank_rd_addr),
    .bank_rd_data (bank_rd_data),
    .bank_wr_en   (bank_wr_en),
    .bank_wr_addr (bank_wr_addr),
    .bank_wr_data (bank_wr_data),
    .eng_idle     (eng_idle),
    .load_valid   (load_valid),
    .load_sel     (load_sel),
    .load_addr    (load_addr),
    .load_data    (load_data),
    .load_last    (load_last),
    .load_exp     (load_exp),
    .load_tag     (load_tag)
  );

  // accumulator banks
  jade_bank u_bank0 (.clk(core_clk), .rd_en(bank_rd_en[0]), .rd_addr(bank_rd_addr[0]), .rd_data(bank_rd_data[0]),
                     .wr_en(bank_wr_en[0]), .wr_addr(bank_wr_addr[0]), .wr_data(bank_wr_data[0]));
  jade_bank u_bank1 (.clk(core_clk), .rd_en(bank_rd_en[1]), .rd_addr(bank_rd_addr[1]), .rd_data(bank_rd_data[1]),
                     .wr_en(bank_wr_en[1]), .wr_addr(bank_wr_addr[1]), .wr_data(bank_wr_data[1]));
  jade_bank u_bank2 (.clk(core_clk), .rd_en(bank_rd_en[2]), .rd_addr(bank_rd_addr[2]), .rd_data(bank_rd_data[2]),
                     .wr_en(bank_wr_en[2]), .wr_addr(bank_wr_addr[2]), .wr_data(bank_wr_data[2]));
  jade_bank u_bank3 (.clk(core_clk), .rd_en(bank_rd_en[3]), .rd_addr(bank_rd_addr[3]), .rd_data(bank_rd_data[3]),
                     .wr_en(bank_wr_en[3]), .wr_addr(bank_wr_addr[3]), .wr_data(bank_wr_data[3]));
  jade_bank u_bank4 (.clk(core_clk), .rd_en(bank_rd_en[4]), .rd_addr(bank_rd_addr[4]), .rd_data(bank_rd_data[4]),
                     .wr_en(bank_wr_en[4]), .wr_addr(bank_wr_addr[4]), .wr_data(bank_wr_data[4]));
  jade_bank u_bank5 (.clk(core_clk), .rd_en(bank_rd_en[5]), .rd_addr(bank_rd_addr[5]), .rd_data(bank_rd_data[5]),
                     .wr_en(bank_wr_en[5]), .wr_addr(bank_wr_addr[5]), .wr_data(bank_wr_data[5]));
  jade_bank u_bank6 (.clk(core_clk), .rd_en(bank_rd_en[6]), .rd_addr(bank_rd_addr[6]), .rd_data(bank_rd_data[6]),
                     .wr_en(bank_wr_en[6]), .wr_addr(bank_wr_addr[6]), .wr_data(bank_wr_data[6]));
  jade_bank u_bank7 (.clk(core_clk), .rd_en(bank_rd_en[7]), .rd_addr(bank_rd_addr[7]), .rd_data(bank_rd_data[7]),
                     .wr_en(bank_wr_en[7]), .wr_addr(bank_wr_addr[7]), .wr_data(bank_wr_data[7]));

  // solver engines
  for (genvar e = 0; e < NUM_ENGINES; e++) begin : engines
    jade_engine #(
      .ENGINE_ID (e),
      .TAG_BITS  (TAG_BITS)
    ) u_engine (
      .clk            (core_clk),
      .rst_n          (core_rst_sync_n),
      .scan_en        (scan_en),
      .idle           (eng_idle[e]),
      .load_valid     (load_valid),
      .load_sel       (load_sel),
      .load_addr      (load_addr),
      .load_data      (load_data),
      .load_last      (load_last),
      .load_exp       (load_exp),
      .load_tag       (load_tag),
      .done           (eng_done[e]),
      .res_exp        (eng_exp[e]),
      .res_tag        (eng_tag[e]),
      .res_rd_en      (res_rd_en[e]),
      .res_addr0      (res_addr0[e]),
      .res_addr1      (res_addr1[e]),
      .res_data0      (res_data0[e]),
      .res_data1      (res_data1[e]),
      .res_release    (res_release[e]),
      .cycles_valid   (eng_cycles_valid[e]),
      .cycles         (eng_cycles[e]),
      .turnaround_max (eng_turnaround_max[e])
    );
  end

  // output unit
  jade_out #(
    .NUM_ENGINES (NUM_ENGINES),
    .TAG_BITS    (TAG_BITS)
  ) u_out (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .eng_done      (eng_done),
    .eng_exp       (eng_exp),
    .eng_tag       (eng_tag),
    .res_rd_en     (res_rd_en),
    .res_addr0     (res_addr0),
    .res_addr1     (res_addr1),
    .res_data0     (res_data0),
    .res_data1     (res_data1),
    .res_release   (res_release),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .ev_result_out (ev_result_out)
  );

  // register block and crossings
  jade_regs #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_regs (
    .fabric_clk         (fabric_clk),
    .fabric_rst_n       (fabric_rst_sync_n),
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_sync_n),
    .scan_en            (scan_en),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hresp          (ahb_hresp),
    .irq                (irq),
    .cfg_valid          (cfg_valid),
    .cfg_max_paths      (cfg_max_paths),
    .cfg_rel_threshold  (cfg_rel_threshold),
    .cfg_abs_floor      (cfg_abs_floor),
    .ev_frame_in        (ev_frame_in),
    .ev_frame_bad       (ev_frame_bad),
    .ev_result_out      (ev_result_out),
    .eng_cycles_valid   (eng_cycles_valid),
    .eng_cycles         (eng_cycles),
    .eng_turnaround_max (eng_turnaround_max)
  );

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
