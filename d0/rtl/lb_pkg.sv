// Sizes, word layouts and staged write decoding of the three-lane stepping.
package lb_pkg;

  // SIZES
  localparam int LANES = 3;
  localparam int PIPES = 8;
  localparam int UPLINKS = 16;
  localparam int ROWS = 128;
  localparam int SCAN_CHAINS = 8;
  localparam int RING_WIDTH = 48;
  localparam int QUEUE_DEPTH = 8;
  localparam int INIT_CYCLES = 130;

  // RING FRAME FIELDS
  localparam int RING_RESPONSE = 47;
  localparam int RING_WRITE = 46;
  localparam int RING_STATUS_HI = 45;
  localparam int RING_STATUS_LO = 44;
  localparam int RING_HOP_HI = 43;
  localparam int RING_HOP_LO = 40;
  localparam int RING_ADDR_HI = 39;
  localparam int RING_ADDR_LO = 32;

  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_BUSY = 2'd1;
  localparam logic [1:0] STATUS_ERROR = 2'd2;

  // STAGED TABLE WRITE
  localparam logic [1:0] WRITE_UPDATE = 2'd0;
  localparam logic [1:0] WRITE_SWEEP = 2'd1;
  localparam logic [1:0] WRITE_INIT = 2'd2;

  typedef struct packed {
    logic        valid;
    logic [1:0]  kind;
    logic [6:0]  row;
    logic [3:0]  uplink;
    logic [2:0]  metric;
    logic [15:0] age;     // sweep: fields to age
  } table_write_t;

  function automatic logic [63:0] write_mask(table_write_t w);
    logic [63:0] mask;
    for (int u = 0; u < UPLINKS; u++) begin
      case (w.kind)
        WRITE_UPDATE: mask[4*u +: 4] = (w.uplink == u[3:0]) ? 4'hf : 4'h0;
        WRITE_SWEEP:  mask[4*u +: 4] = {w.age[u], 3'b000};
        default:      mask[4*u +: 4] = 4'hf;
      endcase
    end
    return w.valid ? mask : 64'd0;
  endfunction

  function automatic logic [63:0] write_data(table_write_t w);
    logic [63:0] data;
    for (int u = 0; u < UPLINKS; u++) begin
      case (w.kind)
        WRITE_UPDATE: data[4*u +: 4] = {1'b0, w.metric};
        WRITE_SWEEP:  data[4*u +: 4] = 4'hf;
        default:      data[4*u +: 4] = 4'h8;
      endcase
    end
    return data;
  endfunction

endpackage
