// One slice of the load balancer, serving the descriptor lanes of one ingress pipeline.
module lb_slice
  import lb_pkg::*;
(
  input  logic                     clk,
  input  logic                     ring_clk,
  input  logic                     rst_n,
  input  logic                     ring_rst_n,

  input  logic [LANES-1:0]         desc_valid,
  output logic [LANES-1:0]         desc_ready,
  input  logic [32*LANES-1:0]      desc_data,

  output logic [LANES-1:0]         dec_valid,
  input  logic [LANES-1:0]         dec_ready,
  output logic [7*LANES-1:0]       dec_data,

  input  logic [1:0]               bc_valid,
  input  logic [13:0]              bc_row,
  input  logic [7:0]               bc_uplink,
  input  logic [5:0]               bc_metric,
  input  logic [47:0]              bc_local,

  output logic                     load_valid,
  output logic [3:0]               load_uplink,
  output logic [20:0]              load_bytes,

  input  logic                     ring_in_valid,
  input  logic [47:0]              ring_in_data,
  output logic                     ring_out_valid,
  output logic [47:0]              ring_out_data,

  input  logic                     scan_en,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out,
  input  logic                     scan_ring_in,
  output logic                     scan_ring_out
);

  // UPDATE PATH
  logic                          init_done;
  logic                          init_done_next;
  logic                          init_busy;
  logic                          sweep_busy;
  logic [19:0]                   sweep_period;
  table_write_t [LANES-1:0][1:0] write;
  logic [47:0]                   local_metric;
  logic [1:0]                    refresh_set;
  logic [1:0][6:0]               refresh_set_row;
  logic [1:0][3:0]               refresh_set_uplink;
  logic [1:0]                    refresh_sweep;
  logic [1:0][6:0]               refresh_sweep_row;
  logic [1:0][15:0]              refresh_bits;

  lb_update u_update (
    .clk                (clk),
    .rst_n              (rst_n),
    .bc_valid           (bc_valid),
    .bc_row             (bc_row),
    .bc_uplink          (bc_uplink),
    .bc_metric          (bc_metric),
    .bc_local           (bc_local),
    .sweep_period       (sweep_period),
    .init_done          (init_done),
    .init_done_next     (init_done_next),
    .init_busy          (init_busy),
    .sweep_busy         (sweep_busy),
    .write              (write),
    .local_metric       (local_metric),
    .refresh_set        (refresh_set),
    .refresh_set_row    (refresh_set_row),
    .refresh_set_uplink (refresh_set_uplink),
    .refresh_sweep      (refresh_sweep),
    .refresh_sweep_row  (refresh_sweep_row),
    .refresh_bits       (refresh_bits)
  );

  lb_refresh u_refresh (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .refresh_set        (refresh_set),
    .refresh_set_row    (refresh_set_row),
    .refresh_set_uplink (refresh_set_uplink),
    .refresh_sweep      (refresh_sweep),
    .refresh_sweep_row  (refresh_sweep_row),
    .refresh_bits       (refresh_bits)
  );

  // LOOKUP LANES
  logic [LANES-1:0]       pick_valid;
  logic [LANES-1:0][3:0]  pick_uplink;
  logic [LANES-1:0][13:0] pick_length;

  for (genvar i = 0; i < LANES; i++) begin : lanes
    lb_lane u_lane (
      .clk            (clk),
      .rst_n          (rst_n),
      .init_done_next (init_done_next),
      .desc_valid     (desc_valid[i]),
      .desc_ready     (desc_ready[i]),
      .desc_data      (desc_data[32*i +: 32]),
      .dec_valid      (dec_valid[i]),
      .dec_ready      (dec_ready[i]),
      .dec_data       (dec_data[7*i +: 7]),
      .write          (write[i]),
      .local_metric   (local_metric),
      .pick_valid     (pick_valid[i]),
      .pick_uplink    (pick_uplink[i]),
      .pick_length    (pick_length[i])
    );
  end

  // LOAD REPORT
  lb_load u_load (
    .clk         (clk),
    .rst_n       (rst_n),
    .init_done   (init_done),
    .pick_valid  (pick_valid),
    .pick_uplink (pick_uplink),
    .pick_length (pick_length),
    .load_valid  (load_valid),
    .load_uplink (load_uplink),
    .load_bytes  (load_bytes)
  );

  // REGISTER RING
  logic        reg_strobe;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;

  lb_ring_stage u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .reg_strobe     (reg_strobe),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata)
  );

  lb_slice_regs u_regs (
    .clk          (clk),
    .rst_n        (rst_n),
    .reg_strobe   (reg_strobe),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .init_busy    (init_busy),
    .sweep_busy   (sweep_busy),
    .sweep_period (sweep_period)
  );

  // SCAN
  // The chains are stitched after placement. The ports are tied off here.
  assign scan_out = '0;
  assign scan_ring_out = 1'b0;

endmodule
