// Constants of the block as the testbench sees it
`timescale 1ns/1ps

package jade_tb_pkg;

  // clocks
  localparam real CORE_PERIOD_NS = 0.952;
  localparam real FABRIC_PERIOD_NS = 2.5;

  // reset minimum lengths, in cycles of the domain's own clock
  localparam int CORE_RESET_CYCLES = 10;
  localparam int FABRIC_RESET_CYCLES = 11;

  // frames
  localparam int MAX_RESULT_WORDS = 5;

  // result header
  localparam int HEADER_SEQ_LSB = 0;
  localparam int HEADER_SEQ_BITS = 8;

  // throughput goals
  localparam int GOAL_ESTIMATE_INTERVAL = 5600;
  localparam int GOAL_MATRIX_CYCLES = 11000;
  localparam int GOAL_PIVOT_TURNAROUND = 4;

  // AHB-Lite encodings
  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [2:0] HSIZE_BYTE = 3'b000;
  localparam logic [2:0] HSIZE_HALF = 3'b001;
  localparam logic [2:0] HSIZE_WORD = 3'b010;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_VERSION = 12'h004;
  localparam logic [11:0] REG_CONTROL = 12'h008;
  localparam logic [11:0] REG_CONFIG = 12'h00c;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h010;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] REG_STATUS = 12'h018;
  localparam logic [11:0] REG_FRAMES_IN = 12'h020;
  localparam logic [11:0] REG_FRAMES_BAD = 12'h024;
  localparam logic [11:0] REG_RESULTS_OUT = 12'h028;
  localparam logic [11:0] REG_MATRIX_CYCLES = 12'h030;
  localparam logic [11:0] REG_MAX_TURNAROUND = 12'h034;

  localparam logic [31:0] ID_VALUE = 32'h4a41_4445;
  localparam logic [31:0] VERSION_VALUE = 32'h0100_0002;
  localparam logic [31:0] CONFIG_RESET = 32'h0100_2004;

  localparam logic [2:0] EVENT_FRAME_IN = 3'b100;
  localparam logic [2:0] EVENT_FRAME_BAD = 3'b010;
  localparam logic [2:0] EVENT_RESULT_OUT = 3'b001;
  localparam logic [1:0] STATUS_CONFIG_PENDING = 2'b10;
  localparam logic [1:0] STATUS_CORE_RESET = 2'b01;

  // Events reach the registers within 35 core cycles, and a configuration
  // write reaches the core within 20 fabric cycles.
  localparam int EVENT_CORE_CYCLES = 35;
  localparam int CONFIG_FABRIC_CYCLES = 20;

  // Case files hold {flags, data} records. The flags are tlast, a mark that
  // the record exists and a mark on the first beat of each frame.
  typedef logic [67:0] record_t;
  localparam int RECORD_LAST = 64;
  localparam int RECORD_PRESENT = 65;
  localparam int RECORD_FIRST = 66;
  localparam int MAX_RECORDS = 4096;

  // one configuration, in the frame tag's field order
  typedef struct packed {
    logic [15:0] abs_floor;
    logic [7:0]  rel_threshold;
    logic [2:0]  max_paths;
  } config_t;

endpackage
