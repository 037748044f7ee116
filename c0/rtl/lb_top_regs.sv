// Register file of the top level, reached through the top's ring node.
module lb_top_regs
  import lb_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     reg_strobe,
  input  logic                     reg_write,
  input  logic [7:0]               reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]              reg_wdata,  // no register is wider than 16 bits
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]              reg_rdata,
  input  logic                     drop,
  input  logic [UPLINKS-1:0][23:0] util_count,
  output logic [15:0]              decay_interval,
  output logic                     decay_interval_write,
  output logic [15:0]              decay_interval_data,
  output logic [4:0]               decay_shift,
  output logic [4:0]               metric_shift
);

  // ADDRESS MAP
  localparam logic [7:0] ADDR_DROP_COUNT = 8'h00;
  localparam logic [7:0] ADDR_DECAY_INTERVAL = 8'h01;
  localparam logic [7:0] ADDR_DECAY_SHIFT = 8'h02;
  localparam logic [7:0] ADDR_METRIC_SHIFT = 8'h03;
  localparam logic [3:0] PAGE_UTIL_COUNT = 4'h1;

  // WRITE DECODE
  logic register_write;
  logic drop_count_clear;
  logic drop_count_enable;

  assign register_write = reg_strobe & reg_write;
  assign drop_count_clear = register_write && reg_addr == ADDR_DROP_COUNT;
  assign drop_count_enable = drop;

  // DROP COUNT
  // A clear and a drop in the same cycle leave a count of one.
  logic [15:0] drop_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else if (drop_count_clear) begin
      drop_count <= {15'd0, drop_count_enable};
    end else if (drop_count_enable && drop_count != 16'hffff) begin
      drop_count <= drop_count + 1'b1;
    end
  end

  // DROP FLAG
  // A drop in the cycle of a write leaves the flag set, as it leaves the count at one.
  logic drop_flag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_flag <= 1'b0;
    end else if (drop_count_enable) begin
      drop_flag <= 1'b1;
    end else if (drop_count_clear) begin
      drop_flag <= 1'b0;
    end
  end

  // DECAY AND METRIC SETTINGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decay_interval <= 16'd1024;
      decay_shift <= 5'd3;
      metric_shift <= 5'd14;
    end else if (register_write) begin
      case (reg_addr)
        ADDR_DECAY_INTERVAL: decay_interval <= reg_wdata[15:0];
        ADDR_DECAY_SHIFT:    decay_shift <= reg_wdata[4:0];
        ADDR_METRIC_SHIFT:   metric_shift <= reg_wdata[4:0];
        default:             ;
      endcase
    end
  end

  // The counters decide each decay step a cycle ahead, so they also see a write of
  // DECAY_INTERVAL in the cycle in which it is made.
  assign decay_interval_write = register_write && reg_addr == ADDR_DECAY_INTERVAL;
  assign decay_interval_data = reg_wdata[15:0];

  // READ MULTIPLEXER
  always_comb begin
    reg_rdata = '0;
    case (reg_addr)
      ADDR_DROP_COUNT: begin
        reg_rdata[15:0] = drop_count;
        reg_rdata[31] = drop_flag;
      end
      ADDR_DECAY_INTERVAL: reg_rdata[15:0] = decay_interval;
      ADDR_DECAY_SHIFT:    reg_rdata[4:0] = decay_shift;
      ADDR_METRIC_SHIFT:   reg_rdata[4:0] = metric_shift;
      default:             ;
    endcase
    if (reg_addr[7:4] == PAGE_UTIL_COUNT) begin
      reg_rdata[23:0] = util_count[reg_addr[3:0]];
    end
  end

endmodule
