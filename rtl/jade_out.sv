// Output unit: path selection, shift-invariance solve, result frames.
// Matrices are taken from the engines in turn. The eigenvalues and the four
// strongest eigenvectors are copied into a small register file, the engine is
// released, and a fixed program solves both shift-invariance equations, pairs
// them and forms the path powers. The results then go into a frame buffer that
// drains to the stream while the next matrix is fetched.
module jade_out #(
  parameter int NUM_ENGINES = 2,
  parameter int TAG_BITS    = 35
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  input  logic [NUM_ENGINES-1:0]               eng_done,
  input  logic [NUM_ENGINES-1:0][5:0]          eng_exp,
  input  logic [NUM_ENGINES-1:0][TAG_BITS-1:0] eng_tag,
  output logic [NUM_ENGINES-1:0]               res_rd_en,
  output logic [NUM_ENGINES-1:0][7:0]          res_addr0,
  output logic [NUM_ENGINES-1:0][7:0]          res_addr1,
  input  logic [NUM_ENGINES-1:0][17:0]         res_data0,
  input  logic [NUM_ENGINES-1:0][17:0]         res_data1,
  output logic [NUM_ENGINES-1:0]               res_release,

  output logic [63:0]                          m_axis_tdata,
  output logic                                 m_axis_tvalid,
  output logic                                 m_axis_tlast,
  input  logic                                 m_axis_tready,

  output logic                                 ev_result_out
);

  typedef enum logic [1:0] {
    FETCH,
    RUN,
    WAIT,
    COPY
  } phase_t;

  phase_t phase;

  logic        loaded;
  logic        host_wr_en;
  logic [7:0]  host_wr_addr;
  logic [23:0] host_wr_data;
  logic [7:0]  host_rd_addr;
  logic [23:0] host_rd_data;
  logic        core_busy;
  logic        saturated;
  logic        copy_done;
  logic        frame_free;
  logic [7:0]  job_seq;
  logic [2:0]  job_paths;
  logic [5:0]  job_exp;
  logic        job_weak;
  logic        job_capped;

  // copy from the engines
  jade_out_fetch #(
    .NUM_ENGINES (NUM_ENGINES),
    .TAG_BITS    (TAG_BITS)
  ) u_fetch (
    .clk         (clk),
    .rst_n       (rst_n),
    .go          (phase == FETCH),
    .eng_done    (eng_done),
    .eng_exp     (eng_exp),
    .eng_tag     (eng_tag),
    .res_rd_en   (res_rd_en),
    .res_addr0   (res_addr0),
    .res_addr1   (res_addr1),
    .res_data0   (res_data0),
    .res_release (res_release),
    .wr_en       (host_wr_en),
    .wr_addr     (host_wr_addr),
    .wr_data     (host_wr_data),
    .loaded      (loaded),
    .job_seq     (job_seq),
    .job_paths   (job_paths),
    .job_exp     (job_exp),
    .job_weak    (job_weak),
    .job_capped  (job_capped)
  );

  // solve
  jade_out_core u_core (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .start        (loaded),
    .busy         (core_busy),
    .saturated    (saturated),
    .host_wr_en   (host_wr_en),
    .host_wr_addr (host_wr_addr),
    .host_wr_data (host_wr_data),
    .host_rd_addr (host_rd_addr),
    .host_rd_data (host_rd_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= FETCH;
    end else begin
      case (phase)
        FETCH: begin
          if (loaded) begin
            phase <= RUN;
          end
        end
        RUN: begin
          if (!core_busy) begin
            phase <= WAIT;
          end
        end
        WAIT: begin
          if (frame_free) begin
            phase <= COPY;
          end
        end
        default: begin
          if (copy_done) begin
            phase <= FETCH;
          end
        end
      endcase
    end
  end

  // result frame
  logic [2:0] status;

  assign status = job_weak ? {1'b0, saturated, 1'b1} : {job_capped, saturated, 1'b0};

  jade_out_frame u_frame (
    .clk           (clk),
    .rst_n         (rst_n),
    .copy_start    (phase == WAIT && frame_free),
    .seq           (job_seq),
    .paths         (job_paths),
    .exp           (job_exp),
    .status        (status),
    .rd_addr       (host_rd_addr),
    .rd_data       (host_rd_data),
    .copy_done     (copy_done),
    .free          (frame_free),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .ev_result_out (ev_result_out)
  );

endmodule
