// AHB-Lite subordinate front end of the register block. The address phase is
// decoded straight into the response flops, which give a zero-wait OKAY, the
// two-cycle ERROR response, or one wait state for a read that meets a write's
// data phase. A data phase still open when the fabric reset ends gets the ERROR
// response, because the transfer was never performed.
module jade_regs_bus #(
  parameter logic [15:0] MAPPED   = '1,
  parameter logic [15:0] WRITABLE = '0
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              ahb_hsel,
  input  logic [11:0]       ahb_haddr,
  input  logic [1:0]        ahb_htrans,
  input  logic              ahb_hwrite,
  input  logic [2:0]        ahb_hsize,
  input  logic              ahb_hready,
  output logic              ahb_hreadyout,
  output logic [31:0]       ahb_hrdata,
  output logic              ahb_hresp,

  input  logic [15:0][31:0] registers,
  output logic              write_strobe,
  output logic [3:0]        write_index
);

  logic        address_phase;
  logic [3:0]  address_index;
  logic        address_bad;
  logic        data_phase;
  logic        data_phase_next;
  logic        ready_q;
  logic        resp_q;
  logic [31:0] rdata_q;
  logic        write_pending;
  logic        read_wait;
  logic [3:0]  read_index;

  // address phase decode
  assign address_phase = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign address_index = ahb_haddr[5:2];
  assign address_bad = ahb_haddr[11:6] != '0
                    || ahb_haddr[1:0] != '0
                    || ahb_hsize != 3'b010
                    || !MAPPED[address_index]
                    || (ahb_hwrite && !WRITABLE[address_index]);

  // This flop has no reset because it must remember an open data phase
  // across a fabric reset. It follows the bus whenever ahb_hready is high.
  assign data_phase_next = ahb_hready ? ahb_hsel && ahb_htrans[1] : data_phase;

  always_ff @(posedge clk) begin
    data_phase <= data_phase_next;
  end

  // response flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= !data_phase_next;
      resp_q <= data_phase_next;
      rdata_q <= '0;
      write_pending <= 1'b0;
      read_wait <= 1'b0;
    end else if (!ready_q && resp_q) begin
      ready_q <= 1'b1;
      write_pending <= 1'b0;
    end else if (read_wait) begin
      ready_q <= 1'b1;
      rdata_q <= registers[read_index];
      read_wait <= 1'b0;
    end else if (address_phase && address_bad) begin
      ready_q <= 1'b0;
      resp_q <= 1'b1;
      write_pending <= 1'b0;
    end else if (address_phase && !ahb_hwrite && write_pending) begin
      // A read in a write's data phase waits one cycle, so that it sees the
      // write and all its effects on other registers.
      ready_q <= 1'b0;
      resp_q <= 1'b0;
      write_pending <= 1'b0;
      read_wait <= 1'b1;
    end else begin
      ready_q <= 1'b1;
      resp_q <= 1'b0;
      write_pending <= address_phase && ahb_hwrite;
      if (address_phase && !ahb_hwrite) begin
        rdata_q <= registers[address_index];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (address_phase) begin
      read_index <= address_index;
    end
  end

  always_ff @(posedge clk) begin
    if (address_phase && ahb_hwrite) begin
      write_index <= address_index;
    end
  end

  assign write_strobe = write_pending;

  // reset gate after the flops
  assign ahb_hreadyout = ready_q && rst_n;
  assign ahb_hresp = resp_q && rst_n;
  assign ahb_hrdata = rdata_q;

  // error response takes two cycles
  property error_second_cycle;
    @(posedge clk) disable iff (!rst_n) rst_n && !ready_q && resp_q |=> ready_q && resp_q;
  endproperty
  assert property (error_second_cycle);

endmodule
