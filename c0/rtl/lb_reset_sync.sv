// Reset synchronizers and reset registers for the core and ring clock domains.
module lb_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  output logic core_rst_n_synced,
  output logic core_rst_n,
  output logic ring_rst_n_sync
);

  logic ring_rst_n_synced;

  // CORE DOMAIN
  // The synchronized reset also leaves the module, for the slices' own reset registers.
  lb_sync #(.WIDTH(1)) u_core_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_rst_n_synced)
  );

  always_ff @(posedge clk) begin
    core_rst_n <= core_rst_n_synced;
  end

  // RING DOMAIN
  lb_sync #(.WIDTH(1)) u_ring_sync (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (ring_rst_n_synced)
  );

  always_ff @(posedge ring_clk) begin
    ring_rst_n_sync <= ring_rst_n_synced;
  end

endmodule
