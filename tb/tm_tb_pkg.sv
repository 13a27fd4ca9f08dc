// Testbench constants and helpers
`timescale 1ns/1ps
package tm_tb_pkg;

  // register addresses
  localparam logic [15:0] REG_ID             = 16'h0000;
  localparam logic [15:0] REG_CONTROL        = 16'h0001;
  localparam logic [15:0] REG_STATUS         = 16'h0002;
  localparam logic [15:0] REG_CHI2_CUT       = 16'h0010;
  localparam logic [15:0] REG_WINDOW         = 16'h0011;
  localparam logic [15:0] REG_BIN_EDGE_01    = 16'h0012;
  localparam logic [15:0] REG_BIN_EDGE_23    = 16'h0013;
  localparam logic [15:0] REG_BIN_EDGE_45    = 16'h0014;
  localparam logic [15:0] REG_BIN_EDGE_6     = 16'h0015;
  localparam logic [15:0] REG_ITS_TRANSPORT  = 16'h0018;
  localparam logic [15:0] REG_TPC_TRANSPORT  = 16'h0019;
  localparam logic [15:0] REG_COUNTER_FIRST  = 16'h0040;
  localparam logic [15:0] REG_UNDER_CUT      = 16'h004D;

  localparam logic [31:0] ID_VALUE = 32'h4D54_0002;

  // counters 0x0040 to 0x004D
  localparam int COUNTERS               = 14;
  localparam int CNT_ITS_TRACKS         = 0;
  localparam int CNT_TPC_TRACKS         = 1;
  localparam int CNT_ITS_INDEX_DROPS    = 2;
  localparam int CNT_TPC_INDEX_DROPS    = 3;
  localparam int CNT_TPC_SLICE_DROPS    = 4;
  localparam int CNT_CANDIDATES_SCORED  = 5;
  localparam int CNT_SCORING_PASSES     = 6;
  localparam int CNT_SCORING_CYCLES     = 7;
  localparam int CNT_LANE_BUSY          = 8;
  localparam int CNT_LANE_CONTENTION    = 9;
  localparam int CNT_MATCHES            = 10;
  localparam int CNT_SEGMENTS_DONE      = 11;
  localparam int CNT_SEGMENTS_DISCARDED = 12;
  localparam int CNT_UNDER_CUT          = 13;

  // ring frame fields
  localparam logic [1:0] FRAME_WRITE    = 2'b01;
  localparam logic [1:0] FRAME_READ     = 2'b10;
  localparam logic [1:0] FRAME_RESPONSE = 2'b11;

  localparam logic [1:0] STATUS_DONE        = 2'b00;
  localparam logic [1:0] STATUS_REFUSED     = 2'b01;
  localparam logic [1:0] STATUS_NO_REGISTER = 2'b10;
  localparam logic [1:0] STATUS_CORE_RESET  = 2'b11;

  // match stream
  localparam logic [64:0] RESET_TRAILER = {1'b1, 64'h6000_0000_0000_0000};

  // track beat flags
  localparam int FLAG_NULL  = 480;
  localparam int FLAG_FIRST = 481;

  bit failed;

  // Stop at the first failure so that mutant runs end early. $fatal ends the
  // run at once, where $finish would let the calling process go on.
  function automatic void fail(input string text);
    if (!failed) begin
      $display("ERROR: %s", text);
      $display("BENCH FAIL");
    end
    failed = 1;
    $fatal(0);
  endfunction

  function automatic string counter_name(input int index);
    case (index)
      CNT_ITS_TRACKS:         return "ITS_TRACKS";
      CNT_TPC_TRACKS:         return "TPC_TRACKS";
      CNT_ITS_INDEX_DROPS:    return "ITS_INDEX_DROPS";
      CNT_TPC_INDEX_DROPS:    return "TPC_INDEX_DROPS";
      CNT_TPC_SLICE_DROPS:    return "TPC_SLICE_DROPS";
      CNT_CANDIDATES_SCORED:  return "CANDIDATES_SCORED";
      CNT_SCORING_PASSES:     return "SCORING_PASSES";
      CNT_SCORING_CYCLES:     return "SCORING_CYCLES";
      CNT_LANE_BUSY:          return "LANE_BUSY_CYCLES";
      CNT_LANE_CONTENTION:    return "LANE_CONTENTION_CYCLES";
      CNT_MATCHES:            return "MATCHES";
      CNT_SEGMENTS_DONE:      return "SEGMENTS_DONE";
      CNT_SEGMENTS_DISCARDED: return "SEGMENTS_DISCARDED";
      CNT_UNDER_CUT:          return "CANDIDATES_UNDER_CUT";
      default:                return "?";
    endcase
  endfunction

  function automatic bit is_staging(input logic [15:0] address);
    return (address >= 16'h0010 && address <= 16'h0015) ||
           address == REG_ITS_TRANSPORT || address == REG_TPC_TRANSPORT ||
           (address >= 16'h0020 && address <= 16'h003F);
  endfunction

  function automatic bit is_read_only(input logic [15:0] address);
    return address == REG_ID || address == REG_STATUS ||
           (address >= 16'h0040 && address <= 16'h004D);
  endfunction

  function automatic bit is_mapped(input logic [15:0] address);
    return is_staging(address) || is_read_only(address) || address == REG_CONTROL;
  endfunction

  // Compare only the bits that the register map defines, because the
  // read-back value of the other bits is not specified.
  function automatic logic [31:0] staging_mask(input logic [15:0] address);
    case (address)
      REG_CHI2_CUT:    return 32'h0000_FFFF;
      REG_WINDOW:      return 32'h0000_0031;
      REG_BIN_EDGE_01,
      REG_BIN_EDGE_23,
      REG_BIN_EDGE_45: return 32'h3FFF_3FFF;
      REG_BIN_EDGE_6:  return 32'h0000_3FFF;
      default:         return 32'hFFFF_FFFF;
    endcase
  endfunction

  // edges -3072 -2048 -1024 0 1024 2048 3072 as 14-bit fields
  function automatic logic [31:0] staging_default(input logic [15:0] address);
    case (address)
      REG_CHI2_CUT:    return 32'h0000_0100;
      REG_WINDOW:      return 32'h0000_0011;
      REG_BIN_EDGE_01: return 32'h3800_3400;
      REG_BIN_EDGE_23: return 32'h0000_3C00;
      REG_BIN_EDGE_45: return 32'h0800_0400;
      REG_BIN_EDGE_6:  return 32'h0000_0C00;
      default:         return 32'h0000_0000;
    endcase
  endfunction

  function automatic logic [31:0] saturate(input longint value, input longint limit);
    return (value > limit) ? limit[31:0] : value[31:0];
  endfunction

  function automatic logic [7:0] frame_header(input logic [1:0] kind, input logic [1:0] status,
                                              input logic [3:0] hops);
    return {kind, status, hops};
  endfunction

  // byte 0 in bits 7:0, address low byte first, then data low byte first
  function automatic logic [55:0] make_frame(input logic [7:0] header, input logic [15:0] address,
                                             input logic [31:0] data);
    return {data, address, header};
  endfunction

endpackage
