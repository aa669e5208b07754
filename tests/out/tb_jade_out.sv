// Unit bench of the output unit with engine stand-ins and a random sink
module tb_jade_out;

  localparam int NUM_ENGINES = 2;
  localparam int TAG_BITS = 35;
  localparam int IMAGE_WORDS = 222;
  localparam int MAX_MATRICES = 64;
  localparam int MAX_WORDS = 5 * MAX_MATRICES;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.476 clk = ~clk;

  logic [NUM_ENGINES-1:0]               eng_done;
  logic [NUM_ENGINES-1:0][5:0]          eng_exp;
  logic [NUM_ENGINES-1:0][TAG_BITS-1:0] eng_tag;
  logic [NUM_ENGINES-1:0]               res_rd_en;
  logic [NUM_ENGINES-1:0][7:0]          res_addr0;
  logic [NUM_ENGINES-1:0][7:0]          res_addr1;
  logic [NUM_ENGINES-1:0][17:0]         res_data0;
  logic [NUM_ENGINES-1:0][17:0]         res_data1;
  logic [NUM_ENGINES-1:0]               res_release;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready;
  logic        ev_result_out;

  jade_out #(
    .NUM_ENGINES (NUM_ENGINES),
    .TAG_BITS    (TAG_BITS)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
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

  logic [17:0] images [MAX_MATRICES * IMAGE_WORDS];
  logic [40:0] meta [MAX_MATRICES];
  logic [64:0] expected [MAX_WORDS];
  int matrices;
  int words;
  int ready_percent;

  initial begin
    $readmemh("images.hex", images);
    $readmemh("meta.hex", meta);
    $readmemh("expected.hex", expected);
    if (!$value$plusargs("matrices=%d", matrices)) matrices = 0;
    if (!$value$plusargs("words=%d", words)) words = 0;
    if (!$value$plusargs("ready=%d", ready_percent)) ready_percent = 60;
  end

  // engine stand-ins: engine e serves matrices e, e + 2, ...
  int holding [NUM_ENGINES];
  logic [NUM_ENGINES-1:0][17:0] read_stage;

  for (genvar e = 0; e < NUM_ENGINES; e++) begin : engines
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        holding[e] <= e;
      end else if (res_release[e]) begin
        holding[e] <= holding[e] + NUM_ENGINES;
      end
      read_stage[e] <= images[holding[e] * IMAGE_WORDS + int'(res_addr0[e])];
      res_data0[e] <= read_stage[e];
      res_data1[e] <= 18'h3ffff;
    end

    assign eng_done[e] = rst_n && holding[e] < matrices;
    assign eng_exp[e] = meta[holding[e] % MAX_MATRICES][5:0];
    assign eng_tag[e] = meta[holding[e] % MAX_MATRICES][40:6];

    always_ff @(posedge clk) begin
      if (rst_n && res_rd_en[e] && !eng_done[e]) begin
        $error("engine %0d read while not done", e);
      end
      if (rst_n && res_rd_en[e] && res_addr0[e] > 8'd221) begin
        $error("engine %0d address %0d out of range", e, res_addr0[e]);
      end
    end
  end

  // random sink
  always_ff @(posedge clk) begin
    m_axis_tready <= ($urandom % 100) < ready_percent;
  end

  // scoreboard
  int received = 0;
  int errors = 0;
  int frames = 0;
  int events = 0;
  longint first_release = -1;
  longint last_release = -1;
  int releases = 0;
  longint cycle = 0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      received <= 0;
      frames <= 0;
      events <= 0;
      releases <= 0;
      first_release <= -1;
    end else if (m_axis_tvalid && m_axis_tready) begin
      if (received >= words) begin
        $error("extra word %h", m_axis_tdata);
        errors <= errors + 1;
      end else if ({m_axis_tlast, m_axis_tdata} !== expected[received]) begin
        $error("word %0d: got %b %h, expected %h", received, m_axis_tlast, m_axis_tdata, expected[received]);
        errors <= errors + 1;
      end
      received <= received + 1;
      if (m_axis_tlast) begin
        frames <= frames + 1;
      end
    end
    if (rst_n && ev_result_out) begin
      events <= events + 1;
    end
    if (rst_n && |res_release) begin
      releases <= releases + 1;
      if (first_release < 0) first_release <= cycle;
      last_release <= cycle;
    end
  end

  // a reset in the middle of a frame cuts it short, and the stream starts
  // again from the first matrix
  string test;

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "";
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    if (test == "reset") begin
      wait (received >= 4 && m_axis_tvalid && !m_axis_tlast);
      @(negedge clk);
      #0.1;
      rst_n <= 1'b0;
      #0.01;
      if (m_axis_tvalid) begin
        $error("m_axis_tvalid high in reset");
      end
      repeat (3) @(posedge clk);
      @(negedge clk);
      rst_n <= 1'b1;
      $display("reset at cycle %0d", cycle);
    end
    wait (received >= words || cycle > longint'(matrices) * 6000 + 1000);
    repeat (20) @(posedge clk);
    if (received != words) begin
      $error("received %0d of %0d words", received, words);
    end
    if (events != frames) begin
      $error("%0d frame events for %0d frames", events, frames);
    end
    if (releases > 1) begin
      $display("FIGURE out_matrix_cycles %0d", (last_release - first_release) / (releases - 1));
    end
    if (errors == 0 && received == words && events == frames) begin
      $display("PASS %0d frames, %0d words", frames, received);
    end else begin
      $error("FAIL");
    end
    $finish;
  end

endmodule
