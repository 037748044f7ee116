package lb_ref_model;
  import lb_pkg::*;

  // TIMING
  localparam int RESET_DELAY = 3;         // two synchronizer stages and the reset register
  localparam int HOLD_CYCLES = 128;
  localparam int HOLD_PERIOD = 16;
  localparam int PASS_EXTRA = 16;   // a pass starts every SWEEP_PERIOD + PASS_EXTRA cycles
  localparam int ROW_CYCLES = 16;   // row r of a pass is visited no sooner than ROW_CYCLES * r into it
  localparam int MERGE_DEPTH = 4;
  localparam int MERGE_QUEUES = 2 * PIPES;
  localparam int DECISION_DELAY = 6;
  localparam int LOAD_DELAY = 9;
  localparam int GRANT_DELAY = 2;
  localparam int REPORT_DELAY = 2;
  localparam int METRIC_DELAY = 4;
  localparam int LINE = 16;               // depth of the model's delay lines

  // REGISTERS
  localparam int TOP_HOP = 0;
  localparam int LAST_HOP = 8;
  localparam logic [7:0] ADDR_DROP_COUNT = 8'h00;
  localparam logic [7:0] ADDR_DECAY_INTERVAL = 8'h01;
  localparam logic [7:0] ADDR_DECAY_SHIFT = 8'h02;
  localparam logic [7:0] ADDR_METRIC_SHIFT = 8'h03;
  localparam logic [7:0] ADDR_UTIL_COUNT = 8'h10;
  localparam logic [7:0] ADDR_SWEEP_PERIOD = 8'h00;
  localparam logic [7:0] ADDR_SLICE_STATUS = 8'h01;
  localparam int RESET_SWEEP_PERIOD = 32'h1_0000;
  localparam int MIN_SWEEP_PERIOD = 4096;
  localparam int RESET_DECAY_INTERVAL = 1024;
  localparam int RESET_DECAY_SHIFT = 3;
  localparam int RESET_METRIC_SHIFT = 14;
  localparam int COUNTER_MAX = 32'hff_ffff;
  localparam int DROP_MAX = 32'hffff;
  localparam logic [63:0] INIT_ROW = 64'h8888_8888_8888_8888;

  function automatic int slice_of_hop(int hop);
    return (hop <= 4) ? hop - 1 : 12 - hop;
  endfunction

  function automatic int hop_of_slice(int slice);
    return (slice <= 3) ? slice + 1 : 12 - slice;
  endfunction

  function automatic logic [14:0] feedback_word(logic [7:0] leaf, int uplink, int metric);
    return {leaf, uplink[3:0], metric[2:0]};
  endfunction

  function automatic logic [31:0] descriptor_word(logic [7:0] leaf, int length, logic [9:0] ignored);
    return {ignored, length[13:0], leaf};
  endfunction

  // Stimulus generator, kept apart from $urandom so that a run is the same from any start state.
  class lb_random;
    logic [31:0] state;

    function new(int seed);
      state = 32'h9e37_79b9 ^ seed;
      if (state == 0)
        state = 1;
    endfunction

    function logic [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int below(int limit);
      return (limit <= 1) ? 0 : int'(next() % limit);
    endfunction

    function bit percent(int chance);
      return below(100) < chance;
    endfunction
  endclass

  class lb_model;

    // INPUTS OF THE CYCLE TO BE STEPPED
    bit          rst_port;
    bit          desc_valid [PIPES][LANES];
    logic [31:0] desc_data [PIPES][LANES];
    bit          dec_ready [PIPES][LANES];
    bit          fb_valid [PIPES];
    logic [14:0] fb_data [PIPES];

    // OUTPUTS OF THE CURRENT CYCLE
    bit          exp_desc_ready [PIPES][LANES];
    bit          exp_dec_valid [PIPES][LANES];
    logic [6:0]  exp_dec_data [PIPES][LANES];

    // TIME
    longint      now;                       // cycles since the start of the run
    int          cycle;                     // cycles since the slices left reset
    bit          in_reset;
    bit          rst_history [RESET_DELAY];
    longint      reset_release;             // absolute cycle 0 of the last reset

    // LANES
    int          pointer [PIPES][LANES];
    int          queue_head [PIPES][LANES];
    int          queue_count [PIPES][LANES];
    longint      queue_accept [PIPES][LANES][QUEUE_DEPTH];
    logic [6:0]  queue_decision [PIPES][LANES][QUEUE_DEPTH];
    logic [7:0]  queue_leaf [PIPES][LANES][QUEUE_DEPTH];
    longint      accepted [PIPES][LANES];

    // TABLES, REFRESH MAPS AND SWEEPERS
    logic [63:0] table_row [PIPES][2][ROWS];
    logic [15:0] refresh [PIPES][2][ROWS];
    int          sweep_period [PIPES];
    int          period_count [PIPES];
    bit          pass_active [PIPES][2];
    int          pass_row [PIPES][2];
    longint      pass_start [PIPES];
    longint      visit_cycle [PIPES][2][ROWS];

    // LOAD REPORTS
    int          accumulator [PIPES][UPLINKS];
    bit          load_pending [PIPES][LINE][LANES];
    int          load_uplink [PIPES][LINE][LANES];
    int          load_length [PIPES][LINE][LANES];
    bit          report_valid [LINE];
    int          report_uplink [LINE];
    int          report_sum [LINE];

    // UTILIZATION COUNTERS AND LOCAL METRICS
    int          counter [UPLINKS];
    int          interval_count;
    int          local_line [LINE][UPLINKS];
    int          decay_interval;
    int          decay_shift;
    int          metric_shift;
    longint      decay_steps;

    // MERGE AND BROADCAST
    bit          fb_reg_valid [PIPES];
    logic [14:0] fb_reg_data [PIPES];
    logic [14:0] merge_entry [MERGE_QUEUES][MERGE_DEPTH];
    int          merge_head [MERGE_QUEUES];
    int          merge_count [MERGE_QUEUES];
    int          arbiter [2];
    bit          bc_valid [LINE][2];
    logic [14:0] bc_word [LINE][2];
    longint      updates_applied;
    longint      words_dropped;
    longint      last_update [2];            // U of the last update of each half

    // DROP_COUNT, from the cycles with drops and the window of the last clear
    int          drop_prefix [$];
    longint      clear_first;
    longint      clear_last;
    bit          drop_now;

    // REGISTER ACCESS IN FLIGHT
    bit          watching;
    int          watch_hop;
    logic [7:0]  watch_addr;
    longint      watch_first;
    logic [31:0] watch_values [$];
    bit          write_pending;
    int          write_hop;
    logic [7:0]  write_addr;
    logic [31:0] write_value;
    longint      write_first;
    bit          write_ambiguous;
    bit          clear_exact;
    longint      clear_cycle;

    function new();
      now = 0;
      cycle = 0;
      in_reset = 1;
      reset_release = 0;
      foreach (rst_history[i])
        rst_history[i] = 0;
      foreach (desc_valid[p, l]) begin
        desc_valid[p][l] = 0;
        desc_data[p][l] = '0;
        dec_ready[p][l] = 0;
        accepted[p][l] = 0;
      end
      foreach (fb_valid[p]) begin
        fb_valid[p] = 0;
        fb_data[p] = '0;
      end
      rst_port = 0;
      words_dropped = 0;
      updates_applied = 0;
      decay_steps = 0;
      drop_prefix.delete();
      drop_prefix.push_back(0);
      watching = 0;
      write_pending = 0;
      write_ambiguous = 0;
      clear_exact = 0;
      watch_values.delete();
      foreach (table_row[s, h, r])
        table_row[s][h][r] = INIT_ROW;
      clear_core();
      predict();
    endfunction

    // CORE RESET
    function void clear_core();
      foreach (pointer[p, l]) begin
        pointer[p][l] = 0;
        queue_head[p][l] = 0;
        queue_count[p][l] = 0;
      end
      foreach (refresh[s, h, r]) begin
        refresh[s][h][r] = '0;
        visit_cycle[s][h][r] = -1;
      end
      foreach (sweep_period[s]) begin
        sweep_period[s] = RESET_SWEEP_PERIOD;
        period_count[s] = ROWS * ROW_CYCLES;   // initialization stands for one pass
        pass_start[s] = -1;
        for (int h = 0; h < 2; h++) begin
          pass_active[s][h] = 0;
          pass_row[s][h] = 0;
        end
        for (int u = 0; u < UPLINKS; u++)
          accumulator[s][u] = 0;
      end
      foreach (load_pending[s, i, l])
        load_pending[s][i][l] = 0;
      foreach (report_valid[i]) begin
        report_valid[i] = 0;
        bc_valid[i][0] = 0;
        bc_valid[i][1] = 0;
        for (int u = 0; u < UPLINKS; u++)
          local_line[i][u] = 0;
      end
      foreach (counter[u])
        counter[u] = 0;
      interval_count = 0;
      decay_interval = RESET_DECAY_INTERVAL;
      decay_shift = RESET_DECAY_SHIFT;
      metric_shift = RESET_METRIC_SHIFT;
      foreach (fb_reg_valid[p])
        fb_reg_valid[p] = 0;
      foreach (merge_head[q]) begin
        merge_head[q] = 0;
        merge_count[q] = 0;
      end
      arbiter[0] = 0;
      arbiter[1] = 0;
      last_update[0] = -1;
      last_update[1] = -1;
      clear_first = now;
      clear_last = now;
      clear_exact = 0;
      // Initialization rewrites every row before the first lookup can be accepted.
      foreach (table_row[s, h, r])
        table_row[s][h][r] = INIT_ROW;
    endfunction

    // EXPECTED OUTPUTS
    function void predict();
      foreach (exp_desc_ready[p, l]) begin
        int head;
        head = queue_head[p][l];
        exp_desc_ready[p][l] = !in_reset && cycle >= INIT_CYCLES && queue_count[p][l] < QUEUE_DEPTH;
        exp_dec_valid[p][l] = !in_reset && queue_count[p][l] > 0 &&
                              queue_accept[p][l][head] + DECISION_DELAY <= now;
        exp_dec_data[p][l] = queue_decision[p][l][head];
      end
    endfunction

    function longint head_accept(int p, int l);
      return queue_accept[p][l][queue_head[p][l]];
    endfunction

    function logic [7:0] head_leaf(int p, int l);
      return queue_leaf[p][l][queue_head[p][l]];
    endfunction

    function bit held_cycle(int c);
      return c < HOLD_CYCLES || c % HOLD_PERIOD == HOLD_PERIOD - 1;
    endfunction

    function int metric_of(int value, int shift);
      int m;
      m = (shift >= 24) ? 0 : value >> shift;
      return (m > 7) ? 7 : m;
    endfunction

    function bit decays(int interval);
      return interval != 0 && interval_count >= interval - 1;
    endfunction

    // LOOKUP
    function void lookup(int s, int l, logic [31:0] data);
      logic [7:0]  leaf;
      logic [63:0] word;
      int          effective [UPLINKS];
      int          stamp;
      int          choice;
      int          slot;
      int          tail;
      leaf = data[7:0];
      word = table_row[s][leaf[0]][leaf[7:1]];
      stamp = 7;
      for (int u = 0; u < UPLINKS; u++) begin
        int remote;
        int local_metric;
        remote = word[4*u+3] ? 0 : int'(word[4*u +: 3]);
        local_metric = local_line[(now + 1) % LINE][u];
        effective[u] = (remote > local_metric) ? remote : local_metric;
        if (effective[u] < stamp)
          stamp = effective[u];
      end
      choice = 0;
      for (int i = UPLINKS - 1; i >= 0; i--) begin
        int u;
        u = (pointer[s][l] + i) % UPLINKS;
        if (effective[u] == stamp)
          choice = u;
      end
      pointer[s][l] = (pointer[s][l] + 1) % UPLINKS;

      tail = (queue_head[s][l] + queue_count[s][l]) % QUEUE_DEPTH;
      queue_accept[s][l][tail] = now;
      queue_decision[s][l][tail] = {stamp[2:0], choice[3:0]};
      queue_leaf[s][l][tail] = leaf;
      queue_count[s][l]++;
      accepted[s][l]++;

      slot = (now + LOAD_DELAY) % LINE;
      load_pending[s][slot][l] = 1;
      load_uplink[s][slot][l] = choice;
      load_length[s][slot][l] = int'(data[21:8]);
    endfunction

    // SWEEP OF ONE ROW
    function void sweep(int s, int h);
      int r;
      r = pass_row[s][h];
      for (int u = 0; u < UPLINKS; u++)
        if (!refresh[s][h][r][u])
          table_row[s][h][r][4*u+3] = 1'b1;
      refresh[s][h][r] = '0;
      visit_cycle[s][h][r] = now;
      pass_row[s][h] = r + 1;
      if (pass_row[s][h] == ROWS)
        pass_active[s][h] = 0;
    endfunction

    // ONE CYCLE OUT OF RESET
    function void run_cycle();
      bit accept_word [PIPES];
      bit granted [2];
      int grant_queue [2];
      bit decay_now;

      // Lanes
      foreach (exp_dec_valid[p, l])
        if (exp_dec_valid[p][l] && dec_ready[p][l]) begin
          queue_head[p][l] = (queue_head[p][l] + 1) % QUEUE_DEPTH;
          queue_count[p][l]--;
        end
      foreach (desc_valid[p, l])
        if (desc_valid[p][l] && exp_desc_ready[p][l])
          lookup(p, l, desc_data[p][l]);

      // Load reports
      report_valid[now % LINE] = 0;
      if (cycle >= INIT_CYCLES) begin
        int k;
        int sum;
        k = (cycle - INIT_CYCLES) % UPLINKS;
        sum = 0;
        for (int s = 0; s < PIPES; s++) begin
          for (int l = 0; l < LANES; l++)
            if (load_pending[s][now % LINE][l]) begin
              accumulator[s][load_uplink[s][now % LINE][l]] += load_length[s][now % LINE][l];
              load_pending[s][now % LINE][l] = 0;
            end
          sum += accumulator[s][k];
          accumulator[s][k] = 0;
        end
        report_valid[now % LINE] = 1;
        report_uplink[now % LINE] = k;
        report_sum[now % LINE] = sum;
      end

      // Utilization counters
      decay_now = decays(decay_interval);
      if (write_pending && write_hop == TOP_HOP && write_addr == ADDR_DECAY_INTERVAL &&
          decay_now != decays(int'(write_value[15:0])))
        write_ambiguous = 1;
      if (decay_now) begin
        decay_steps++;
        for (int u = 0; u < UPLINKS; u++) begin
          if (write_pending && write_hop == TOP_HOP && write_addr == ADDR_DECAY_SHIFT &&
              (counter[u] >> decay_shift) != (counter[u] >> int'(write_value[4:0])))
            write_ambiguous = 1;
          counter[u] -= counter[u] >> decay_shift;
        end
      end
      interval_count = decay_now ? 0 : (interval_count + 1) & 32'hffff;
      if (report_valid[(now - REPORT_DELAY) % LINE]) begin
        int u;
        longint total;
        u = report_uplink[(now - REPORT_DELAY) % LINE];
        total = longint'(counter[u]) + report_sum[(now - REPORT_DELAY) % LINE];
        counter[u] = (total > COUNTER_MAX) ? COUNTER_MAX : int'(total);
      end

      // Merge
      drop_now = 0;
      foreach (fb_reg_valid[p]) begin
        accept_word[p] = 0;
        if (fb_reg_valid[p] && cycle >= HOLD_CYCLES) begin
          int q;
          q = 2 * p + fb_reg_data[p][7];
          if (merge_count[q] == MERGE_DEPTH) begin
            drop_now = 1;
            words_dropped++;
          end
          else
            accept_word[p] = 1;
        end
      end
      for (int h = 0; h < 2; h++) begin
        granted[h] = 0;
        grant_queue[h] = 0;
        if (!held_cycle(cycle))
          for (int i = PIPES - 1; i >= 0; i--) begin
            int p;
            p = (arbiter[h] + i) % PIPES;
            if (merge_count[2 * p + h] > 0) begin
              granted[h] = 1;
              grant_queue[h] = 2 * p + h;
            end
          end
        bc_valid[(now + GRANT_DELAY) % LINE][h] = granted[h];
        if (granted[h]) begin
          int q;
          q = grant_queue[h];
          bc_word[(now + GRANT_DELAY) % LINE][h] = merge_entry[q][merge_head[q]];
          merge_head[q] = (merge_head[q] + 1) % MERGE_DEPTH;
          merge_count[q]--;
          arbiter[h] = (q / 2 + 1) % PIPES;
        end
      end
      foreach (fb_reg_valid[p])
        if (accept_word[p]) begin
          int q;
          q = 2 * p + fb_reg_data[p][7];
          merge_entry[q][(merge_head[q] + merge_count[q]) % MERGE_DEPTH] = fb_reg_data[p];
          merge_count[q]++;
        end

      // Slices: table writes of this cycle, then the period counters
      for (int h = 0; h < 2; h++)
        if (bc_valid[now % LINE][h] && cycle >= HOLD_CYCLES) begin
          last_update[h] = now;
          updates_applied++;
        end
      for (int s = 0; s < PIPES; s++) begin
        for (int h = 0; h < 2; h++) begin
          if (bc_valid[now % LINE][h] && cycle >= HOLD_CYCLES) begin
            logic [14:0] w;
            int          r;
            int          u;
            w = bc_word[now % LINE][h];
            r = int'(w[14:8]);
            u = int'(w[6:3]);
            table_row[s][h][r][4*u +: 4] = {1'b0, w[2:0]};
            refresh[s][h][r][u] = 1'b1;
          end
          else if (pass_active[s][h] && now - pass_start[s] >= ROW_CYCLES * pass_row[s][h])
            sweep(s, h);
        end
        if (cycle >= INIT_CYCLES) begin
          bit fire;
          fire = period_count[s] >= sweep_period[s] + PASS_EXTRA - 1;
          if (write_pending && write_hop == hop_of_slice(s) && write_addr == ADDR_SWEEP_PERIOD &&
              fire != (period_count[s] >= stored_period(write_value) + PASS_EXTRA - 1))
            write_ambiguous = 1;
          if (fire) begin
            period_count[s] = 0;
            pass_active[s][0] = 1;
            pass_active[s][1] = 1;
            pass_row[s][0] = 0;
            pass_row[s][1] = 0;
            pass_start[s] = now + 1;
          end
          else
            period_count[s]++;
        end
      end
      for (int h = 0; h < 2; h++)
        bc_valid[now % LINE][h] = 0;

      foreach (fb_reg_valid[p]) begin
        fb_reg_valid[p] = fb_valid[p];
        fb_reg_data[p] = fb_data[p];
      end

      // Register writes at the end of this cycle
      if (clear_exact && clear_cycle == now) begin
        clear_first = now;
        clear_last = now;
      end

      // Local metrics seen by the slices four cycles later
      for (int u = 0; u < UPLINKS; u++) begin
        local_line[(now + METRIC_DELAY) % LINE][u] = metric_of(counter[u], metric_shift);
        if (write_pending && write_hop == TOP_HOP && write_addr == ADDR_METRIC_SHIFT &&
            metric_of(counter[u], metric_shift) != metric_of(counter[u], int'(write_value[4:0])))
          write_ambiguous = 1;
      end
    endfunction

    // ONE CYCLE
    function void step();
      if (watching && watch_addr != ADDR_DROP_COUNT || watching && watch_hop != TOP_HOP)
        watch_values.push_back(register_value(watch_hop, watch_addr));
      if (in_reset) begin
        drop_now = 0;
        clear_core();
        cycle = 0;
        reset_release = now + 1;
      end
      else begin
        run_cycle();
        cycle++;
      end
      drop_prefix.push_back(drop_prefix[drop_prefix.size() - 1] + int'(drop_now));
      now++;
      for (int i = RESET_DELAY - 1; i > 0; i--)
        rst_history[i] = rst_history[i - 1];
      rst_history[0] = rst_port;
      in_reset = !rst_history[RESET_DELAY - 1];
      predict();
    endfunction

    // REGISTERS
    function int stored_period(logic [31:0] data);
      int value;
      value = int'(data[19:0]);
      return (value < MIN_SWEEP_PERIOD) ? MIN_SWEEP_PERIOD : value;
    endfunction

    function logic [31:0] register_value(int hop, logic [7:0] addr);
      if (hop == TOP_HOP) begin
        if (addr == ADDR_DECAY_INTERVAL)
          return decay_interval;
        if (addr == ADDR_DECAY_SHIFT)
          return decay_shift;
        if (addr == ADDR_METRIC_SHIFT)
          return metric_shift;
        if (addr >= ADDR_UTIL_COUNT && addr < ADDR_UTIL_COUNT + UPLINKS)
          return counter[addr - ADDR_UTIL_COUNT];
        return 0;
      end
      else begin
        int s;
        s = slice_of_hop(hop);
        if (addr == ADDR_SWEEP_PERIOD)
          return sweep_period[s];
        if (addr == ADDR_SLICE_STATUS)
          return {30'd0, pass_active[s][0] | pass_active[s][1], in_reset || cycle < INIT_CYCLES};
        return 0;
      end
    endfunction

    function int drop_count(longint clear, longint read);
      int count;
      count = drop_prefix[read] - drop_prefix[clear];
      return (count > DROP_MAX) ? DROP_MAX : count;
    endfunction

    // A read is performed in one cycle of its window, and a write too.
    function void access_begin(int hop, bit write, logic [7:0] addr, logic [31:0] data);
      watching = !write;
      watch_hop = hop;
      watch_addr = addr;
      watch_first = now;
      watch_values.delete();
      write_pending = write;
      write_hop = hop;
      write_addr = addr;
      write_value = data;
      write_first = now;
      write_ambiguous = 0;
    endfunction

    // The access was not performed: busy, error, or lost to a ring reset.
    function void access_abort();
      watching = 0;
      write_pending = 0;
    endfunction

    function bit read_matches(logic [31:0] value);
      if (watch_hop == TOP_HOP && watch_addr == ADDR_DROP_COUNT) begin
        for (longint r = watch_first; r < now; r++)
          for (longint w = clear_first; w <= clear_last && w <= r; w++)
            if (value == drop_count(w, r))
              return 1;
        return 0;
      end
      foreach (watch_values[i])
        if (watch_values[i] == value)
          return 1;
      return 0;
    endfunction

    // Values that the watched register held in its window, for error messages
    function string read_range();
      if (watch_hop == TOP_HOP && watch_addr == ADDR_DROP_COUNT)
        return $sformatf("DROP_COUNT cleared in cycles %0d to %0d, %0d to %0d in the read window",
                         clear_first, clear_last, drop_count(clear_last, watch_first), drop_count(clear_first, now - 1));
      if (watch_values.size() == 0)
        return "no cycle in the read window";
      return $sformatf("0x%08h to 0x%08h in the read window", watch_values[0], watch_values[watch_values.size() - 1]);
    endfunction

    // Cycle in which a DROP_COUNT read was performed, when its value tells it.
    function void watch_end();
      watching = 0;
    endfunction

    function longint drop_read_cycle(logic [31:0] value, longint first, longint last);
      longint found;
      found = -1;
      if (clear_first != clear_last)
        return -1;
      for (longint r = first; r <= last; r++)
        if (value == drop_count(clear_first, r)) begin
          if (found >= 0)
            return -1;
          found = r;
        end
      return found;
    endfunction

    // Write of DROP_COUNT performed in a known cycle.
    function void schedule_clear(longint at);
      clear_exact = 1;
      clear_cycle = at;
    endfunction

    // Apply a write that has been performed; returns 0 when its cycle would have mattered.
    function bit write_commit(output string note);
      bit exact;
      note = "";
      write_pending = 0;
      if (write_hop == TOP_HOP) begin
        case (write_addr)
          ADDR_DROP_COUNT: begin
            exact = clear_exact;
            clear_exact = 0;
            if (exact) begin
              if (clear_cycle < write_first || clear_cycle >= now) begin
                $sformat(note, "placed clear cycle %0d outside the window %0d to %0d", clear_cycle, write_first, now - 1);
                return 0;
              end
            end
            else begin
              clear_first = write_first;
              clear_last = now - 1;
            end
          end
          ADDR_DECAY_INTERVAL: decay_interval = int'(write_value[15:0]);
          ADDR_DECAY_SHIFT:    decay_shift = int'(write_value[4:0]);
          ADDR_METRIC_SHIFT:   metric_shift = int'(write_value[4:0]);
          default: ;
        endcase
      end
      else if (write_addr == ADDR_SWEEP_PERIOD)
        sweep_period[slice_of_hop(write_hop)] = stored_period(write_value);
      if (write_ambiguous) begin
        $sformat(note, "effect of the write to hop %0d address 0x%02h depends on its cycle in %0d to %0d",
                 write_hop, write_addr, write_first, now - 1);
        return 0;
      end
      return 1;
    endfunction

  endclass

endpackage
