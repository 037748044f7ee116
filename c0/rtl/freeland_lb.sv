// Top level of the uplink load balancer: eight slices around a shared spine.
module freeland_lb
  import lb_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                     clk,
  input  logic                     ring_clk,
  input  logic                     rst_n,
  input  logic                     ring_rst_n,

  // PIPELINE 0
  input  logic [LANES-1:0]         desc0_valid,
  output logic [LANES-1:0]         desc0_ready,
  input  logic [32*LANES-1:0]      desc0_data,
  output logic [LANES-1:0]         dec0_valid,
  input  logic [LANES-1:0]         dec0_ready,
  output logic [7*LANES-1:0]       dec0_data,
  input  logic                     fb0_valid,
  input  logic [14:0]              fb0_data,

  // PIPELINE 1
  input  logic [LANES-1:0]         desc1_valid,
  output logic [LANES-1:0]         desc1_ready,
  input  logic [32*LANES-1:0]      desc1_data,
  output logic [LANES-1:0]         dec1_valid,
  input  logic [LANES-1:0]         dec1_ready,
  output logic [7*LANES-1:0]       dec1_data,
  input  logic                     fb1_valid,
  input  logic [14:0]              fb1_data,

  // PIPELINE 2
  input  logic [LANES-1:0]         desc2_valid,
  output logic [LANES-1:0]         desc2_ready,
  input  logic [32*LANES-1:0]      desc2_data,
  output logic [LANES-1:0]         dec2_valid,
  input  logic [LANES-1:0]         dec2_ready,
  output logic [7*LANES-1:0]       dec2_data,
  input  logic                     fb2_valid,
  input  logic [14:0]              fb2_data,

  // PIPELINE 3
  input  logic [LANES-1:0]         desc3_valid,
  output logic [LANES-1:0]         desc3_ready,
  input  logic [32*LANES-1:0]      desc3_data,
  output logic [LANES-1:0]         dec3_valid,
  input  logic [LANES-1:0]         dec3_ready,
  output logic [7*LANES-1:0]       dec3_data,
  input  logic                     fb3_valid,
  input  logic [14:0]              fb3_data,

  // PIPELINE 4
  input  logic [LANES-1:0]         desc4_valid,
  output logic [LANES-1:0]         desc4_ready,
  input  logic [32*LANES-1:0]      desc4_data,
  output logic [LANES-1:0]         dec4_valid,
  input  logic [LANES-1:0]         dec4_ready,
  output logic [7*LANES-1:0]       dec4_data,
  input  logic                     fb4_valid,
  input  logic [14:0]              fb4_data,

  // PIPELINE 5
  input  logic [LANES-1:0]         desc5_valid,
  output logic [LANES-1:0]         desc5_ready,
  input  logic [32*LANES-1:0]      desc5_data,
  output logic [LANES-1:0]         dec5_valid,
  input  logic [LANES-1:0]         dec5_ready,
  output logic [7*LANES-1:0]       dec5_data,
  input  logic                     fb5_valid,
  input  logic [14:0]              fb5_data,

  // PIPELINE 6
  input  logic [LANES-1:0]         desc6_valid,
  output logic [LANES-1:0]         desc6_ready,
  input  logic [32*LANES-1:0]      desc6_data,
  output logic [LANES-1:0]         dec6_valid,
  input  logic [LANES-1:0]         dec6_ready,
  output logic [7*LANES-1:0]       dec6_data,
  input  logic                     fb6_valid,
  input  logic [14:0]              fb6_data,

  // PIPELINE 7
  input  logic [LANES-1:0]         desc7_valid,
  output logic [LANES-1:0]         desc7_ready,
  input  logic [32*LANES-1:0]      desc7_data,
  output logic [LANES-1:0]         dec7_valid,
  input  logic [LANES-1:0]         dec7_ready,
  output logic [7*LANES-1:0]       dec7_data,
  input  logic                     fb7_valid,
  input  logic [14:0]              fb7_data,

  // REGISTER RING
  input  logic                     ring_in_valid,
  output logic                     ring_in_ready,
  input  logic [47:0]              ring_in_data,
  output logic                     ring_out_valid,
  output logic [47:0]              ring_out_data,

  // SCAN
  input  logic                     scan_en,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out,
  input  logic                     scan_ring_in,
  output logic                     scan_ring_out
);

  // RESETS
  logic core_rst_n_synced;
  logic core_rst_n;
  logic ring_rst_n_sync;

  lb_reset_sync u_reset_sync (
    .clk               (clk),
    .rst_n             (rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .core_rst_n_synced (core_rst_n_synced),
    .core_rst_n        (core_rst_n),
    .ring_rst_n_sync   (ring_rst_n_sync)
  );

  // SLICE RESET REGISTERS
  // Every slice has a core reset register of its own, loaded in step with the top's, so that
  // each can stand at its slice's reset pin. All hold the same value in every cycle.
  logic [PIPES-1:0] slice_rst_n;

  always_ff @(posedge clk) begin
    slice_rst_n <= {PIPES{core_rst_n_synced}};
  end

  // FEEDBACK INPUTS
  logic [PIPES-1:0]       fb_valid;
  logic [PIPES-1:0][14:0] fb_data;
  logic [PIPES-1:0]       fb_valid_q;
  logic [PIPES-1:0][14:0] fb_data_q;

  assign fb_valid = {fb7_valid, fb6_valid, fb5_valid, fb4_valid, fb3_valid, fb2_valid, fb1_valid, fb0_valid};
  assign fb_data = {fb7_data, fb6_data, fb5_data, fb4_data, fb3_data, fb2_data, fb1_data, fb0_data};

  for (genvar p = 0; p < PIPES; p++) begin : pipes
    lb_fb_in u_fb_in (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .fb_valid   (fb_valid[p]),
      .fb_data    (fb_data[p]),
      .fb_valid_q (fb_valid_q[p]),
      .fb_data_q  (fb_data_q[p])
    );
  end

  // MERGE
  logic [1:0]      grant_valid;
  logic [1:0][6:0] grant_row;
  logic [1:0][3:0] grant_uplink;
  logic [1:0][2:0] grant_metric;
  logic            drop;

  lb_merge u_merge (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .fb_valid     (fb_valid_q),
    .fb_data      (fb_data_q),
    .grant_valid  (grant_valid),
    .grant_row    (grant_row),
    .grant_uplink (grant_uplink),
    .grant_metric (grant_metric),
    .drop         (drop)
  );

  // UTILIZATION
  logic [PIPES-1:0]         load_valid;
  logic [PIPES-1:0][3:0]    load_uplink;
  logic [PIPES-1:0][20:0]   load_bytes;
  logic [15:0]              decay_interval;
  logic                     decay_interval_write;
  logic [15:0]              decay_interval_data;
  logic [4:0]               decay_shift;
  logic [4:0]               metric_shift;
  logic [47:0]              local_metric;
  logic [UPLINKS-1:0][23:0] util_count;

  lb_util u_util (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .load_valid           (load_valid),
    .load_uplink          (load_uplink),
    .load_bytes           (load_bytes),
    .decay_interval       (decay_interval),
    .decay_interval_write (decay_interval_write),
    .decay_interval_data  (decay_interval_data),
    .decay_shift          (decay_shift),
    .metric_shift         (metric_shift),
    .local_metric         (local_metric),
    .util_count           (util_count)
  );

  // BROADCAST
  logic [PIPES-1:0][1:0]  bc_valid;
  logic [PIPES-1:0][13:0] bc_row;
  logic [PIPES-1:0][7:0]  bc_uplink;
  logic [PIPES-1:0][5:0]  bc_metric;
  logic [PIPES-1:0][47:0] bc_local;

  lb_bcast u_bcast (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .grant_valid  (grant_valid),
    .grant_row    (grant_row),
    .grant_uplink (grant_uplink),
    .grant_metric (grant_metric),
    .local_metric (local_metric),
    .bc_valid     (bc_valid),
    .bc_row       (bc_row),
    .bc_uplink    (bc_uplink),
    .bc_metric    (bc_metric),
    .bc_local     (bc_local)
  );

  // TOP RING NODE AND REGISTERS
  logic        ring_top_valid;
  logic [47:0] ring_top_data;
  logic        reg_strobe;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        ring_in_taken;

  // The ring input is refused while the ring stages are held in reset.
  assign ring_in_ready = ring_rst_n_sync;
  assign ring_in_taken = ring_in_valid & ring_in_ready;

  lb_ring_stage u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n_sync),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ring_in_valid  (ring_in_taken),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_top_valid),
    .ring_out_data  (ring_top_data),
    .reg_strobe     (reg_strobe),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata)
  );

  lb_top_regs u_regs (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .reg_strobe           (reg_strobe),
    .reg_write            (reg_write),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .reg_rdata            (reg_rdata),
    .drop                 (drop),
    .util_count           (util_count),
    .decay_interval       (decay_interval),
    .decay_interval_write (decay_interval_write),
    .decay_interval_data  (decay_interval_data),
    .decay_shift          (decay_shift),
    .metric_shift         (metric_shift)
  );

  // SLICES
  // The ring runs from the top node along slices 0 to 3 and back along 7 to 4.
  // The scan chains pass the slices in index order.
  logic [PIPES-1:0]                  slice_ring_valid;
  logic [PIPES-1:0][47:0]            slice_ring_data;
  logic [PIPES-1:0][SCAN_CHAINS-1:0] slice_scan_out;
  logic [PIPES-1:0]                  slice_scan_ring_out;

  lb_slice u_slice0 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (slice_rst_n[0]),
    .ring_rst_n     (ring_rst_n_sync),
    .desc_valid     (desc0_valid),
    .desc_ready     (desc0_ready),
    .desc_data      (desc0_data),
    .dec_valid      (dec0_valid),
    .dec_ready      (dec0_ready),
    .dec_data       (dec0_data),
    .bc_valid       (bc_valid[0]),
    .bc_row         (bc_row[0]),
    .bc_uplink      (bc_uplink[0]),
    .bc_metric      (bc_metric[0]),
    .bc_local       (bc_local[0]),
    .load_valid     (load_valid[0]),
    .load_uplink    (load_uplink[0]),
    .load_bytes     (load_bytes[0]),
    .ring_in_valid  (ring_top_valid),
    .ring_in_data   (ring_top_data),
    .ring_out_valid (slice_ring_valid[0]),
    .ring_out_data  (slice_ring_data[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (slice_scan_out[0]),
    .scan_ring_in   (scan_ring_in),
    .scan_ring_out  (slice_scan_ring_out[0])
  );

  lb_slice u_slice1 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (slice_rst_n[1]),
    .ring_rst_n     (ring_rst_n_sync),
    .desc_valid     (desc1_valid),
    .desc_ready     (desc1_ready),
    .desc_data      (desc1_data),
    .dec_valid      (dec1_valid),
    .dec_ready      (dec1_ready),
    .dec_data       (dec1_data),
    .bc_valid       (bc_valid[1]),
    .bc_row         (bc_row[1]),
    .bc_uplink      (bc_uplink[1]),
    .bc_metric      (bc_metric[1]),
    .bc_local       (bc_local[1]),
    .load_valid     (load_valid[1]),
    .load_uplink    (load_uplink[1]),
    .load_bytes     (load_bytes[1]),
    .ring_in_valid  (slice_ring_valid[0]),
    .ring_in_data   (slice_ring_data[0]),
    .ring_out_valid (slice_ring_valid[1]),
    .ring_out_data  (slice_ring_data[1]),
    .scan_en        (scan_en),
    .scan_in        (slice_scan_out[0]),
    .scan_out       (slice_scan_out[1]),
    .scan_ring_in   (slice_scan_ring_out[0]),
    .scan_ring_out  (slice_scan_ring_out[1])
  );

  lb_slice u_slice2 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (slice_rst_n[2]),
    .ring_rst_n     (ring_rst_n_sync),
    .desc_valid     (desc2_valid),
    .desc_ready     (desc2_ready),
    .desc_data      (desc2_data),
    .dec_valid      (dec2_valid),
    .dec_ready      (dec2_ready),
    .dec_data       (dec2_data),
    .bc_valid       (bc_valid[2]),
    .bc_row         (bc_row[2]),
    .bc_uplink      (bc_uplink[2]),
    .bc_metric      (bc_metric[2]),
    .bc_local       (bc_local[2]),
    .load_valid     (load_valid[2]),
    .load_uplink    (load_uplink[2]),
    .load_bytes     (load_bytes[2]),
    .ring_in_valid  (slice_ring_valid[1]),
    .ring_in_data   (slice_ring_data[1]),
    .ring_out_valid (slice_ring_valid[2]),
    .ring_out_data  (slice_ring_data[2]),
    .scan_en        (scan_en),
    .scan_in        (slice_scan_out[1]),
    .scan_out       (slice_scan_out[2]),
    .scan_ring_in   (slice_scan_ring_out[1]),
    .scan_ring_out  (slice_scan_ring_out[2])
  );

  lb_slice u_slice3 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (slice_rst_n[3]),
    .ring_rst_n     (ring_rst_n_sync),
    .desc_valid     (desc3_valid),
    .desc_ready     (desc3_ready),
    .desc_data      (desc3_data),
    .dec_valid      (dec3_valid),
    .dec_ready      (dec3_ready),
    .dec_data       (dec3_data),
    .bc_valid       (bc_valid[3]),
    .bc_row         (bc_row[3]),
    .bc_uplink      (bc_uplink[3]),
    .bc_metric      (bc_metric[3]),
    .bc_local       (bc_local[3]),
    .load_valid     (load_valid[3]),
    .load_uplink    (load_uplink[3]),
    .load_bytes     (load_bytes[3]),
    .ring_in_valid  (slice_ring_valid[2]),
    .ring_in_data   (slice_ring_data[2]),
    .ring_out_valid (slice_ring_valid[3]),
    .ring_out_data  (slice_ring_data[3]),
    .scan_en        (scan_en),
    .scan_in        (slice_scan_out[2]),
    .scan_out       (slice_scan_out[3]),
    .scan_ring_in   (slice_scan_ring_out[2]),
    .scan_ring_out  (slice_scan_ring_out[3])
  );

  lb_slice u_slice4 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (slice_rst_n[4]),
    .ring_rst_n     (ring_rst_n_sync),
    .desc_valid     (desc4_valid),
    .desc_ready     (desc4_ready),
    .desc_data      (desc4_data),
    .dec_valid      (dec4_valid),
    .dec_ready      (dec4_ready),
    .dec_data       (dec4_data),
    .bc_valid       (bc_valid[4]),
    .bc_row         (bc_row[4]),
    .bc_uplink      (bc_uplink[4]),
    .bc_metric      (bc_metric[4]),
    .bc_local       (bc_local[4]),
    .load_valid     (load_valid[4]),
    .load_uplink    (load_uplink[4]),
    .load_bytes     (load_bytes[4]),
    .ring_in_valid  (slice_ring_valid[5]),
    .ring_in_data   (slice_ring_data[5]),
    .ring_out_valid (slice_ring_valid[4]),
    .ring_out_data  (slice_ring_data[4]),
    .scan_en        (scan_en),
    .scan_in        (slice_scan_out[3]),
    .scan_out       (slice_scan_out[4]),
    .scan_ring_in   (slice_scan_ring_out[3]),
    .scan_ring_out  (slice_scan_ring_out[4])
  );

  lb_slice u_slice5 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (slice_rst_n[5]),
    .ring_rst_n     (ring_rst_n_sync),
    .desc_valid     (desc5_valid),
    .desc_ready     (desc5_ready),
    .desc_data      (desc5_data),
    .dec_valid      (dec5_valid),
    .dec_ready      (dec5_ready),
    .dec_data       (dec5_data),
    .bc_valid       (bc_valid[5]),
    .bc_row         (bc_row[5]),
    .bc_uplink      (bc_uplink[5]),
    .bc_metric      (bc_metric[5]),
    .bc_local       (bc_local[5]),
    .load_valid     (load_valid[5]),
    .load_uplink    (load_uplink[5]),
    .load_bytes     (load_bytes[5]),
    .ring_in_valid  (slice_ring_valid[6]),
    .ring_in_data   (slice_ring_data[6]),
    .ring_out_valid (slice_ring_valid[5]),
    .ring_out_data  (slice_ring_data[5]),
    .scan_en        (scan_en),
    .scan_in        (slice_scan_out[4]),
    .scan_out       (slice_scan_out[5]),
    .scan_ring_in   (slice_scan_ring_out[4]),
    .scan_ring_out  (slice_scan_ring_out[5])
  );

  lb_slice u_slice6 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (slice_rst_n[6]),
    .ring_rst_n     (ring_rst_n_sync),
    .desc_valid     (desc6_valid),
    .desc_ready     (desc6_ready),
    .desc_data      (desc6_data),
    .dec_valid      (dec6_valid),
    .dec_ready      (dec6_ready),
    .dec_data       (dec6_data),
    .bc_valid       (bc_valid[6]),
    .bc_row         (bc_row[6]),
    .bc_uplink      (bc_uplink[6]),
    .bc_metric      (bc_metric[6]),
    .bc_local       (bc_local[6]),
    .load_valid     (load_valid[6]),
    .load_uplink    (load_uplink[6]),
    .load_bytes     (load_bytes[6]),
    .ring_in_valid  (slice_ring_valid[7]),
    .ring_in_data   (slice_ring_data[7]),
    .ring_out_valid (slice_ring_valid[6]),
    .ring_out_data  (slice_ring_data[6]),
    .scan_en        (scan_en),
    .scan_in        (slice_scan_out[5]),
    .scan_out       (slice_scan_out[6]),
    .scan_ring_in   (slice_scan_ring_out[5]),
    .scan_ring_out  (slice_scan_ring_out[6])
  );

  lb_slice u_slice7 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (slice_rst_n[7]),
    .ring_rst_n     (ring_rst_n_sync),
    .desc_valid     (desc7_valid),
    .desc_ready     (desc7_ready),
    .desc_data      (desc7_data),
    .dec_valid      (dec7_valid),
    .dec_ready      (dec7_ready),
    .dec_data       (dec7_data),
    .bc_valid       (bc_valid[7]),
    .bc_row         (bc_row[7]),
    .bc_uplink      (bc_uplink[7]),
    .bc_metric      (bc_metric[7]),
    .bc_local       (bc_local[7]),
    .load_valid     (load_valid[7]),
    .load_uplink    (load_uplink[7]),
    .load_bytes     (load_bytes[7]),
    .ring_in_valid  (slice_ring_valid[3]),
    .ring_in_data   (slice_ring_data[3]),
    .ring_out_valid (slice_ring_valid[7]),
    .ring_out_data  (slice_ring_data[7]),
    .scan_en        (scan_en),
    .scan_in        (slice_scan_out[6]),
    .scan_out       (slice_scan_out[7]),
    .scan_ring_in   (slice_scan_ring_out[6]),
    .scan_ring_out  (slice_scan_ring_out[7])
  );

  assign ring_out_valid = slice_ring_valid[4];
  assign ring_out_data = slice_ring_data[4];
  assign scan_out = slice_scan_out[7];
  assign scan_ring_out = slice_scan_ring_out[7];

endmodule
