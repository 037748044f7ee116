// Transaction trace of the testbench: wraps the bench and prints, for every core cycle, every
// value it drives into the design and every value it reads back, the ring ports for every ring
// cycle, and the list of expected decisions whenever it changes, with the error count.
module bench_trace;
  import lb_pkg::*;
  freeland_lb_tb bench ();

  int last_size = -1;
  int last_errors = 0;

  always @(bench.core_tick) begin
    string line;
    line = $sformatf("C %0d rst %b", bench.model.now, bench.rst_n);
    for (int p = 0; p < PIPES; p++)
      line = {line, $sformatf(" | %h %h %h %h %h %h %b %h", bench.desc_valid[p], bench.desc_ready[p],
              bench.desc_data[p], bench.dec_valid[p], bench.dec_ready[p], bench.dec_data[p],
              bench.fb_valid[p], bench.fb_data[p])};
    $display("%s", line);
    if (bench.expectations.size() != last_size) begin
      last_size = bench.expectations.size();
      $display("E %0d size %0d", bench.model.now, last_size);
      foreach (bench.expectations[i])
        $display("E   %0d %0d %0d %0d %0d %s", bench.expectations[i].pipe, bench.expectations[i].lane,
                 bench.expectations[i].accept, bench.expectations[i].stamp, bench.expectations[i].uplink,
                 bench.expectations[i].what);
    end
    if (bench.errors != last_errors) begin
      last_errors = bench.errors;
      $display("F %0d errors %0d", bench.model.now, last_errors);
    end
  end

  always @(bench.ring_tick)
    $display("R %b %b %b %h %b %h", bench.ring_rst_n, bench.ring_in_valid, bench.ring_in_ready,
             bench.ring_in_data, bench.ring_out_valid, bench.ring_out_data);
endmodule
