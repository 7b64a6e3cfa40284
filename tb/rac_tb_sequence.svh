// Test sequences of the slice testbench

  class rac_sequence;

    task send(int unsigned conn, int unsigned first, int unsigned length, int gap = 0);
      rac_segment segment = new(conn, first, length, gap);
      source_queue.push_back(segment);
    endtask

    function rac_cfg_request cfg_issue(bit write, logic [15:0] addr, logic [31:0] wdata, bit remote);
      rac_cfg_request request = new(write, addr, wdata, remote);
      cfg_requests.push_back(request);
      return request;
    endfunction

    task cfg_wait(rac_cfg_request request);
      while (!request.done) @(posedge clk_cfg);
    endtask

    task reg_write(logic [15:0] addr, logic [31:0] value, bit remote = 1);
      cfg_wait(cfg_issue(1'b1, addr, value, remote));
    endtask

    task reg_read(logic [15:0] addr, output logic [31:0] value, input bit remote = 1);
      rac_cfg_request request = cfg_issue(1'b0, addr, '0, remote);
      cfg_wait(request);
      value = request.rdata;
    endtask

    task reg_expect(logic [15:0] addr, logic [31:0] expected, string name, bit remote = 1);
      rac_cfg_request request = cfg_issue(1'b0, addr, '0, remote);
      cfg_wait(request);
      if (request.rdata !== expected) env.fail($sformatf("%s reads %h, expected %h", name, request.rdata, expected));
    endtask

    // Read every counter, then hold each against the model
    task check_counters(string where);
      rac_cfg_request reads[$];
      logic [15:0] addrs[9] = '{REG_SEG_IN, REG_SEG_OOO, REG_SEG_DUP, REG_SEG_DROP, REG_MISSES, REG_SPILLS,
                                REG_RANGES_LOST, REG_AXI_ERRORS, REG_LAST_ERROR};
      foreach (addrs[i]) reads.push_back(cfg_issue(1'b0, addrs[i], '0, 1'b1));
      cfg_wait(reads[8]);
      $display("[%0d] counters %s", core_cycle, where);
      env.check_counters(reads);
    endtask

    // Wait until nothing moves on any port, then check every connection
    task wait_quiet(int limit = 20000, int idle_needed = 0);
      longint unsigned start = core_cycle;
      if (idle_needed == 0) idle_needed = quiet_cycles;
      repeat (2) @(posedge clk_core_pll);
      while (idle_count < idle_needed && core_cycle - start < limit) @(posedge clk_core_pll);
      // a slice that never settles ends the run here
      if (idle_count < idle_needed) begin
        env.fail($sformatf("no quiet point within %0d cycles (arrival_tready %b, delivery_tvalid %b, host busy %b, source idle %b, open spills %0d)",
                           limit, arrival_tready, delivery_tvalid, !host_idle(), source_idle(), env.open_spills));
        finish_bench();
      end
      env.quiet_point();
    endtask

    // Assert the core reset between edges and see both stream handshakes fall with it
    task core_reset_assert();
      @(posedge clk_core_pll);
      #(period_ns * reset_fraction);
      core_reset_pin = 1'b0;
      #0.001;
      if (arrival_tready !== 1'b0) env.fail("arrival_tready did not fall as rst_core_n fell");
      if (delivery_tvalid !== 1'b0) env.fail("delivery_tvalid did not fall as rst_core_n fell");
      env.core_reset_asserted();
      $display("[%0d] rst_core_n asserted at %0t", core_cycle, $time);
    endtask

    // Release after the host side has finished what the reset cut, unless told not to wait
    task core_reset_release(int cycles_low = 24, bit wait_host = 1);
      int waited = 0;
      repeat (cycles_low) @(posedge clk_core_pll);
      while (wait_host && !host_idle() && waited < 2000) begin
        @(posedge clk_core_pll);
        waited++;
      end
      repeat (16) @(posedge clk_core_pll);
      env.reload_from_host();
      env.core_reset_cut = 0;
      env.model.page_reserve = 6;
      @(posedge clk_core_pll);
      #(period_ns * 0.61);
      core_reset_pin = 1'b1;
      $display("[%0d] rst_core_n released at %0t", core_cycle, $time);
    endtask

    task dma_reset_assert();
      @(posedge clk_dma_pll);
      #0.29;
      dma_reset_pin = 1'b0;
      #0.001;
      if (host_awvalid !== 1'b0 || host_wvalid !== 1'b0 || host_bready !== 1'b0 || host_arvalid !== 1'b0 ||
          host_rready !== 1'b0)
        env.fail($sformatf("host handshake outputs did not fall with rst_dma_n (aw %b w %b b %b ar %b r %b)",
                           host_awvalid, host_wvalid, host_bready, host_arvalid, host_rready));
      env.dma_reset_asserted();
      $display("[%0d] rst_dma_n asserted at %0t", core_cycle, $time);
    endtask

    task dma_reset_release(int cycles_low = 20);
      repeat (cycles_low) @(posedge clk_dma_pll);
      #0.71;
      dma_reset_pin = 1'b1;
      $display("[%0d] rst_dma_n released at %0t", core_cycle, $time);
    endtask

    task cfg_reset_assert();
      @(posedge clk_cfg);
      #3.3;
      cfg_reset_pin = 1'b0;
      #0.001;
      if (cfg_ack !== 1'b0) env.fail("cfg_ack high as rst_cfg_n fell");
      $display("[%0d] rst_cfg_n asserted at %0t", core_cycle, $time);
    endtask

    task cfg_reset_release(int cycles_low = 4);
      repeat (cycles_low) @(posedge clk_cfg);
      #6.1;
      cfg_reset_pin = 1'b1;
      $display("[%0d] rst_cfg_n released at %0t", core_cycle, $time);
    endtask

    task program_bases(longint unsigned desc_base, longint unsigned page_base);
      env.desc_base = desc_base;
      env.page_base = page_base;
      reg_write(REG_DESC_BASE_LO, desc_base[31:0] | 32'h1F);
      reg_write(REG_DESC_BASE_HI, desc_base[63:32]);
      reg_write(REG_PAGE_BASE_LO, page_base[31:0] | 32'h3FFF);
      reg_write(REG_PAGE_BASE_HI, page_base[63:32]);
      reg_expect(REG_DESC_BASE_LO, desc_base[31:0], "DESC_BASE_LO");
      reg_expect(REG_DESC_BASE_HI, desc_base[63:32], "DESC_BASE_HI");
      reg_expect(REG_PAGE_BASE_LO, page_base[31:0], "PAGE_BASE_LO");
      reg_expect(REG_PAGE_BASE_HI, page_base[63:32], "PAGE_BASE_HI");
    endtask

    // The bases keep their values through every reset
    task check_bases(string where);
      // let the release reach the register bridge, which answers 0 while a domain is in reset
      repeat (4) @(posedge clk_cfg);
      reg_expect(REG_DESC_BASE_LO, env.desc_base[31:0], $sformatf("DESC_BASE_LO %s", where));
      reg_expect(REG_DESC_BASE_HI, env.desc_base[63:32], $sformatf("DESC_BASE_HI %s", where));
      reg_expect(REG_PAGE_BASE_LO, env.page_base[31:0], $sformatf("PAGE_BASE_LO %s", where));
      reg_expect(REG_PAGE_BASE_HI, env.page_base[63:32], $sformatf("PAGE_BASE_HI %s", where));
    endtask

    // Bring every domain out of reset and program the host areas
    task start_up(longint unsigned desc_base, longint unsigned page_base);
      logic [31:0] value;
      repeat (4) @(posedge clk_cfg);
      #2.7 cfg_reset_pin = 1'b1;
      repeat (3) @(posedge clk_dma_pll);
      #0.43 dma_reset_pin = 1'b1;
      repeat (5) @(posedge clk_core_pll);
      #(period_ns * 0.52) core_reset_pin = 1'b1;
      repeat (8) @(posedge clk_cfg);
      reg_expect(REG_ID, ID_VALUE, "ID", 0);
      reg_expect(REG_SCRATCH, 32'h0, "SCRATCH", 0);
      reg_write(REG_SCRATCH, 32'hA5C3_0F96, 0);
      reg_expect(REG_SCRATCH, 32'hA5C3_0F96, "SCRATCH", 0);
      reg_expect(REG_PAGE_RESERVE, 32'd6, "PAGE_RESERVE");
      reg_expect(REG_AXI_ERRORS, 32'h0, "AXI_ERRORS");
      reg_expect(REG_SEG_IN, 32'h0, "SEG_IN");
      reg_expect(16'h0100, 32'h0, "unused address 0x100", 0);
      reg_write(16'h0100, 32'hFFFF_FFFF, 0);
      reg_expect(16'h0100, 32'h0, "unused address 0x100 after a write", 0);
      program_bases(desc_base, page_base);
      $display("[%0d] started: NUM_RANGES %0d, clk_core period %0.3f ns", core_cycle, NUM_RANGES, period_ns);
    endtask

    function int unsigned stream_start(int unsigned conn);
      return (conn * 32'h0135_7BD1) ^ 32'h0400_0000;
    endfunction

    function int unsigned stream_next(int unsigned conn);
      if (!next_seq.exists(conn)) next_seq[conn] = stream_start(conn);
      return next_seq[conn];
    endfunction

    // Queue the next in-order segment of a connection's own stream
    task send_next(int unsigned conn, int unsigned length, int gap = 0);
      int unsigned first = stream_next(conn);
      send(conn, first, length, gap);
      next_seq[conn] = first + length;
    endtask

    // Touch a connection and wait until it is resident
    task touch(int unsigned conn);
      send_next(conn, 64);
      wait_quiet(20000, 12);
    endtask

    // Send again every byte not yet delivered, as TCP would
    task complete_connection(int unsigned conn);
      rac_track item = env.track(conn);
      int tries = 0;
      if (!item.sent_any) return;
      while (!(item.pointer_known && item.pointer == item.sent_end)) begin
        int unsigned first;
        if (item.pointer_known) first = item.pointer;
        else if (item.delivered_any) first = item.delivered_end;
        else first = item.origin;
        if (first == item.sent_end) first = item.sent_end - 1;
        while (seq_diff(item.sent_end, first) > 0) begin
          int unsigned length = item.sent_end - first;
          if (length > 1460) length = 1460;
          send(conn, first, length);
          first += length;
        end
        wait_quiet(20000, 16);
        tries++;
        if (tries > 20) begin
          env.fail($sformatf("connection %0d stuck at %0d of %0d after retransmission", conn, item.pointer, item.sent_end));
          return;
        end
      end
      env.model.settle(conn, item.sent_end);
      next_seq[conn] = item.sent_end;
    endtask

    task complete_all();
      int unsigned ids[$];
      foreach (env.tracks[id]) ids.push_back(id);
      foreach (ids[i]) complete_connection(ids[i]);
      wait_quiet();
    endtask

    // ----------------------------------------------------------------
    // sets

    // Set index of a connection, as the specification gives it
    function int unsigned set_of(int unsigned conn);
      logic [15:0] id = 16'(conn);
      return int'(id[5:0] ^ id[11:6] ^ {2'b00, id[15:12]});
    endfunction

    // Fresh connections that share one set, a set that no earlier call used
    function void fresh_set(int count, ref int unsigned members[$]);
      int unsigned target = next_set;
      next_set = (next_set + 23) % 64;
      members.delete();
      while (members.size() < count) begin
        if (set_of(fresh_conn) == target) begin
          members.push_back(fresh_conn);
          grouped.push_back(fresh_conn);
        end
        fresh_conn++;
      end
    endfunction

    function void set_members(int unsigned conn, ref int unsigned members[$]);
      members.delete();
      foreach (grouped[g]) if (set_of(grouped[g]) == set_of(conn)) members.push_back(grouped[g]);
    endfunction

    function bit was_spilled_since(int unsigned conn, int mark);
      for (int s = mark; s < env.spill_log.size(); s++) if (env.spill_log[s] == conn) return 1;
      return 0;
    endfunction

    // A reset in the spill's first write can hide it from the port, so the reset ends the touching too
    bit spill_seen_by_reset;

    // Touch the set mates of a connection until it is spilled
    task force_spill(int unsigned conn);
      int unsigned members[$];
      int mark = env.spill_log.size();
      set_members(conn, members);
      for (int round = 0; round < 6; round++) begin
        foreach (members[m]) begin
          if (members[m] == conn) continue;
          if (was_spilled_since(conn, mark) || spill_seen_by_reset) return;
          touch(members[m]);
        end
      end
      if (!was_spilled_since(conn, mark) && !spill_seen_by_reset)
        env.fail($sformatf("connection %0d was not spilled by touching %0d connections of its set", conn, members.size() - 1));
    endtask

    // Two stored ranges behind a hole, two pages each
    task give_ranges(int unsigned conn);
      int unsigned first = stream_next(conn);
      send(conn, first + 2000, 400);
      send(conn, first + 3000, 300);
      wait_quiet();
    endtask

    function longint unsigned desc_addr(int unsigned conn);
      return env.desc_base + 64'(conn) * 32;
    endfunction

    function longint unsigned page_addr(int unsigned conn, int slot);
      return env.page_base + 64'(conn) * 16384 + 64'(slot) * 256;
    endfunction

    task error_on_writes(longint unsigned low, longint unsigned high, int count);
      u_host.write_error_low = low;
      u_host.write_error_high = high;
      u_host.write_errors_left = count;
    endtask

    task error_on_reads(longint unsigned low, longint unsigned high, int count);
      u_host.read_error_low = low;
      u_host.read_error_high = high;
      u_host.read_errors_left = count;
    endtask

    // ----------------------------------------------------------------
    // measurement

    function int unsigned per_kcycle(longint unsigned count, longint unsigned first, longint unsigned last);
      if (count == 0 || last < first) return 0;
      return (count * 1000 + (last - first + 1) / 2) / (last - first + 1);
    endfunction

    task measure_start();
      source_measure = 1;
      source_measure_beats = 0;
      source_measure_segments = 0;
      sink_measure = 1;
      sink_measure_beats = 0;
    endtask

    task measure_stop();
      source_measure = 0;
      sink_measure = 0;
    endtask

    // Mark the segment queued last as the start or the end of the measurement window
    function void mark_window(bit opens, bit closes);
      rac_segment segment = source_queue[source_queue.size() - 1];
      segment.opens_window = opens;
      segment.closes_window = closes;
    endfunction

    // Print the arrival and delivery rates of the window and hold each to its bar
    function void window_figures(string name, int unsigned bar);
      int unsigned arrival_rate;
      int unsigned delivery_rate;
      if (window_open || window_last == 0) begin
        env.fail($sformatf("the %s window never closed", name));
        return;
      end
      arrival_rate = per_kcycle(window_arrival_beats, window_first, window_last);
      delivery_rate = per_kcycle(window_delivery_beats, window_first, window_last);
      $display("[%0d] %s: %0d beats in and %0d beats out over the %0d cycles from %0d", core_cycle, name,
               window_arrival_beats, window_delivery_beats, window_last - window_first + 1, window_first);
      $display("FIGURE %s_arrival_beats_per_kcycle %0d", name, arrival_rate);
      $display("FIGURE %s_delivery_beats_per_kcycle %0d", name, delivery_rate);
      if (arrival_rate < bar) env.fail($sformatf("%s arrival rate %0d beats per kcycle, below %0d", name, arrival_rate, bar));
      if (delivery_rate < bar) env.fail($sformatf("%s delivery rate %0d beats per kcycle, below %0d", name, delivery_rate, bar));
      window_first = 0;
      window_last = 0;
    endfunction

    // Queue a burst of segments of one connection, each displaced by at most three places from
    // its sequence order. Each segment's sort key lies within four places of its own index, so
    // no segment passes one that is four or more places away.
    task send_reordered_burst(int unsigned conn, int count, bit opens, bit closes);
      int unsigned first = stream_next(conn);
      int unsigned firsts[$];
      int unsigned lengths[$];
      int keys[$];
      int order[$];
      for (int k = 0; k < count; k++) begin
        int unsigned length = $urandom_range(1504, 33);
        firsts.push_back(first);
        lengths.push_back(length);
        keys.push_back(1000 * k + $urandom_range(3999));
        order.push_back(k);
        first += length;
      end
      order.sort() with (keys[item]);
      foreach (order[k]) begin
        send(conn, firsts[order[k]], lengths[order[k]]);
        if (k == 0 && opens) mark_window(1, 0);
        if (k == count - 1 && closes) mark_window(0, 1);
      end
      next_seq[conn] = first;
    endtask

    // ----------------------------------------------------------------
    // sustained workload and throughput

    task test_workload();
      int unsigned conns[$];
      int unsigned reorder_conns[$];
      int fills_before;
      int unsigned arrival_rate;
      int unsigned delivery_rate;
      int unsigned segment_rate;
      longint unsigned window_start_ns;

      start_up(desc_base_value, page_base_value);

      // warm connections, one a set
      for (int i = 0; i < 16; i++) conns.push_back(16'h0200 + i);
      foreach (conns[i]) send_next(conns[i], 64);
      wait_quiet();

      // full-rate window of in-order segments of 2 to 47 beats
      $display("[%0d] full-rate window", core_cycle);
      fills_before = env.fill_log.size();
      window_start_ns = $time;
      measure_start();
      for (int k = 0; k < 300; k++) send_next(conns[$urandom_range(15)], $urandom_range(1504, 33));
      wait_quiet();
      measure_stop();
      arrival_rate = per_kcycle(source_measure_beats, source_measure_first, source_measure_last);
      delivery_rate = per_kcycle(sink_measure_beats, sink_measure_first, sink_measure_last);
      $display("[%0d] %0d beats in over %0d cycles, %0d beats out over %0d cycles, %0d misses",
               core_cycle, source_measure_beats, source_measure_last - source_measure_first + 1,
               sink_measure_beats, sink_measure_last - sink_measure_first + 1, env.fill_log.size() - fills_before);
      if (env.fill_log.size() != fills_before) env.fail("a warm connection missed in the full-rate window");
      $display("FIGURE power_from_ns %0d", window_start_ns);
      $display("FIGURE power_to_ns %0d", $time);
      $display("FIGURE arrival_beats_per_kcycle %0d", arrival_rate);
      $display("FIGURE delivery_beats_per_kcycle %0d", delivery_rate);
      if (arrival_rate < 1000) env.fail($sformatf("full-rate arrival %0d beats per kcycle, below 1000", arrival_rate));
      if (delivery_rate < 1000) env.fail($sformatf("full-rate delivery %0d beats per kcycle, below 1000", delivery_rate));

      // back-to-back two-beat segments to one connection
      measure_start();
      for (int k = 0; k < 400; k++) send_next(conns[3], $urandom_range(64, 33));
      wait_quiet();
      measure_stop();
      segment_rate = per_kcycle(source_measure_segments, source_measure_first, source_measure_last);
      $display("[%0d] %0d two-beat segments over %0d cycles", core_cycle, source_measure_segments,
               source_measure_last - source_measure_first + 1);
      $display("FIGURE segments_per_kcycle %0d", segment_rate);
      if (segment_rate < 500) env.fail($sformatf("two-beat segments at %0d per kcycle, below 500", segment_rate));

      // the same behind the drain of a swapped pair
      $display("[%0d] two-beat segments behind a drain backlog", core_cycle);
      drain_backlog_rate(conns[7]);

      // Swapped pairs of 46-beat segments on one warm connection. The window runs from the first
      // beat of pair 5 to the last beat of pair 104, so the first five pairs (pipeline and bank
      // start) and the last five (the final drain) stay outside it.
      $display("[%0d] swapped pairs of 46-beat segments", core_cycle);
      fills_before = env.fill_log.size();
      for (int pair = 0; pair < 110; pair++) begin
        int unsigned first = stream_next(conns[5]);
        send(conns[5], first + 1472, 1472);
        if (pair == 5) mark_window(1, 0);
        send(conns[5], first, 1472);
        if (pair == 104) mark_window(0, 1);
        next_seq[conns[5]] = first + 2944;
      end
      wait_quiet();
      if (env.fill_log.size() != fills_before) env.fail("the swapped pairs missed");
      window_figures("swapped_pairs", 950);

      // Reordering over 64 warm connections, one a set. Each burst holds eight segments of 2 to 47
      // beats of one connection, so that the ranges waiting for a hole stay within the page pool
      // above the reserve. The window runs from the first beat of burst 5 to the last of burst 34.
      // Every connection is touched and made resident before the window, so that no first-touch
      // miss falls inside it, and the fill count below fails the run if one does.
      $display("[%0d] reordered bursts over 64 connections", core_cycle);
      for (int i = 0; i < 64; i++) reorder_conns.push_back(16'h0A00 + i);
      foreach (reorder_conns[i]) send_next(reorder_conns[i], 64);
      wait_quiet();
      fills_before = env.fill_log.size();
      for (int burst = 0; burst < 40; burst++)
        send_reordered_burst(reorder_conns[$urandom_range(63)], 8, burst == 5, burst == 34);
      wait_quiet();
      if (env.fill_log.size() != fills_before) env.fail("a warm connection missed in the reordered bursts");
      window_figures("reorder", 870);

      // mixed traffic with swapped pairs and a slower sink
      $display("[%0d] mixed traffic", core_cycle);
      for (int i = 0; i < 48; i++) conns.push_back(16'h0900 + i * 16'h0053);
      sink_ready_percent = 90;
      for (int k = 0; k < 200; k++) begin
        int unsigned conn = conns[$urandom_range(conns.size() - 1)];
        int unsigned first = stream_next(conn);
        int unsigned length_a = $urandom_range(1536, 1);
        int unsigned length_b = $urandom_range(1536, 1);
        if ($urandom_range(9) == 0 && env.model.conn(conn).known) begin
          send(conn, first + length_a, length_b);
          send(conn, first, length_a);
          next_seq[conn] = first + length_a + length_b;
        end else begin
          send_next(conn, length_a);
        end
      end
      wait_quiet();
      sink_ready_percent = 100;
      complete_all();
      check_counters("after the workload");
    endtask

    // ----------------------------------------------------------------
    // out-of-order ranges, duplicates, limits and wrap

    task test_ranges();
      int unsigned conn;
      int unsigned base;
      int unsigned first;
      int unsigned window_end;
      int waited;

      start_up(desc_base_value, page_base_value);

      // the delivery beat comes up while delivery_tready is low
      sink_stop = 1;
      send(16'h0300, 77, 100);
      waited = 0;
      while (delivery_tvalid !== 1'b1 && waited < 500) begin
        @(posedge clk_core_pll);
        waited++;
      end
      if (delivery_tvalid !== 1'b1) env.fail("delivery_tvalid waits for delivery_tready");
      repeat (20) @(posedge clk_core_pll);
      sink_stop = 0;
      wait_quiet();

      // adjacent, overlapping and duplicate segments of odd lengths
      $display("[%0d] adjacent and overlapping segments", core_cycle);
      conn = 16'h0301;
      send(conn, 1000, 61);
      send(conn, 1100, 61);
      send(conn, 1161, 67);
      send(conn, 1228, 95);
      send(conn, 1150, 50);
      send(conn, 1300, 100);
      send(conn, 1061, 3);
      send(conn, 1050, 50);
      wait_quiet();
      check_counters("after adjacent segments");

      // in-order segments that repeat delivered bytes
      $display("[%0d] partial duplicates", core_cycle);
      conn = 16'h0302;
      send(conn, 0, 500);
      send(conn, 100, 600);
      send(conn, 0, 300);
      send(conn, 650, 51);
      send(conn, 701, 1);
      send(conn, 700, 33);
      wait_quiet();

      // Cut-through segments whose repeated bytes cover the first beat and 0 to 7 bytes of the
      // second, so that the first beat leaves with no byte and must not be sent. In the second
      // round a three-beat segment ahead fills the skid buffer with delivery_tready low, so the
      // back of the delay line holds while that first beat waits in stage 6.
      $display("[%0d] partial duplicates over one beat and a few bytes", core_cycle);
      conn = 16'h0307;
      send(conn, 0, 64);
      first = 64;
      for (int held = 0; held < 2; held++) begin
        for (int extra = 0; extra < 8; extra++) begin
          if (held) begin
            sink_stop = 1;
            send(conn, first, 96);
            first += 96;
          end
          send(conn, first - 32 - extra, 32 + extra + 3 + 29 * extra);
          first += 3 + 29 * extra;
          if (held) begin
            repeat (40) @(posedge clk_core_pll);
            sink_stop = 0;
          end
          wait_quiet();
        end
      end

      // NUM_RANGES disjoint ranges and one hole too many
      $display("[%0d] range list full", core_cycle);
      conn = 16'h0303;
      send(conn, 0, 100);
      for (int r = 0; r <= NUM_RANGES; r++) send(conn, 200 + 200 * r, 100);
      send(conn, 300, 50);
      send(conn, 500, 100);
      send(conn, 200 + 200 * (NUM_RANGES + 1), 100);
      send(conn, 200 + 200 * (NUM_RANGES + 2), 100);
      wait_quiet();
      check_counters("with the range list full");
      send(conn, 100, 100);
      send(conn, 350, 50);
      wait_quiet();
      complete_connection(conn);

      // window edge: the segment may end 65,535 bytes past the expected byte
      $display("[%0d] window edge", core_cycle);
      conn = 16'h0304;
      send(conn, 5000, 64);
      window_end = 5064 + WINDOW_BYTES;
      send(conn, window_end - 100, 100);
      send(conn, window_end - 99, 100);
      send(conn, window_end + 2000, 100);
      wait_quiet();
      check_counters("at the window edge");
      complete_connection(conn);

      // sequence numbers across 2^32
      $display("[%0d] sequence wrap", core_cycle);
      conn = 16'h0305;
      base = 32'hFFFF_F000;
      send(conn, base, 1000);
      send(conn, base + 3000, 1500);
      send(conn, base + 5000, 700);
      send(conn, base + 1000, 1460);
      send(conn, base + 2460, 540);
      send(conn, base + 4500, 500);
      send(conn, base + 5700, 1111);
      wait_quiet();
      check_counters("across the wrap");

      // three-beat out-of-order segments over several connections
      $display("[%0d] three-beat out-of-order segments", core_cycle);
      for (int round = 0; round < 2; round++) begin
        int unsigned ooo_conns[$];
        for (int i = 0; i < 12; i++) begin
          ooo_conns.push_back(16'h0400 + round * 16 + i);
          send(ooo_conns[i], 0, 96);
        end
        wait_quiet();
        measure_start();
        for (int k = 0; k < 4; k++) begin
          foreach (ooo_conns[i]) send(ooo_conns[i], 192 + 96 * k, 96);
        end
        wait_quiet();
        measure_stop();
        $display("[%0d] %0d out-of-order beats over %0d cycles", core_cycle, source_measure_beats,
                 source_measure_last - source_measure_first + 1);
        if (round == 0)
          $display("FIGURE ooo3_beats_per_kcycle %0d", per_kcycle(source_measure_beats, source_measure_first, source_measure_last));
        foreach (ooo_conns[i]) send(ooo_conns[i], 96, 96);
        wait_quiet();
      end
      check_counters("after three-beat segments");

      // swapped pairs of 46-beat segments
      $display("[%0d] swapped pairs", core_cycle);
      conn = 16'h0306;
      send(conn, 0, 1472);
      wait_quiet();
      measure_start();
      for (int pair = 0; pair < 16; pair++) begin
        first = 1472 + 2 * 1472 * pair;
        send(conn, first + 1472, 1472);
        send(conn, first, 1472);
      end
      wait_quiet();
      measure_stop();
      $display("FIGURE swapped_pairs_beats_per_kcycle %0d",
               per_kcycle(source_measure_beats, source_measure_first, source_measure_last));

      complete_all();
      check_counters("after the range cases");
    endtask

    // ----------------------------------------------------------------
    // segments right behind a miss, to the newcomer and to every way of its set

    task test_victim();
      for (int round = 0; round < 6; round++) begin
        int unsigned members[$];
        int unsigned hole[$];
        int unsigned newcomer;

        if (round == 0) start_up(desc_base_value, page_base_value);
        fresh_set(6, members);
        newcomer = members[4];

        // four ways resident; on odd rounds each holds a range behind a hole of 200 bytes
        for (int m = 0; m < 4; m++) begin
          touch(members[m]);
          if (round % 2 == 1) send(members[m], stream_next(members[m]) + 200, 150);
        end
        wait_quiet();

        // the newcomer misses, and every way of its set follows two cycles apart
        $display("[%0d] burst behind the miss of %0d in set %0d", core_cycle, newcomer, set_of(newcomer));
        send_next(newcomer, 64);
        for (int m = 0; m < 4; m++) begin
          if (round % 2 == 1) begin
            send_next(members[m], 200);
            next_seq[members[m]] += 150;
          end else begin
            send_next(members[m], 64);
          end
          if (m == 0) send_next(newcomer, 64);
        end
        send_next(newcomer, 40);
        send_next(members[5], 64);
        wait_quiet();
        check_counters($sformatf("after burst %0d", round));
      end
      pipeline_cases();
      complete_all();
      check_counters("at the end");
    endtask

    // ----------------------------------------------------------------
    // forwarding and the write-back bypass, as the pipeline model found them

    // Bytes of a segment of exactly the given number of beats
    function int unsigned bytes_of(int beats);
      return 32 * beats - $urandom_range(beats > 1 ? 31 : 0);
    endfunction

    // Queue in-order segments of one connection back to back, up to the first zero, with idle
    // cycles before the first and the second
    task send_in_order(int unsigned conn, int beats[4], int gap_first, int gap_second);
      foreach (beats[k]) begin
        if (beats[k] == 0) break;
        send_next(conn, bytes_of(beats[k]), k == 0 ? gap_first : k == 1 ? gap_second : 0);
      end
    endtask

    // Every byte of each connection delivered, then one more segment that must follow directly
    task expect_delivered(int unsigned conns[$], string where);
      wait_quiet();
      foreach (conns[i]) begin
        if (!env.track(conns[i]).pointer_known || env.track(conns[i]).pointer != next_seq[conns[i]])
          env.fail($sformatf("%s: connection %0d delivered to %0d, expected %0d", where, conns[i],
                             env.track(conns[i]).pointer, next_seq[conns[i]]));
        send_next(conns[i], 100);
      end
      wait_quiet();
      foreach (conns[i]) begin
        if (env.track(conns[i]).pointer != next_seq[conns[i]])
          env.fail($sformatf("%s: connection %0d did not go on at %0d (delivered to %0d)", where, conns[i],
                             next_seq[conns[i]] - 100, env.track(conns[i]).pointer));
      end
    endtask

    task pipeline_cases();
      int unsigned conns[$];
      int forward_patterns[7][4] = '{'{2, 3, 0, 0}, '{2, 3, 2, 0}, '{2, 3, 3, 0}, '{2, 3, 2, 3}, '{3, 2, 3, 0},
                                     '{2, 2, 3, 0}, '{3, 3, 3, 0}};
      int holes[3] = '{1, 40, 70};
      int unsigned conn;
      int unsigned first;

      // resident connections, one a set
      for (int i = 0; i < 40; i++) conns.push_back(16'h0C00 + i);
      foreach (conns[i]) send_next(conns[i], 64);
      wait_quiet();

      // forwarding: a three-beat segment right behind a two-beat one merges three cycles after it
      $display("[%0d] forwarding into three-beat segments", core_cycle);
      foreach (forward_patterns[p]) send_in_order(conns[p], forward_patterns[p], 20, 0);

      // forwarding of a stored range: in order, three beats out of order, then the hole
      $display("[%0d] forwarding with a range between", core_cycle);
      foreach (holes[p]) begin
        conn = conns[8 + p];
        first = stream_next(conn);
        send(conn, first, 64, 20);
        send(conn, first + 64 + holes[p], 96);
        send(conn, first + 64, holes[p]);
        next_seq[conn] = first + 160 + holes[p];
      end

      // write-back bypass: the next segment reads the entry three to eight cycles after the one
      // ahead, while the merged descriptor may still wait in the write-back register
      $display("[%0d] reads of an entry whose merge waits for write-back", core_cycle);
      for (int distance = 3; distance <= 8; distance++) begin
        int index = 2 * (distance - 3);
        send_in_order(conns[12 + index], '{distance, 2, 2, 0}, 20, 0);
        send_in_order(conns[13 + index], '{2, 2, 3, 0}, 20, distance - 2);
      end

      // the same with a segment of another connection between, so that the port has a read each
      // time the write-back waits
      for (int k = 0; k < 4; k++) begin
        conn = conns[24 + k];
        send_next(conn, bytes_of(2 + k % 2), 20);
        send_next(conns[32 + k], bytes_of(2));
        send_next(conn, bytes_of(2));
        send_next(conns[36 + k], bytes_of(2 + k / 2));
        send_next(conn, bytes_of(3));
      end
      expect_delivered(conns, "pipeline cases");
      check_counters("after the pipeline cases");
    endtask

    // ----------------------------------------------------------------
    // spill and fill with stored data, more connections than ways

    task test_spill();
      int unsigned holders[$];
      int unsigned everyone[$];

      start_up(desc_base_value, page_base_value);
      u_host.ready_percent = 70;
      u_host.response_min = 2;
      u_host.response_max = 30;
      u_host.rvalid_percent = 80;
      sink_ready_percent = 70;

      // six connections a set, four of them with stored ranges, each spilled by its set mates
      for (int s = 0; s < 6; s++) begin
        int unsigned members[$];
        fresh_set(6, members);
        foreach (members[m]) begin
          everyone.push_back(members[m]);
          touch(members[m]);
          if (m < 4) begin
            send(members[m], stream_next(members[m]) + 3000, 200);
            if (m % 2 == 0) send(members[m], stream_next(members[m]) + 3400 + m, 300 + m);
            holders.push_back(members[m]);
          end
        end
        wait_quiet();
        foreach (members[m]) touch(members[m]);
        foreach (members[m]) touch(members[m]);
      end
      $display("[%0d] %0d connections hold stored ranges, %0d spills", core_cycle, holders.size(), env.spills);
      check_counters("after spills with pages");

      // fill every hole: the refill brings the pages back and drains them
      foreach (holders[h]) complete_connection(holders[h]);
      check_counters("after refills");

      // in-order traffic over more connections than ways
      for (int i = 0; i < 280; i++) everyone.push_back(16'h3000 + i * 16'h0035);
      // nearly every segment misses here, at 60 to 120 cycles each
      for (int k = 0; k < 700; k++) send_next(everyone[$urandom_range(everyone.size() - 1)], $urandom_range(700, 1));
      wait_quiet(100000);
      complete_all();
      check_counters("at the end");
    endtask

    // ----------------------------------------------------------------
    // page pool full, and a miss of a connection spilled with pages

    task test_pages();
      int unsigned members[$];
      int unsigned x_conn;
      int unsigned y_conn;
      int unsigned x_base;
      int unsigned y_first;
      int unsigned dropped_before;
      int unsigned lost_before;

      start_up(desc_base_value, page_base_value);
      fresh_set(5, members);
      x_conn = members[0];
      y_conn = 16'h0777;

      // X expects E and holds E+1460 to E+2919 in eight pages
      x_base = stream_next(x_conn);
      send(x_conn, x_base, 1000);
      x_base += 1000;
      $display("[%0d] connection %0d expects %0d and holds %0d-%0d", core_cycle, x_conn, x_base, x_base + 1460, x_base + 2919);
      for (int k = 0; k < 4; k++) send(x_conn, x_base + 1460 + 365 * k, 365);
      wait_quiet();
      force_spill(x_conn);
      wait_quiet();

      // Y takes every page above the reserve
      $display("[%0d] connection %0d fills the page pool", core_cycle, y_conn);
      send(y_conn, 0, 32);
      wait_quiet();
      y_first = 1000;
      for (int k = 0; k < 9; k++) send(y_conn, y_first + 1536 * k, 1536);
      send(y_conn, y_first + 1536 * 9, 1024);
      wait_quiet();
      dropped_before = env.model.seg_drop;
      send(y_conn, y_first + 1536 * 9 + 1024, 200);
      send(y_conn, 40000, 100);
      wait_quiet();
      if (env.model.seg_drop != dropped_before + 2) env.fail("the model does not see the page pool full");
      check_counters("with the page pool full");

      // X's missing bytes arrive: none of its pages can come back
      $display("[%0d] connection %0d misses with the pool full", core_cycle, x_conn);
      lost_before = env.model.ranges_lost;
      send(x_conn, x_base, 1460);
      wait_quiet();
      if (env.model.ranges_lost != lost_before + 1) env.fail("the model does not see the range of the refill lost");
      check_counters("after the miss with the pool full");

      // the pool drains and every byte is delivered once
      complete_connection(y_conn);
      complete_all();
      check_counters("after the pool drained");

      // in-order data through the reserve alone, down to one page
      reserve_passage(6);
      reserve_passage(1);
      reserve_passage(0);
      reg_write(REG_PAGE_RESERVE, 32'd6);
      env.model.page_reserve = 6;
      complete_all();

      // page records up to the last slots, then the page reads, with and without a record error
      fill_of_every_slot(1, 0);
      fill_of_every_slot(4, 0);
      fill_of_every_slot(1, 1);
      fill_of_every_slot(4, 1);
      complete_all();
      check_counters("at the end");
    endtask

    // Ranges of one connection hold every page above the reserve. A segment then reaches the
    // first range, and in-order segments of six other connections arrive during its drain, so
    // they are stored behind it through the reserve and wait for the pages that drains free.
    task reserve_passage(int reserve);
      int unsigned holder = 16'h0790 + reserve;
      int unsigned others[$];
      int unsigned holder_first;
      int unsigned dropped_before;
      int above;
      int unsigned offset;
      int held = 0;

      $display("[%0d] in-order segments through a reserve of %0d", core_cycle, reserve);
      reg_write(REG_PAGE_RESERVE, reserve);
      env.model.page_reserve = reserve;
      for (int i = 0; i < 6; i++) begin
        others.push_back(16'h07A0 + 8 * reserve + i);
        touch(others[i]);
      end
      touch(holder);

      // A first range of six pages, then a second range of adjacent segments that takes every page
      // left above the reserve, and one page more, which must be dropped. A reserve of 0 acts as 1.
      holder_first = stream_next(holder);
      above = TOTAL_PAGES - (reserve == 0 ? 1 : reserve) - 6;
      offset = 1736;
      send(holder, holder_first + 100, 1536);
      while (above > 0) begin
        int pages = above > 6 ? 6 : above;
        send(holder, holder_first + offset, 256 * pages);
        offset += 256 * pages;
        above -= pages;
      end
      dropped_before = env.model.seg_drop;
      send(holder, holder_first + offset, 256);
      wait_quiet();
      if (env.model.seg_drop != dropped_before + 1)
        env.fail($sformatf("the model stores the page beyond a reserve of %0d", reserve));
      check_counters($sformatf("with every page above a reserve of %0d taken", reserve));

      // the hole of the first range, then full segments of the others right behind it
      send(holder, holder_first, 100);
      foreach (others[i]) send_next(others[i], 1536);
      while (!source_idle()) begin
        @(posedge clk_core_pll);
        if (arrival_tvalid && arrival_tready !== 1'b1) held++;
      end
      $display("[%0d] arrival held %0d cycles while the segments passed a reserve of %0d", core_cycle, held, reserve);
      expect_delivered(others, $sformatf("in-order segments through a reserve of %0d", reserve));
      if (env.track(holder).pointer != holder_first + 1636)
        env.fail($sformatf("connection %0d delivered to %0d after its first range, expected %0d", holder,
                           env.track(holder).pointer, holder_first + 1636));
      check_counters($sformatf("after in-order segments through a reserve of %0d", reserve));
      complete_connection(holder);
    endtask

    // Ranges of one connection over every page above a reserve of 1, spilled and filled again, so
    // that the page records run up to the last slots of the record page and the page reads follow
    // right behind them. With record_error the record read is answered with SLVERR, and every
    // range of the fill is discarded.
    task fill_of_every_slot(int ranges, bit record_error);
      int unsigned members[$];
      int unsigned conn;
      int unsigned first;
      int unsigned offset = 100;
      int unsigned lost_before;
      int left;

      $display("[%0d] fill of %0d ranges over every page above a reserve of 1, record read error %0d", core_cycle,
               ranges, record_error);
      reg_write(REG_PAGE_RESERVE, 32'd1);
      env.model.page_reserve = 1;
      fresh_set(5, members);
      conn = members[0];
      touch(conn);
      first = stream_next(conn);
      left = TOTAL_PAGES - env.model.reserve();

      // one page in each range but the first, which takes the rest in segments of six pages
      for (int r = ranges - 1; r > 0; r--) begin
        send(conn, first + offset, 256);
        offset += 256 + 100;
        left--;
      end
      while (left > 0) begin
        int pages = left > 6 ? 6 : left;
        send(conn, first + offset, 256 * pages);
        offset += 256 * pages;
        left -= pages;
      end
      wait_quiet();
      force_spill(conn);
      wait_quiet();
      if (env.track(conn).pages_written.size() != TOTAL_PAGES - 1)
        env.fail($sformatf("connection %0d spilled %0d pages, expected %0d", conn, env.track(conn).pages_written.size(),
                           TOTAL_PAGES - 1));

      lost_before = env.model.ranges_lost;
      u_host.error_code = 2'b10;
      if (record_error) error_on_reads(page_addr(conn, 63), page_addr(conn, 64), 1);
      touch(conn);
      check_counters($sformatf("after the fill of %0d ranges over every page", ranges));
      if (env.model.ranges_lost != lost_before + (record_error ? ranges : 0))
        env.fail($sformatf("%0d ranges lost in the fill of %0d ranges over every page, expected %0d",
                           env.model.ranges_lost - lost_before, ranges, record_error ? ranges : 0));
      complete_connection(conn);
      reg_write(REG_PAGE_RESERVE, 32'd6);
      env.model.page_reserve = 6;
    endtask

    // ----------------------------------------------------------------
    // error responses on every transaction type

    int unsigned conn_under_test;

    // A fresh connection with two ranges, spilled with errors on the n-th descriptor write onward
    task spill_with_errors(int skip, int count);
      int unsigned members[$];
      fresh_set(5, members);
      conn_under_test = members[0];
      touch(conn_under_test);
      give_ranges(conn_under_test);
      u_host.write_errors_skip = skip;
      error_on_writes(desc_addr(conn_under_test), desc_addr(conn_under_test) + 32, count);
      force_spill(conn_under_test);
      wait_quiet();
      if (u_host.write_errors_left != 0)
        env.fail($sformatf("%0d descriptor write errors of connection %0d not given", u_host.write_errors_left, conn_under_test));
      u_host.write_errors_left = 0;
      u_host.write_errors_skip = 0;
    endtask

    task expect_attempts(int empty_attempts, int final_attempts, string where);
      rac_track item = env.track(conn_under_test);
      if (item.empty_attempts != empty_attempts || item.final_attempts != final_attempts)
        env.fail($sformatf("connection %0d: descriptor with every range empty written %0d times and final descriptor %0d times after %s, expected %0d and %0d",
                           conn_under_test, item.empty_attempts, item.final_attempts, where, empty_attempts, final_attempts));
    endtask

    task test_errors();
      int unsigned members[$];
      int unsigned conn;
      int unsigned lost_before;

      start_up(desc_base_value, page_base_value);

      // page write: the range of that page leaves the descriptor
      $display("[%0d] error on a page write", core_cycle);
      u_host.error_code = 2'b10;
      fresh_set(5, members);
      conn = members[0];
      touch(conn);
      give_ranges(conn);
      error_on_writes(page_addr(conn, 0), page_addr(conn, 63), 1);
      force_spill(conn);
      wait_quiet();
      if (u_host.write_errors_given != 1) env.fail("the page write error was not given");
      check_counters("after a page write error");
      touch(conn);
      complete_connection(conn);

      // page record write: every range leaves the descriptor
      $display("[%0d] error on a page record write", core_cycle);
      u_host.error_code = 2'b11;
      fresh_set(5, members);
      conn = members[0];
      touch(conn);
      give_ranges(conn);
      error_on_writes(page_addr(conn, 63), page_addr(conn, 64), 1);
      force_spill(conn);
      wait_quiet();
      check_counters("after a page record write error");
      touch(conn);
      complete_connection(conn);

      // descriptor with every range empty: written again, up to three times in all
      $display("[%0d] one error on the descriptor with every range empty", core_cycle);
      u_host.error_code = 2'b10;
      spill_with_errors(0, 1);
      expect_attempts(2, 1, "one error on the descriptor with every range empty");
      check_counters("after an error on the descriptor with every range empty");
      touch(conn_under_test);
      complete_connection(conn_under_test);

      // final descriptor: its own three attempts
      $display("[%0d] one error on the final descriptor", core_cycle);
      spill_with_errors(1, 1);
      expect_attempts(1, 2, "one error on the final descriptor");
      check_counters("after an error on the final descriptor");
      touch(conn_under_test);
      complete_connection(conn_under_test);

      // three errors on the descriptor with every range empty: no page is written and every range is lost
      $display("[%0d] three errors on the descriptor with every range empty", core_cycle);
      u_host.error_code = 2'b11;
      lost_before = env.model.ranges_lost;
      spill_with_errors(0, 3);
      expect_attempts(3, 1, "three errors on the descriptor with every range empty");
      if (env.track(conn_under_test).pages_written.size() != 0)
        env.fail($sformatf("%0d pages written after three errors on the descriptor with every range empty",
                           env.track(conn_under_test).pages_written.size()));
      if (env.model.ranges_lost != lost_before + 2)
        env.fail($sformatf("the model counts %0d ranges lost, expected 2", env.model.ranges_lost - lost_before));
      if (env.has_ranges(env.mem.read32(desc_addr(conn_under_test))))
        env.fail("host copy names ranges after three errors on the descriptor with every range empty");
      check_counters("after three errors on the descriptor with every range empty");
      touch(conn_under_test);
      complete_connection(conn_under_test);

      // three errors on the final descriptor leave the descriptor with every range empty
      $display("[%0d] three errors on the final descriptor", core_cycle);
      u_host.error_code = 2'b10;
      spill_with_errors(1, 3);
      expect_attempts(1, 3, "three errors on the final descriptor");
      begin
        logic [255:0] host_copy = env.mem.read32(desc_addr(conn_under_test));
        if (host_copy !== env.track(conn_under_test).empty_image)
          env.fail("host copy is not the descriptor with every range empty after three errors on the final descriptor");
      end
      check_counters("after three errors on the final descriptor");
      touch(conn_under_test);
      complete_connection(conn_under_test);

      // three errors on the only descriptor of a spill without pages leave the host copy of an earlier spill
      $display("[%0d] three errors on the descriptor of a spill without pages", core_cycle);
      fresh_set(5, members);
      conn = members[0];
      touch(conn);
      force_spill(conn);
      wait_quiet();
      for (int k = 0; k < 3; k++) send_next(conn, 500);
      wait_quiet();
      error_on_writes(desc_addr(conn), desc_addr(conn) + 32, 4);
      force_spill(conn);
      wait_quiet();
      if (env.track(conn).empty_attempts != 3 || env.track(conn).final_attempts != 0)
        env.fail($sformatf("descriptor of a spill without pages written %0d and %0d times after three errors",
                           env.track(conn).empty_attempts, env.track(conn).final_attempts));
      u_host.write_errors_left = 0;
      check_counters("after three errors on the descriptor of a spill without pages");
      touch(conn);
      complete_connection(conn);

      // descriptor read: the segment is dropped and the next one misses again
      $display("[%0d] error on a descriptor read", core_cycle);
      u_host.error_code = 2'b11;
      fresh_set(5, members);
      conn = members[0];
      touch(conn);
      force_spill(conn);
      wait_quiet();
      error_on_reads(desc_addr(conn), desc_addr(conn) + 32, 1);
      touch(conn);
      if (env.model.conn(conn).resident) env.fail("connection resident after a descriptor read error");
      touch(conn);
      check_counters("after a descriptor read error");
      complete_connection(conn);

      // page record read: every range of the fill is discarded
      $display("[%0d] error on a page record read", core_cycle);
      u_host.error_code = 2'b10;
      fresh_set(5, members);
      conn = members[0];
      touch(conn);
      give_ranges(conn);
      force_spill(conn);
      wait_quiet();
      error_on_reads(page_addr(conn, 63), page_addr(conn, 64), 1);
      touch(conn);
      check_counters("after a page record read error");
      complete_connection(conn);

      // page read: the range of that page is discarded
      $display("[%0d] error on a page read", core_cycle);
      u_host.error_code = 2'b11;
      fresh_set(5, members);
      conn = members[0];
      touch(conn);
      give_ranges(conn);
      force_spill(conn);
      wait_quiet();
      error_on_reads(page_addr(conn, 0), page_addr(conn, 63), 1);
      touch(conn);
      check_counters("after a page read error");
      complete_connection(conn);

      complete_all();
      check_counters("at the end");
    endtask

    // ----------------------------------------------------------------
    // reset of each domain alone in mid-traffic

    // Long in-order segments on warm connections, so both streams sit inside packets
    task queue_traffic(int unsigned conns[$], int count);
      for (int k = 0; k < count; k++) send_next(conns[$urandom_range(conns.size() - 1)], $urandom_range(1536, 700));
    endtask

    task wait_inside_packets();
      int waited = 0;
      while (!(source_beat > 1 && env.in_packet && delivery_tvalid === 1'b1) && waited < 5000) begin
        @(posedge clk_core_pll);
        waited++;
      end
      if (waited >= 5000) env.fail("the streams never sat inside packets together");
    endtask

    task test_resets();
      int unsigned conns[$];
      longint unsigned release_cycle;

      start_up(desc_base_value, page_base_value);
      for (int i = 0; i < 8; i++) conns.push_back(16'h0100 + 16'h0021 * i);
      foreach (conns[i]) begin
        send_next(conns[i], 100);
        send(conns[i], stream_next(conns[i]) + 5000, 300);
      end
      wait_quiet();

      // core reset inside a packet on both streams, with register accesses while it lasts
      $display("[%0d] core reset in mid-traffic", core_cycle);
      queue_traffic(conns, 40);
      wait_inside_packets();
      core_reset_assert();
      repeat (4) @(posedge clk_cfg);
      reg_expect(REG_SEG_IN, 32'h0, "SEG_IN while the core is in reset");
      reg_write(REG_PAGE_RESERVE, 32'd3);
      core_reset_release();
      release_cycle = core_cycle;
      while (!(source_last_accept > release_cycle || source_idle())) @(posedge clk_core_pll);
      $display("[%0d] first arrival beat %0d cycles after the release", core_cycle, source_last_accept - release_cycle);
      wait_quiet();
      reg_expect(REG_PAGE_RESERVE, 32'd6, "PAGE_RESERVE after a write during the core reset");
      check_bases("after rst_core_n");
      check_counters("after the core reset");

      // dma reset with a spill's write address and a fill's read open on the port
      $display("[%0d] dma reset in mid-traffic", core_cycle);
      begin
        int unsigned members[$];
        int waited = 0;
        fresh_set(6, members);
        for (int m = 0; m < 4; m++) touch(members[m]);
        u_host.hold_aw = 1;
        u_host.hold_reads = 1;
        queue_traffic(conns, 10);
        send_next(members[4], 64);
        send_next(members[5], 64);
        while (!(host_awvalid === 1'b1 && host_rready === 1'b1) && waited < 5000) begin
          @(posedge clk_dma_pll);
          waited++;
        end
        if (waited >= 5000) env.fail("no write address and read open before the dma reset");
      end
      repeat (3) @(posedge clk_dma_pll);
      dma_reset_assert();
      u_host.hold_aw = 0;
      u_host.hold_reads = 0;
      repeat (4) @(posedge clk_cfg);
      reg_expect(REG_AXI_ERRORS, 32'h0, "AXI_ERRORS while the dma domain is in reset");
      reg_write(REG_DESC_BASE_HI, 32'h0000_0077);
      dma_reset_release();
      wait_quiet();
      check_bases("after rst_dma_n and a write during it");
      complete_all();
      check_counters("after the dma reset");

      // the bases stay through a dma reset with the slice idle
      dma_reset_assert();
      dma_reset_release();
      check_bases("after an idle rst_dma_n");

      // cfg reset inside a register access, then an access in its first cycle
      $display("[%0d] cfg reset during a register access", core_cycle);
      reg_write(REG_SCRATCH, 32'h1234_5678, 0);
      reg_write(REG_PAGE_RESERVE, 32'd5);
      env.model.page_reserve = 5;
      queue_traffic(conns, 20);
      begin
        rac_cfg_request request = cfg_issue(1'b0, REG_SEG_IN, '0, 1'b1);
        request.cut_by_reset = 1;
        while (!request.started) @(posedge clk_cfg);
        repeat (2) @(posedge clk_cfg);
        cfg_reset_assert();
        cfg_wait(request);
        cfg_reset_release(3);
      end
      reg_expect(REG_ID, ID_VALUE, "ID right after rst_cfg_n", 0);
      reg_expect(REG_SCRATCH, 32'h0, "SCRATCH after rst_cfg_n", 0);
      reg_expect(REG_PAGE_RESERVE, 32'd5, "PAGE_RESERVE after rst_cfg_n");
      check_bases("after rst_cfg_n");
      wait_quiet();
      check_counters("after the cfg reset");
      reg_write(REG_PAGE_RESERVE, 32'd6);
      env.model.page_reserve = 6;

      // core reset again, released with a beat waiting
      $display("[%0d] core reset with traffic waiting", core_cycle);
      queue_traffic(conns, 30);
      repeat ($urandom_range(400, 50)) @(posedge clk_core_pll);
      core_reset_assert();
      core_reset_release(5);
      wait_quiet();

      complete_all();
      check_counters("at the end");
    endtask

    // ----------------------------------------------------------------
    // reset of each domain during a spill and during a fill

    bit traffic_done;

    // Assert a domain's reset when the connection's first page moves on the port
    task reset_on_page(int unsigned conn, bit on_write, int domain);
      longint unsigned target = page_addr(conn, 0);
      bit seen = 0;
      while (!seen && !traffic_done) begin
        @(posedge clk_dma_pll);
        if (on_write && host_awvalid === 1'b1 && host_awaddr >= target && host_awaddr < target + 16384) seen = 1;
        if (!on_write && host_arvalid === 1'b1 && host_araddr >= target && host_araddr < target + 16384) seen = 1;
      end
      if (!seen) begin
        env.fail($sformatf("no page %s of connection %0d seen", on_write ? "write" : "read", conn));
        return;
      end
      reset_domain(domain);
    endtask

    // Points of a spill at which a reset is asserted
    typedef enum int {
      AT_EMPTY_ADDRESS,
      AT_EMPTY_DATA,
      AT_PAGE_ADDRESS,
      AT_RECORDS_ADDRESS,
      AT_FINAL_ADDRESS,
      AT_FINAL_DATA
    } spill_point_e;

    task reset_domain(int domain);
      case (domain)
        0: begin
          core_reset_assert();
          core_reset_release();
        end
        1: begin
          dma_reset_assert();
          dma_reset_release();
        end
        default: begin
          cfg_reset_assert();
          cfg_reset_release();
        end
      endcase
    endtask

    // Assert a domain's reset at one point of the connection's next spill. The address points
    // refuse the descriptor's address until the reset, so that it falls before the write starts,
    // and the data points hold host_wready after the descriptor's first beat, so that it falls
    // between the beats.
    task reset_in_spill(int unsigned conn, spill_point_e point, int domain);
      longint unsigned desc = desc_addr(conn);
      longint unsigned pages = page_addr(conn, 0);
      rac_track item = env.track(conn);
      bit seen = 0;
      if (point == AT_EMPTY_DATA || point == AT_FINAL_DATA) begin
        u_host.w_hold_addr = desc;
        u_host.w_hold_nth = point == AT_EMPTY_DATA ? 1 : 2;
      end
      if (point == AT_EMPTY_ADDRESS) u_host.hold_aw_at = desc;

      // sample between edges, where the monitor has taken the last handshakes
      while (!seen && !traffic_done) begin
        @(negedge clk_dma_pll);
        case (point)
          AT_EMPTY_ADDRESS: seen = host_awvalid === 1'b1 && host_awaddr == desc;
          AT_PAGE_ADDRESS: seen = host_awvalid === 1'b1 && host_awaddr >= pages && host_awaddr < pages + 63 * 256;
          AT_RECORDS_ADDRESS: seen = host_awvalid === 1'b1 && host_awaddr == pages + 63 * 256;
          AT_FINAL_ADDRESS: begin
            if (item.spill_active && item.records_written) u_host.hold_aw_at = desc;
            seen = host_awvalid === 1'b1 && host_awaddr == desc && item.spill_active && item.records_written;
          end
          default: seen = u_host.w_held;
        endcase
      end
      if (!seen) begin
        env.fail($sformatf("connection %0d spilled without reaching %s", conn, point.name()));
        u_host.w_hold_nth = 0;
        u_host.hold_aw_at = 0;
        return;
      end
      $display("[%0d] reset at %s of connection %0d", core_cycle, point.name(), conn);
      spill_seen_by_reset = 1;
      case (domain)
        0: core_reset_assert();
        1: dma_reset_assert();
        default: cfg_reset_assert();
      endcase
      u_host.w_held = 0;
      u_host.w_hold_nth = 0;
      u_host.hold_aw_at = 0;
      case (domain)
        0: core_reset_release();
        1: dma_reset_release();
        default: cfg_reset_release();
      endcase
    endtask

    // A resident connection that holds three ranges and whose host copy names the pages of two
    task hold_ranges_over_paged_copy(int unsigned conn);
      touch(conn);
      give_ranges(conn);
      force_spill(conn);
      wait_quiet();
      if (!env.names_pages(env.mem.read32(desc_addr(conn))))
        env.fail($sformatf("host copy of connection %0d names no page after its spill", conn));
      touch(conn);
      send(conn, stream_next(conn) + 4000, 200);
      wait_quiet();
    endtask

    // Spill the connection with a reset at one point, then deliver every byte of it
    task spill_with_reset(int unsigned conn, spill_point_e point, int domain);
      traffic_done = 0;
      spill_seen_by_reset = 0;
      fork
        begin
          force_spill(conn);
          traffic_done = 1;
        end
        reset_in_spill(conn, point, domain);
      join
      spill_seen_by_reset = 0;
      wait_quiet();
      touch(fresh_conn++);
      complete_connection(conn);
    endtask

    function int desc_reads_of(int unsigned conn);
      int count = 0;
      foreach (env.fill_log[f]) if (env.fill_log[f] == conn) count++;
      return count;
    endfunction

    // Core reset between a descriptor read's address and its data. The data, given while the core
    // is in reset or after the release, changes nothing: the segment's retransmission misses and
    // reads again. After the release a second connection misses too, so that the stale data
    // arrives ahead of the answer to that connection's own read.
    task reset_between_read_address_and_data(bit data_after_release);
      int unsigned members[$];
      int unsigned conn;
      int unsigned other;
      int unsigned lost_first;
      int reads_before;
      int waited = 0;

      string when = data_after_release ? "after" : "before";
      $display("[%0d] core reset between a descriptor read's address and its data, data %s the release", core_cycle, when);
      fresh_set(6, members);
      conn = members[0];
      other = members[1];
      touch(conn);
      touch(other);
      for (int round = 0; round < 6 && (env.model.conn(conn).resident || env.model.conn(other).resident); round++)
        for (int m = 2; m < 6; m++) touch(members[m]);
      if (env.model.conn(conn).resident || env.model.conn(other).resident)
        env.fail($sformatf("connections %0d and %0d were not both spilled by their set mates", conn, other));

      // the miss sends its descriptor read, whose data the host holds back
      u_host.hold_reads = 1;
      reads_before = desc_reads_of(conn);
      lost_first = stream_next(conn);
      send_next(conn, 64);
      while (!(u_host.r_open.size() > 0 && u_host.r_open[0].addr == desc_addr(conn)) && waited < 20000) begin
        @(posedge clk_dma_pll);
        waited++;
      end
      if (waited >= 20000) env.fail($sformatf("no descriptor read of connection %0d", conn));
      repeat (6) @(posedge clk_dma_pll);
      core_reset_assert();

      if (!data_after_release) begin
        u_host.hold_reads = 0;
        waited = 0;
        while (u_host.r_open.size() > 0 && waited < 2000) begin
          @(posedge clk_dma_pll);
          waited++;
        end
        core_reset_release();
      end else begin
        core_reset_release(24, 0);
        send_next(other, 64);
        waited = 0;
        while (u_host.r_open.size() < 2 && waited < 2000) begin
          @(posedge clk_dma_pll);
          waited++;
        end
        if (u_host.r_open.size() < 2) env.fail($sformatf("connection %0d sent no descriptor read behind the held one", other));
        repeat (10) @(posedge clk_dma_pll);
        u_host.hold_reads = 0;
      end
      wait_quiet();

      // the lost segment again: it misses and reads the descriptor anew
      send(conn, lost_first, 64);
      wait_quiet();
      if (desc_reads_of(conn) != reads_before + 2)
        env.fail($sformatf("connection %0d read its descriptor %0d times around the core reset, expected 2",
                           conn, desc_reads_of(conn) - reads_before));
      if (env.track(conn).pointer != next_seq[conn] || env.track(other).pointer != next_seq[other])
        env.fail($sformatf("after the stale descriptor data: connection %0d delivered to %0d of %0d, connection %0d to %0d of %0d",
                           conn, env.track(conn).pointer, next_seq[conn], other, env.track(other).pointer, next_seq[other]));
      check_counters("after a core reset between a descriptor read's address and its data");
    endtask

    // Take every page above the reserve with ranges of a fresh connection, then send one page
    // more, which must be dropped. A page that a reset left allocated shows as an early drop.
    task fill_page_pool(string where);
      int unsigned holder = fresh_conn++;
      int unsigned first;
      int unsigned offset = 100;
      int unsigned dropped_before;
      int left = TOTAL_PAGES - env.model.reserve();

      touch(holder);
      first = stream_next(holder);
      while (left > 0) begin
        int pages = left > 6 ? 6 : left;
        send(holder, first + offset, 256 * pages);
        offset += 256 * pages;
        left -= pages;
      end
      dropped_before = env.model.seg_drop;
      send(holder, first + offset, 256);
      wait_quiet();
      if (env.model.seg_drop != dropped_before + 1)
        env.fail($sformatf("the model drops %0d segments filling the page pool %s, expected 1",
                           env.model.seg_drop - dropped_before, where));
      check_counters($sformatf("with every page above the reserve taken %s", where));
      complete_connection(holder);
    endtask

    // Hold the address of a victim's first page write, so that the spill FIFO fills behind it
    // while the core half still has pages of the victim to push, and assert the dma reset then
    task dma_reset_in_page_writes();
      int unsigned members[$];
      int unsigned conn;
      int unsigned closing_end;
      int pages[4] = '{4, 3, 3, 3};
      bit seen = 0;

      $display("[%0d] dma reset part-way through the page writes of a 13-page victim", core_cycle);
      fresh_set(5, members);
      conn = members[0];
      touch(conn);
      four_ranges(conn, pages, closing_end);
      u_host.hold_aw_at = page_addr(conn, 0);
      traffic_done = 0;
      spill_seen_by_reset = 0;
      fork
        begin
          force_spill(conn);
          traffic_done = 1;
        end
        begin
          while (!seen && !traffic_done) begin
            @(negedge clk_dma_pll);
            seen = host_awvalid === 1'b1 && host_awaddr == page_addr(conn, 0);
          end
          if (!seen) env.fail($sformatf("connection %0d spilled without a page write", conn));
          repeat (300) @(posedge clk_dma_pll);
          $display("[%0d] dma reset with %0d page writes of connection %0d seen on the port", core_cycle,
                   env.track(conn).pages_written.size(), conn);
          spill_seen_by_reset = 1;
          dma_reset_assert();
          u_host.hold_aw_at = 0;
          dma_reset_release();
        end
      join
      u_host.hold_aw_at = 0;
      spill_seen_by_reset = 0;
      wait_quiet();
      touch(fresh_conn++);
      complete_connection(conn);
      check_counters("after a dma reset in the page writes of a spill");
      fill_page_pool("after a dma reset in the page writes of a spill");
    endtask

    task test_reset_spill_fill();
      int unsigned members[$];
      int unsigned conn;
      int unsigned victim;
      string names[3] = '{"core", "dma", "cfg"};
      spill_point_e core_points[5] = '{AT_EMPTY_ADDRESS, AT_EMPTY_DATA, AT_RECORDS_ADDRESS, AT_FINAL_ADDRESS, AT_FINAL_DATA};

      start_up(desc_base_value, page_base_value);

      for (int domain = 0; domain < 3; domain++) begin
        // during a spill with pages, over a host copy that names pages
        $display("[%0d] %s reset during a spill", core_cycle, names[domain]);
        fresh_set(5, members);
        conn = members[0];
        hold_ranges_over_paged_copy(conn);
        spill_with_reset(conn, AT_PAGE_ADDRESS, domain);
        check_counters($sformatf("after a %s reset during a spill", names[domain]));

        // during a fill with pages
        $display("[%0d] %s reset during a fill", core_cycle, names[domain]);
        fresh_set(5, members);
        conn = members[0];
        touch(conn);
        give_ranges(conn);
        force_spill(conn);
        wait_quiet();
        traffic_done = 0;
        fork
          begin
            touch(conn);
            traffic_done = 1;
          end
          reset_on_page(conn, 0, domain);
        join
        wait_quiet();
        touch(fresh_conn++);
        complete_connection(conn);
        check_counters($sformatf("after a %s reset during a fill", names[domain]));
      end

      // core reset at every other point of a spill over a host copy that names pages
      foreach (core_points[p]) begin
        $display("[%0d] core reset at %s", core_cycle, core_points[p].name());
        fresh_set(5, members);
        conn = members[0];
        hold_ranges_over_paged_copy(conn);
        spill_with_reset(conn, core_points[p], 0);
        check_counters($sformatf("after a core reset at %s", core_points[p].name()));
      end

      // a victim far past its host copy, reset while its descriptor write is open
      $display("[%0d] dma reset with the descriptor write of a far victim open", core_cycle);
      fresh_set(5, members);
      conn = members[0];
      touch(conn);
      force_spill(conn);
      wait_quiet();
      for (int k = 0; k < 50; k++) send_next(conn, 1460);
      wait_quiet();
      give_ranges(conn);
      for (int m = 1; m < 4; m++) touch(members[m]);
      u_host.hold_write_low = desc_addr(conn);
      u_host.hold_write_high = desc_addr(conn) + 32;
      send_next(members[4], 64);
      begin
        int waited = 0;
        while (!u_host.write_open_at(desc_addr(conn)) && waited < 20000) begin
          @(posedge clk_dma_pll);
          waited++;
        end
        if (waited >= 20000) env.fail($sformatf("no descriptor write of connection %0d held", conn));
      end
      repeat (20) @(posedge clk_dma_pll);
      dma_reset_assert();
      u_host.hold_write_low = 0;
      u_host.hold_write_high = 0;
      dma_reset_release();
      wait_quiet();
      send_next(conn, 1000);
      wait_quiet();
      if (env.track(conn).pointer != next_seq[conn])
        env.fail($sformatf("connection %0d did not go on in order after the dma reset", conn));
      complete_connection(conn);
      check_counters("after the dma reset of a far victim");

      // dma reset with pages of the victim not yet pushed: every page comes back to the pool
      dma_reset_in_page_writes();

      // core reset between a descriptor read's address and its data
      reset_between_read_address_and_data(0);
      reset_between_read_address_and_data(1);

      // dma reset with reads and writes open
      $display("[%0d] dma reset with reads and writes open", core_cycle);
      fresh_set(5, members);
      conn = members[0];
      victim = members[1];
      touch(conn);
      give_ranges(conn);
      touch(victim);
      give_ranges(victim);
      for (int m = 2; m < 5; m++) touch(members[m]);
      if (!was_spilled_since(conn, 0)) force_spill(conn);
      u_host.hold_writes = 1;
      u_host.hold_reads = 1;
      send_next(conn, 64);
      begin
        int waited = 0;
        while (!(u_host.b_open.size() > 0 && u_host.r_open.size() > 0) && waited < 20000) begin
          @(posedge clk_dma_pll);
          waited++;
        end
        if (waited >= 20000) env.fail("no read and write open together");
      end
      repeat (10) @(posedge clk_dma_pll);
      $display("[%0d] %0d writes and %0d reads open at the dma reset", core_cycle,
               u_host.b_open.size() + u_host.aw_open.size(), u_host.r_open.size());
      dma_reset_assert();
      u_host.hold_writes = 0;
      u_host.hold_reads = 0;
      dma_reset_release();
      wait_quiet();
      complete_all();
      check_counters("at the end");
    endtask

    // ----------------------------------------------------------------
    // test modes: shift and capture as a tester drives them

    typedef struct packed {
      logic         arrival_tready;
      logic         delivery_tvalid;
      logic [255:0] delivery_tdata;
      logic [31:0]  delivery_tkeep;
      logic         delivery_tlast;
      logic [47:0]  delivery_tuser;
      logic         host_awvalid;
      logic [63:0]  host_awaddr;
      logic [7:0]   host_awlen;
      logic         host_wvalid;
      logic [127:0] host_wdata;
      logic [15:0]  host_wstrb;
      logic         host_wlast;
      logic         host_bready;
      logic         host_arvalid;
      logic [63:0]  host_araddr;
      logic [7:0]   host_arlen;
      logic         host_rready;
      logic         cfg_ack;
      logic [31:0]  cfg_rdata;
    } outputs_t;

    // Every output of the slice but the scan chains
    function outputs_t outputs_now();
      outputs_t value;
      value.arrival_tready = arrival_tready;
      value.delivery_tvalid = delivery_tvalid;
      value.delivery_tdata = delivery_tdata;
      value.delivery_tkeep = delivery_tkeep;
      value.delivery_tlast = delivery_tlast;
      value.delivery_tuser = delivery_tuser;
      value.host_awvalid = host_awvalid;
      value.host_awaddr = host_awaddr;
      value.host_awlen = host_awlen;
      value.host_wvalid = host_wvalid;
      value.host_wdata = host_wdata;
      value.host_wstrb = host_wstrb;
      value.host_wlast = host_wlast;
      value.host_bready = host_bready;
      value.host_arvalid = host_arvalid;
      value.host_araddr = host_araddr;
      value.host_arlen = host_arlen;
      value.host_rready = host_rready;
      value.cfg_ack = cfg_ack;
      value.cfg_rdata = cfg_rdata;
      return value;
    endfunction

    // Names of the output groups that differ
    function string outputs_changed(outputs_t earlier, outputs_t later);
      string names = "";
      if (earlier.arrival_tready !== later.arrival_tready) names = {names, " arrival_tready"};
      if ({earlier.delivery_tvalid, earlier.delivery_tdata, earlier.delivery_tkeep, earlier.delivery_tlast, earlier.delivery_tuser} !==
          {later.delivery_tvalid, later.delivery_tdata, later.delivery_tkeep, later.delivery_tlast, later.delivery_tuser})
        names = {names, " delivery"};
      if ({earlier.host_awvalid, earlier.host_awaddr, earlier.host_awlen} !== {later.host_awvalid, later.host_awaddr, later.host_awlen})
        names = {names, " host write address"};
      if ({earlier.host_wvalid, earlier.host_wdata, earlier.host_wstrb, earlier.host_wlast} !==
          {later.host_wvalid, later.host_wdata, later.host_wstrb, later.host_wlast})
        names = {names, " host write data"};
      if (earlier.host_bready !== later.host_bready) names = {names, " host_bready"};
      if ({earlier.host_arvalid, earlier.host_araddr, earlier.host_arlen} !== {later.host_arvalid, later.host_araddr, later.host_arlen})
        names = {names, " host read address"};
      if (earlier.host_rready !== later.host_rready) names = {names, " host_rready"};
      if ({earlier.cfg_ack, earlier.cfg_rdata} !== {later.cfg_ack, later.cfg_rdata}) names = {names, " register port"};
      return names;
    endfunction

    // Check that no output moves while no clock reaches the registers
    task expect_still(outputs_t reference, int cycles, string where);
      repeat (cycles) begin
        @(posedge clk_dma_pll);
        #0.3;
        if (outputs_now() !== reference) begin
          env.fail($sformatf("outputs changed %s:%s", where, outputs_changed(reference, outputs_now())));
          return;
        end
      end
    endtask

    // Wait until no output has moved for a number of core cycles
    task wait_still(int cycles, int limit);
      outputs_t reference = outputs_now();
      int still = 0;
      int waited = 0;
      while (still < cycles && waited < limit) begin
        @(posedge clk_core_pll);
        waited++;
        if (outputs_now() === reference) begin
          still++;
        end else begin
          reference = outputs_now();
          still = 0;
        end
      end
      if (still < cycles) env.fail($sformatf("outputs never settled within %0d cycles", limit));
    endtask

    // Give scan_clk pulses and wait until it is low again
    task scan_pulses(int count);
      scan_pulses_left = count;
      while (scan_pulses_left > 0 || scan_clk) #0.5;
    endtask

    task scan_start();
      scan_pulses_left = 1000000;
    endtask

    task scan_stop();
      scan_pulses_left = 0;
      while (scan_clk) #0.5;
      #1.0;
    endtask

    // Stop and restart the agents on the PLL clocks; each gate changes at a falling edge
    task agents_stop();
      core_gate_request = 1'b0;
      dma_gate_request = 1'b0;
      repeat (2) @(posedge clk_core_pll);
    endtask

    task agents_start();
      core_gate_request = 1'b1;
      dma_gate_request = 1'b1;
      repeat (2) @(posedge clk_core_pll);
    endtask

    // Enter capture from func with the ports quiet: the PLL paths close by themselves, and the
    // scan side takes over only on scan_clk edges, which the tester gives with scan_en low
    task test_mode_enter();
      @(posedge clk_cfg);
      #3.0;
      test_mode_pin = 1'b1;
      $display("[%0d] test_mode raised at %0t", core_cycle, $time);
      repeat (6) @(posedge clk_cfg);
      cfg_scan_request = 1'b1;
      @(negedge clk_cfg);
      #1.0;
      scan_pulses(8);
    endtask

    // Leave test mode from capture with scan_clk stopped, then wait out the handover
    task test_mode_exit();
      @(posedge clk_cfg);
      #3.0;
      test_mode_pin = 1'b0;
      $display("[%0d] test_mode lowered at %0t", core_cycle, $time);
      repeat (12) @(posedge clk_core_pll);
      repeat (6) @(posedge clk_cfg);
      cfg_scan_request = 1'b0;
      @(negedge clk_cfg);
      #1.0;
      agents_start();
    endtask

    // Raise scan_en with scan_clk low
    task shift_enter();
      #1.0;
      scan_en_pin = 1'b1;
      #2.0;
      $display("[%0d] shift from %0t", core_cycle, $time);
    endtask

    // Lower scan_en well inside both PLL periods, then open the agent gates for the launch and
    // capture edges alone. The launch edge is the first PLL edge more than 7 periods after the fall.
    task capture_window();
      realtime fall;
      realtime launch_core;
      realtime launch_dma;
      while (!($realtime - core_pll_rise > 0.3 * period_ns && $realtime - core_pll_rise < 0.7 * period_ns &&
               $realtime - dma_pll_rise > 0.3 && $realtime - dma_pll_rise < 0.7))
        #0.05;
      scan_en_pin = 1'b0;
      fall = $realtime;
      fork
        begin
          repeat (7) @(posedge clk_core_pll);
          core_gate_request = 1'b1;
          @(posedge clk_core_pll);
          launch_core = $realtime;
          @(posedge clk_core_pll);
          core_gate_request = 1'b0;
        end
        begin
          repeat (7) @(posedge clk_dma_pll);
          dma_gate_request = 1'b1;
          @(posedge clk_dma_pll);
          launch_dma = $realtime;
          @(posedge clk_dma_pll);
          dma_gate_request = 1'b0;
        end
      join
      $display("[%0d] capture: scan_en fell at %0.3f ns, launch %0.3f core and %0.3f dma periods later", core_cycle, fall,
               (launch_core - fall) / period_ns, launch_dma - fall);
    endtask

    // Pulse a domain reset between clock edges; in test mode it never reaches the registers
    task reset_pulses_between_edges();
      outputs_t reference = outputs_now();
      core_reset_pin = 1'b0;
      #0.5;
      if (arrival_tready !== 1'b0 || delivery_tvalid !== 1'b0)
        env.fail("stream handshake outputs did not fall with rst_core_n in test mode");
      #4.0;
      core_reset_pin = 1'b1;
      #2.0;
      dma_reset_pin = 1'b0;
      #0.5;
      if (host_awvalid !== 1'b0 || host_wvalid !== 1'b0 || host_bready !== 1'b0 || host_arvalid !== 1'b0 || host_rready !== 1'b0)
        env.fail("host handshake outputs did not fall with rst_dma_n in test mode");
      #4.0;
      dma_reset_pin = 1'b1;
      #2.0;
      if (outputs_now() !== reference)
        env.fail($sformatf("outputs changed across reset pulses between clock edges:%s", outputs_changed(reference, outputs_now())));
      $display("[%0d] rst_core_n and rst_dma_n pulsed with the clocks stopped", core_cycle);
    endtask

    // Register accesses in the cfg domain, which runs on scan_clk in test mode
    task test_mode_registers();
      scan_start();
      reg_expect(REG_ID, ID_VALUE, "ID in test mode", 0);
      reg_write(REG_SCRATCH, 32'h3C5A_96E1, 0);
      reg_expect(REG_SCRATCH, 32'h3C5A_96E1, "SCRATCH in test mode", 0);
      scan_stop();

      // the port reset reaches the registers directly, on scan_clk edges alone
      cfg_reset_pin = 1'b0;
      #4.0;
      cfg_reset_pin = 1'b1;
      #2.0;
      scan_start();
      reg_expect(REG_SCRATCH, 32'h3C5A_96E1, "SCRATCH after a rst_cfg_n pulse between scan_clk edges", 0);
      scan_stop();
      cfg_reset_pin = 1'b0;
      #2.0;
      scan_pulses(1);
      cfg_reset_pin = 1'b1;
      #2.0;
      scan_start();
      reg_expect(REG_SCRATCH, 32'h0, "SCRATCH after rst_cfg_n held over one scan_clk edge", 0);
      reg_write(REG_SCRATCH, 32'h0F1E_2D3C, 0);
      reg_expect(REG_SCRATCH, 32'h0F1E_2D3C, "SCRATCH written in test mode", 0);
      scan_stop();
    endtask

    task test_modes();
      int unsigned conns[$];
      int unsigned members[$];
      int unsigned conn;
      int unsigned range_first;
      int unsigned newcomer;
      outputs_t reference;
      int beats_before;
      int waited;

      start_up(desc_base_value, page_base_value);
      for (int i = 0; i < 8; i++) conns.push_back(16'h0500 + 16'h0047 * i);
      foreach (conns[i]) send_next(conns[i], $urandom_range(1536, 200));
      wait_quiet();

      // one descriptor read error, so that the dma counters hold something a reset would clear
      fresh_set(5, members);
      conn = members[0];
      touch(conn);
      force_spill(conn);
      wait_quiet();
      error_on_reads(desc_addr(conn), desc_addr(conn) + 32, 1);
      touch(conn);
      touch(conn);
      check_counters("before test mode");

      // capture with an arrival segment waiting: connection 0 holds a range behind a hole
      $display("[%0d] capture on the arrival stream", core_cycle);
      conn = conns[0];
      range_first = stream_next(conn) + 500;
      send(conn, range_first, 200);
      wait_quiet();
      arrival_hold_request = 1'b1;
      delivery_hold_request = 1'b1;
      u_host.ready_off = 1;
      send_next(conn, 96);
      repeat (4) @(posedge clk_core_pll);
      if (!(source_segment != null && source_beat == 0 && arrival_valid_q === 1'b1))
        env.fail("the capture segment is not waiting at the arrival port");
      agents_stop();
      test_mode_enter();
      test_mode_registers();
      shift_enter();
      arrival_hold_request = 1'b0;
      #1.0;
      reference = outputs_now();
      expect_still(reference, 40, "in shift with an arrival beat waiting");
      reset_pulses_between_edges();
      expect_still(reference, 10, "in shift after the reset pulses");
      capture_window();

      // the beat after the pair waits while scan_clk clocks the cfg domain
      if (source_beat != 2)
        env.fail($sformatf("the capture pulses took %0d arrival beats, expected 2", source_beat));
      #1.0;
      scan_start();
      reg_write(REG_SCRATCH, 32'h6B7C_8D9E, 0);
      reg_expect(REG_SCRATCH, 32'h6B7C_8D9E, "SCRATCH in capture", 0);
      scan_stop();
      if (source_beat != 2 || arrival_tvalid !== 1'b1)
        env.fail("the third arrival beat is not waiting after the capture pulses");
      arrival_hold_request = 1'b1;
      test_mode_exit();
      arrival_hold_request = 1'b0;
      delivery_hold_request = 1'b0;
      u_host.ready_off = 0;
      wait_quiet();
      reg_expect(REG_SCRATCH, 32'h6B7C_8D9E, "SCRATCH after test mode", 0);
      send(conn, stream_next(conn), range_first - stream_next(conn));
      next_seq[conn] = range_first + 200;
      wait_quiet();
      check_counters("after capture on the arrival stream");

      // capture with a page write stalled on the host port
      $display("[%0d] capture on the host write data channel", core_cycle);
      fresh_set(5, members);
      for (int m = 0; m < 4; m++) begin
        touch(members[m]);
        send(members[m], stream_next(members[m]) + 300, 100);
      end
      wait_quiet();
      newcomer = members[4];
      u_host.w_hold_page = 1;
      send_next(newcomer, 64);
      waited = 0;
      while (!u_host.w_held && waited < 20000) begin
        @(posedge clk_core_pll);
        waited++;
      end
      if (!u_host.w_held) env.fail("no page write stalled on the host port");
      wait_still(200, 5000);
      if (host_wvalid !== 1'b1 || host_bready !== 1'b1 || u_host.aw_open.size() != 1 || u_host.bvalid || u_host.rvalid)
        env.fail("the host port is not waiting on write data alone");
      beats_before = u_host.aw_open.size() > 0 ? u_host.aw_open[0].data.size() : 0;
      delivery_hold_request = 1'b1;
      u_host.ready_off = 1;
      agents_stop();
      test_mode_enter();
      scan_stop();
      shift_enter();
      u_host.wready_on = 1;
      #1.0;
      reference = outputs_now();
      expect_still(reference, 40, "in shift with host_wready high");
      capture_window();
      #1.0;
      scan_start();
      reg_expect(REG_ID, ID_VALUE, "ID in capture", 0);
      scan_stop();
      u_host.wready_on = 0;
      if (u_host.aw_open.size() != 1 || u_host.aw_open[0].data.size() != beats_before + 2)
        env.fail($sformatf("the capture pulses took %0d write beats, expected 2",
                           u_host.aw_open.size() > 0 ? u_host.aw_open[0].data.size() - beats_before : -1));
      test_mode_exit();
      delivery_hold_request = 1'b0;
      u_host.ready_off = 0;
      u_host.w_held = 0;
      wait_quiet();
      check_counters("after capture on the host port");

      // func traffic goes on with every byte once
      $display("[%0d] traffic after test mode", core_cycle);
      for (int k = 0; k < 60; k++) send_next(conns[$urandom_range(conns.size() - 1)], $urandom_range(1536, 1));
      wait_quiet();
      complete_all();
      check_counters("at the end");
    endtask

    // ----------------------------------------------------------------
    // victims in every set, four ranges, a full spill FIFO, queued drains, errors at every write position,
    // and in-order segments stored behind drains

    // Spills since a mark in the spill log
    function void spills_since(int mark, ref int unsigned victims[$]);
      victims.delete();
      for (int s = mark; s < env.spill_log.size(); s++) victims.push_back(env.spill_log[s]);
    endfunction

    // Fill the four ways of every set, then make six misses in each, each after two reads of
    // chosen residents. Neither of the two most recently read residents may be the victim,
    // and no resident may be spilled while the set has an invalid way. The pairs are chosen so
    // that, with ways filled in order, each LRU bit of the set decides one victim each way.
    task lru_every_set();
      int unsigned members[$];
      int unsigned resident[4];
      int unsigned victims[$];
      int pairs[6][2] = '{'{1, 2}, '{3, 0}, '{2, 0}, '{0, 3}, '{2, 3}, '{0, 1}};
      int mark;
      int checked = 0;
      for (int s = 0; s < 64; s++) begin
        fresh_set(10, members);
        mark = env.spill_log.size();
        for (int m = 0; m < 4; m++) begin
          resident[m] = members[m];
          touch(members[m]);
        end
        spills_since(mark, victims);
        if (victims.size() != 0)
          env.fail($sformatf("set %0d: connection %0d spilled while the set had an invalid way", set_of(members[0]), victims[0]));
        for (int round = 0; round < 6; round++) begin
          int unsigned first = resident[pairs[round][0]];
          int unsigned second = resident[pairs[round][1]];
          int unsigned newcomer = members[4 + round];
          int slot = -1;
          touch(first);
          touch(second);
          mark = env.spill_log.size();
          touch(newcomer);
          spills_since(mark, victims);
          if (victims.size() != 1) begin
            env.fail($sformatf("set %0d: the miss of %0d spilled %0d connections", set_of(newcomer), newcomer, victims.size()));
            return;
          end
          foreach (resident[w]) if (resident[w] == victims[0]) slot = w;
          if (slot < 0) begin
            env.fail($sformatf("set %0d: victim %0d was not resident in the set", set_of(newcomer), victims[0]));
            return;
          end
          if (victims[0] == first || victims[0] == second)
            env.fail($sformatf("set %0d: victim %0d is one of the two most recently read connections (%0d, %0d)",
                               set_of(newcomer), victims[0], first, second));
          resident[slot] = newcomer;
          checked++;
        end
      end
      $display("[%0d] %0d victim choices checked over 64 sets", core_cycle, checked);
    endtask

    // Four ranges behind a hole, of the given page counts; the last one from segments of 200 bytes
    task four_ranges(int unsigned conn, int pages[4], output int unsigned closing_end);
      int unsigned first = stream_next(conn);
      int unsigned offset = 40;
      for (int r = 0; r < 4; r++) begin
        int bytes = r == 3 ? 200 : 30;
        for (int p = 0; p < pages[r]; p++) begin
          send(conn, first + offset, bytes);
          offset += bytes;
        end
        if (r < 3) offset += 40;
        else closing_end = first + offset - 200 * pages[3];
      end
      wait_quiet();
    endtask

    // One in-order segment that covers the first three ranges and reaches the fourth, so that
    // one drain takes all four
    task close_four_ranges(int unsigned conn, int unsigned closing_end);
      int unsigned first = stream_next(conn);
      send(conn, first, closing_end - first);
      wait_quiet();
      if (env.model.conn(conn).ranges.size() != 0)
        env.fail($sformatf("connection %0d still holds %0d ranges after the segment that reaches them", conn,
                           env.model.conn(conn).ranges.size()));
      next_seq[conn] = env.model.conn(conn).expected;
    endtask

    task four_range_drains();
      int page_sets[3][4] = '{'{4, 3, 3, 3}, '{1, 1, 1, 1}, '{2, 2, 2, 2}};
      foreach (page_sets[k]) begin
        int unsigned conn = 16'h0600 + k;
        int unsigned closing_end;
        touch(conn);
        four_ranges(conn, page_sets[k], closing_end);
        if (env.model.conn(conn).ranges.size() != 4)
          env.fail($sformatf("connection %0d holds %0d ranges, expected 4", conn, env.model.conn(conn).ranges.size()));
        close_four_ranges(conn, closing_end);
      end
      check_counters("after drains of four ranges");
    endtask

    // Four ranges spilled, refilled by a duplicate and drained at once. With hold_first_page the
    // host refuses the first page's address for a while, so the spill FIFO fills behind it.
    task four_range_spill(int pages[4], bit hold_first_page);
      int unsigned members[$];
      int unsigned conn;
      int unsigned closing_end;
      int total = pages[0] + pages[1] + pages[2] + pages[3];
      bit seen = 0;
      fresh_set(5, members);
      conn = members[0];
      touch(conn);
      four_ranges(conn, pages, closing_end);
      if (hold_first_page) u_host.hold_aw_at = page_addr(conn, 0);
      traffic_done = 0;
      fork
        begin
          force_spill(conn);
          traffic_done = 1;
        end
        begin
          while (!seen && !traffic_done) begin
            @(posedge clk_dma_pll);
            seen = host_awvalid === 1'b1 && host_awaddr == page_addr(conn, 0);
          end
          if (hold_first_page) repeat (800) @(posedge clk_dma_pll);
          u_host.hold_aw_at = 0;
        end
      join
      u_host.hold_aw_at = 0;
      if (!seen) env.fail($sformatf("connection %0d spilled without a page write", conn));
      wait_quiet();
      if (env.track(conn).pages_written.size() != total)
        env.fail($sformatf("connection %0d spilled %0d pages, expected %0d", conn, env.track(conn).pages_written.size(), total));

      // a duplicate brings the connection back without reaching a range
      send(conn, stream_next(conn) - 20, 20);
      wait_quiet();
      if (env.model.conn(conn).ranges.size() != 4)
        env.fail($sformatf("connection %0d holds %0d ranges after its fill, expected 4", conn, env.model.conn(conn).ranges.size()));
      close_four_ranges(conn, closing_end);
    endtask

    task four_range_spills();
      int page_sets[4][4] = '{'{4, 3, 3, 3}, '{1, 1, 1, 1}, '{2, 2, 2, 2}, '{1, 2, 1, 3}};
      foreach (page_sets[k]) four_range_spill(page_sets[k], k == 0);
      check_counters("after spills of four ranges");
    endtask

    // Short in-order segments back to back, each closing the hole of its own connection, so
    // that drains follow each other as closely as the arrival allows
    task queued_drains();
      int unsigned conns[$];
      for (int i = 0; i < 8; i++) begin
        conns.push_back(16'h0680 + i);
        touch(conns[i]);
        send(conns[i], stream_next(conns[i]) + 32, 32);
      end
      wait_quiet();
      for (int length = 32; length <= 64; length += 32) begin
        foreach (conns[i]) begin
          send(conns[i], stream_next(conns[i]), length);
          next_seq[conns[i]] = stream_next(conns[i]) + 64;
        end
        wait_quiet();
        foreach (conns[i]) send(conns[i], stream_next(conns[i]) + 32, 32);
        wait_quiet();
      end
      foreach (conns[i]) begin
        send(conns[i], stream_next(conns[i]), 32);
        next_seq[conns[i]] = stream_next(conns[i]) + 64;
      end
      wait_quiet();
      check_counters("after queued drains");
    endtask

    // Segments that close the holes of many connections, back to back behind one long drain.
    // Where the arrival goes on during a drain, each of them is stored and queues a drain of its
    // own range behind it, so the drain queue fills as deep as it is built.
    task drain_queue_fill(int closer_bytes);
      int unsigned long_conn = 16'h0700;
      int unsigned conns[$];
      int unsigned long_first;
      int unsigned firsts[$];
      int held = 0;

      // one long range, twelve pages, and eleven short ones, each behind a hole
      touch(long_conn);
      long_first = stream_next(long_conn);
      send(long_conn, long_first + closer_bytes, 1472);
      send(long_conn, long_first + closer_bytes + 1472, 1472);
      for (int i = 0; i < 11; i++) begin
        conns.push_back(16'h0710 + i);
        touch(conns[i]);
        firsts.push_back(stream_next(conns[i]));
        send(conns[i], firsts[i] + closer_bytes, 64 + 32 * (i % 3));
      end
      wait_quiet();

      // every hole closed back to back, the long range first
      send(long_conn, long_first, closer_bytes);
      next_seq[long_conn] = long_first + closer_bytes + 2944;
      foreach (conns[i]) begin
        send(conns[i], firsts[i], closer_bytes);
        next_seq[conns[i]] = firsts[i] + closer_bytes + 64 + 32 * (i % 3);
      end
      while (!source_idle()) begin
        @(posedge clk_core_pll);
        if (arrival_tvalid && arrival_tready !== 1'b1) held++;
      end
      $display("[%0d] arrival held %0d cycles while the %0d-byte segments closed their holes", core_cycle, held, closer_bytes);
      conns.push_back(long_conn);
      expect_delivered(conns, $sformatf("drains queued behind %0d-byte segments", closer_bytes));
    endtask

    // Four ranges of one connection closed by segments back to back, so that each closing
    // segment arrives during the drain of the range ahead of it
    task drain_queue_one_connection();
      int unsigned conn = 16'h0730;
      int unsigned conns[$];
      int unsigned first;
      int unsigned holes[4];
      touch(conn);
      first = stream_next(conn);
      for (int r = 0; r < 4; r++) begin
        holes[r] = first + r * (70 + 1472);
        send(conn, holes[r] + 70, 1472);
      end
      wait_quiet();
      foreach (holes[r]) send(conn, holes[r], 70);
      next_seq[conn] = first + 4 * (70 + 1472);
      conns.push_back(conn);
      expect_delivered(conns, "drains of one connection queued behind its own segments");
    endtask

    // One write error at each position modulo 8 of the host writes, LAST_ERROR read after each
    task errors_every_position();
      int unsigned members[$];
      int unsigned conn;
      for (int position = 0; position < 8; position++) begin
        fresh_set(5, members);
        conn = members[0];
        touch(conn);
        give_ranges(conn);
        u_host.error_code = position % 2 == 0 ? 2'b10 : 2'b11;
        u_host.error_index_residue = position;
        force_spill(conn);
        wait_quiet();
        if (u_host.error_index_residue >= 0) env.fail($sformatf("no host write at position %0d", position));
        u_host.error_index_residue = -1;
        check_counters($sformatf("after a write error at position %0d", position));
        touch(conn);
        complete_connection(conn);
      end
    endtask

    task test_limits();
      start_up(desc_base_value, page_base_value);
      $display("[%0d] victims in every set", core_cycle);
      lru_every_set();
      check_counters("after victims in every set");
      $display("[%0d] drains of four ranges", core_cycle);
      four_range_drains();
      $display("[%0d] spills of four ranges, one with the spill FIFO full", core_cycle);
      four_range_spills();
      $display("[%0d] queued drains", core_cycle);
      queued_drains();
      $display("[%0d] drain queue filled behind stores", core_cycle);
      for (int bytes = 20; bytes <= 84; bytes += 32) drain_queue_fill(bytes);
      drain_queue_one_connection();
      check_counters("after the drain queue cases");
      $display("[%0d] write errors at every position", core_cycle);
      errors_every_position();
      complete_all();
      $display("[%0d] in-order segments stored behind drains", core_cycle);
      store_drain_cases();
      check_counters("at the end");
    endtask

    // ----------------------------------------------------------------
    // in-order segments stored behind drains: the order at the point where a drain is queued,
    // gap-closing segments of one beat, the rate behind a backlog and the last free page

    // Connections of the store-and-drain cases, one a set
    function int unsigned drain_conn(int index);
      return 16'h0B00 + index;
    endfunction

    // A stored range of the given length that starts the given number of bytes past E
    task store_range(int unsigned conn, int unsigned offset, int unsigned length);
      send(conn, stream_next(conn) + offset, length);
    endtask

    // Segments 2, 1 and 3 of one connection, two beats each, back to back, where 1 reaches the
    // range that 2 stored. With range_first the range is stored before the pair arrives.
    task drain_owed_one_connection(bit range_first, int gap_third);
      int unsigned conn = drain_conn(0);
      int unsigned first = stream_next(conn);
      int unsigned conns[$];
      send(conn, first + 64, 64);
      if (range_first) wait_quiet();
      send(conn, first, 64);
      send(conn, first + 128, 64, gap_third);
      next_seq[conn] = first + 192;
      conns.push_back(conn);
      expect_delivered(conns, $sformatf("segments 2, 1, 3 (range first %0d, gap %0d)", range_first, gap_third));
    endtask

    // Segments 2 and 1 of one connection, then another connection's in-order segment that is
    // classified as the drain of the range is queued
    task drain_owed_other_connection(bit range_first, int beats, int gap_third);
      int unsigned conn = drain_conn(1);
      int unsigned other = drain_conn(2);
      int unsigned first = stream_next(conn);
      int unsigned conns[$];
      send(conn, first + 64, 64);
      if (range_first) wait_quiet();
      send(conn, first, 64);
      send_next(other, 32 * beats, gap_third);
      next_seq[conn] = first + 128;
      conns.push_back(conn);
      conns.push_back(other);
      expect_delivered(conns, $sformatf("segments 2, 1 and a %0d-beat segment of another connection (range first %0d, gap %0d)",
                                        beats, range_first, gap_third));
    endtask

    // A drain behind a cut-through segment, a two-beat in-order segment of a second connection
    // after the given idle cycles, and a seven-beat one of a third right behind it, so that
    // across the gaps the second is stored as the third is classified
    task drain_owed_behind_stored(int range_beats, int gap);
      int unsigned holder = drain_conn(3);
      int unsigned second = drain_conn(4);
      int unsigned third = drain_conn(5);
      int unsigned first = stream_next(holder);
      int unsigned conns[$];
      store_range(holder, 32, 32 * range_beats);
      wait_quiet();
      send(holder, first, 32);
      next_seq[holder] = first + 32 + 32 * range_beats;
      send_next(second, 64, gap);
      send_next(third, 224);
      conns.push_back(holder);
      conns.push_back(second);
      conns.push_back(third);
      expect_delivered(conns, $sformatf("stored segment ahead of a seven-beat segment (%0d-beat range, gap %0d)",
                                        range_beats, gap));
    endtask

    // A one-beat segment closes the gap to a one-page range of its connection while another
    // connection's six-page drain runs, after the given idle cycles. With fillers, two-beat
    // in-order segments of other connections come first, so that the queue is full and the
    // one-beat segment waits in stage 6.
    task gap_close_behind_drain(int gap, int fillers);
      int unsigned drained = drain_conn(6);
      int unsigned closer = drain_conn(7);
      int unsigned drained_first = stream_next(drained);
      int unsigned closer_first = stream_next(closer);
      int unsigned conns[$];
      store_range(drained, 32, 1536);
      store_range(closer, 32, 256);
      wait_quiet();
      send(drained, drained_first, 32);
      next_seq[drained] = drained_first + 32 + 1536;
      conns.push_back(drained);
      for (int f = 0; f < fillers; f++) begin
        send_next(drain_conn(8 + f), 64, f == 0 ? gap : 0);
        conns.push_back(drain_conn(8 + f));
      end
      send(closer, closer_first, 32, fillers == 0 ? gap : 0);
      next_seq[closer] = closer_first + 32 + 256;
      conns.push_back(closer);
      expect_delivered(conns, $sformatf("one-beat gap closer behind a drain (gap %0d, %0d fillers)", gap, fillers));
    endtask

    // One swapped pair of 46-beat segments leaves a drain running, then 400 two-beat in-order
    // segments follow back to back. The window runs from segment 40 to segment 360, after the
    // backlog has formed and before it runs out.
    task drain_backlog_rate(int unsigned conn);
      int unsigned first = stream_next(conn);
      int unsigned arrival_rate;
      int unsigned delivery_rate;
      send(conn, first + 1472, 1472);
      send(conn, first, 1472);
      first += 2944;
      for (int k = 0; k < 400; k++) begin
        send(conn, first, 64);
        if (k == 40) mark_window(1, 0);
        if (k == 360) mark_window(0, 1);
        first += 64;
      end
      next_seq[conn] = first;
      wait_quiet();
      if (window_open || window_last == 0) begin
        env.fail("the drain backlog window never closed");
        return;
      end

      // Every segment of the window has two beats, in and out
      arrival_rate = per_kcycle(window_arrival_beats / 2, window_first, window_last);
      delivery_rate = per_kcycle(window_delivery_beats / 2, window_first, window_last);
      $display("[%0d] drain backlog: %0d beats in and %0d beats out over the %0d cycles from %0d", core_cycle,
               window_arrival_beats, window_delivery_beats, window_last - window_first + 1, window_first);
      $display("FIGURE drain_backlog_arrival_segments_per_kcycle %0d", arrival_rate);
      $display("FIGURE drain_backlog_delivery_segments_per_kcycle %0d", delivery_rate);
      $display("FIGURE drain_backlog_segments_per_kcycle %0d", arrival_rate < delivery_rate ? arrival_rate : delivery_rate);
      if (arrival_rate < 500) env.fail($sformatf("two-beat segments behind a drain arrive at %0d per kcycle, below 500", arrival_rate));
      if (delivery_rate < 500) env.fail($sformatf("two-beat segments behind a drain leave at %0d per kcycle, below 500", delivery_rate));
      window_first = 0;
      window_last = 0;
    endtask

    // Out-of-order ranges hold every page above the reserve, one of them a one-page range that
    // waits for its gap. Its drain runs with delivery_tready low until it has issued every read and
    // freed its page, which an out-of-order segment takes. A long in-order segment then stored
    // behind that drain takes the last free page with its first beat and needs another with
    // its ninth, which only its own drain can free.
    task last_page_behind_drain(int reserve, int beats);
      int unsigned holder = drain_conn(16 + reserve);
      int unsigned drained = drain_conn(20 + reserve);
      int unsigned stored = drain_conn(24 + reserve);
      int unsigned holder_first;
      int unsigned drained_first;
      int unsigned conns[$];
      int left;
      int unsigned offset;
      int held = 0;

      $display("[%0d] %0d-beat in-order segment at the last free page, reserve %0d", core_cycle, beats, reserve);
      reg_write(REG_PAGE_RESERVE, reserve);
      env.model.page_reserve = reserve;
      touch(holder);
      touch(drained);
      touch(stored);

      // the one-page range first, then ranges of the holder that take every page above the reserve
      drained_first = stream_next(drained);
      store_range(drained, 32, 64);
      holder_first = stream_next(holder);
      left = TOTAL_PAGES - env.model.reserve() - 1;
      offset = 100;
      while (left > 0) begin
        int pages = left > 6 ? 6 : left;
        send(holder, holder_first + offset, 256 * pages);
        offset += 256 * pages;
        left -= pages;
      end
      wait_quiet();
      check_counters($sformatf("with every page above a reserve of %0d taken", reserve));

      // the drain with the output stopped, the freed page taken again, then the long segment
      sink_stop = 1;
      send(drained, drained_first, 32);
      next_seq[drained] = drained_first + 96;
      send(holder, holder_first + offset, 256, 40);
      send_next(stored, 32 * beats);
      repeat (300) begin
        @(posedge clk_core_pll);
        if (arrival_tready !== 1'b1) held++;
      end
      $display("[%0d] arrival_tready low %0d of 300 cycles with delivery_tready low", core_cycle, held);
      sink_stop = 0;
      conns.push_back(drained);
      conns.push_back(stored);
      expect_delivered(conns, $sformatf("%0d-beat segment stored at the last free page, reserve %0d", beats, reserve));
      check_counters($sformatf("after the last free page, reserve %0d", reserve));
      complete_connection(holder);
    endtask

    task store_drain_cases();
      int other_beats[4] = '{7, 8, 12, 47};
      for (int i = 0; i < 28; i++) touch(drain_conn(i));

      $display("[%0d] segments classified as a drain is queued", core_cycle);
      for (int gap = 0; gap < 4; gap++) begin
        drain_owed_one_connection(0, gap);
        drain_owed_one_connection(1, gap);
      end
      foreach (other_beats[b]) begin
        for (int gap = 0; gap < 4; gap++) begin
          drain_owed_other_connection(0, other_beats[b], gap);
          drain_owed_other_connection(1, other_beats[b], gap);
        end
      end
      for (int gap = 0; gap < 12; gap++) begin
        drain_owed_behind_stored(2, gap);
        drain_owed_behind_stored(4, gap);
      end
      check_counters("after segments classified as a drain is queued");

      $display("[%0d] one-beat gap closers behind a drain", core_cycle);
      for (int gap = 0; gap <= 60; gap += 4) gap_close_behind_drain(gap, 0);
      for (int fillers = 1; fillers <= 4; fillers++) begin
        gap_close_behind_drain(0, fillers);
        gap_close_behind_drain(8, fillers);
      end
      check_counters("after one-beat gap closers");

      $display("[%0d] the last free page taken again by its own segment", core_cycle);
      last_page_behind_drain(1, 9);
      last_page_behind_drain(0, 9);
      last_page_behind_drain(1, 40);
      last_page_behind_drain(0, 40);
      reg_write(REG_PAGE_RESERVE, 32'd6);
      env.model.page_reserve = 6;
      complete_all();
    endtask

    // ----------------------------------------------------------------
    // random mix

    task test_random();
      int unsigned conns[$];
      start_up(desc_base_value, page_base_value);
      for (int i = 0; i < 300; i++) conns.push_back(16'h2000 + i * 16'h00B3);
      u_host.ready_percent = 80;
      u_host.response_max = 20;
      sink_ready_percent = 80;
      source_gap_percent = 5;
      for (int phase = 0; phase < 4; phase++) begin
        for (int k = 0; k < 250; k++) begin
          int unsigned conn = conns[$urandom_range(phase == 3 ? conns.size() - 1 : 40)];
          int unsigned first = stream_next(conn);
          int choice = $urandom_range(99);
          int unsigned length = $urandom_range(1536, 1);
          if (choice < 65 || !env.model.conn(conn).known) begin
            send_next(conn, length);
          end else if (choice < 85) begin
            send(conn, first + $urandom_range(4000, 1), length);
          end else if (choice < 99 || k % 50 != 0) begin
            send(conn, first - $urandom_range(3000, 0), length);
          end else begin
            send(conn, first + $urandom_range(70000, 65536), length);
          end
        end
        wait_quiet();
        check_counters($sformatf("after phase %0d", phase));
        complete_all();
      end
      check_counters("at the end");
    endtask

    // ----------------------------------------------------------------
    // tests that can follow another test in the same run

    // Set when an earlier test of the run has started the slice up
    bit chained = 0;

    // A fresh set that no connection of the run has used, so its ways are invalid and its tree is
    // as reset left it. After an earlier test some fresh sets already hold other connections.
    function void empty_set(int count, ref int unsigned members[$]);
      bit used;
      do begin
        fresh_set(count, members);
        used = 0;
        foreach (env.tracks[id]) if (set_of(id) == set_of(members[0])) used = 1;
      end while (used);
    endfunction

    // ----------------------------------------------------------------
    // a miss right behind reads of three ways, while the pseudo-LRU way still waits for its write-back

    // Fill ways 0 to 3 of a fresh set in order, read ways 0, 1 and 2 again with one-beat segments, and
    // send a newcomer's segment right behind them. The tree then points at way 0, whose merge still
    // waits for its write-back while the newcomer is looked up in stage 2, and ways 1 and 2 have
    // segments in the back stages. Way 3 is the only way free of updates, so the stage-2 choice of
    // way 3 must be kept. Chosen again once the back is idle, the victim would be way 0.
    task test_victim_busy();
      if (!chained) start_up(desc_base_value, page_base_value);
      for (int round = 0; round < 4; round++) begin
        int unsigned members[$];
        int unsigned newcomer;
        int mark;

        empty_set(5, members);
        newcomer = members[4];
        for (int m = 0; m < 4; m++) touch(members[m]);
        wait_quiet();

        $display("[%0d] ways 0, 1 and 2 of set %0d read right before the miss of %0d", core_cycle,
                 set_of(newcomer), newcomer);
        mark = env.spill_log.size();
        for (int m = 0; m < 3; m++) send_next(members[m], 1 + $urandom_range(31));
        send_next(newcomer, 1 + $urandom_range(31));
        wait_quiet();

        if (env.spill_log.size() != mark + 1)
          env.fail($sformatf("miss of %0d spilled %0d connections, expected one", newcomer, env.spill_log.size() - mark));
        else if (env.spill_log[mark] != members[3])
          env.fail($sformatf("miss of %0d spilled %0d, expected %0d in way 3, the only way free of updates",
                             newcomer, env.spill_log[mark], members[3]));
        else
          $display("[%0d] miss of %0d spilled %0d", core_cycle, newcomer, members[3]);
      end
      complete_all();
      check_counters("at the end of the busy victim cases");
    endtask

    // ----------------------------------------------------------------
    // page traffic with every clock gate held open

    // scan_en drives the test pin of every gate outside the controllers, and with test_mode low
    // the controllers stay on the PLL clocks, so the slice runs in func mode with no gate shut.
    // Each register and memory must then hold by its own enable. Alone, the run is the page test.
    // Behind another test it repeats the page test's spill and fill of a connection with pages
    // and its fills over every slot, whose record reads stall the fill FIFO while its register
    // files take an edge in every cycle.
    task test_gates_open();
      scan_en_pin = 1'b1;
      $display("[%0d] scan_en high with test_mode low: every gate open", core_cycle);
      if (!chained) begin
        test_pages();
      end else begin
        int unsigned members[$];
        int unsigned conn;
        int unsigned base;

        // in-order bytes, then four stored segments over eight pages, spilled and filled again
        empty_set(5, members);
        conn = members[0];
        base = stream_next(conn);
        send(conn, base, 1000);
        base += 1000;
        for (int k = 0; k < 4; k++) send(conn, base + 1460 + 365 * k, 365);
        wait_quiet();
        force_spill(conn);
        wait_quiet();
        send(conn, base, 1460);
        wait_quiet();
        check_counters("after a fill with pages, every gate open");
        complete_connection(conn);

        // page records up to the last slots, then the page reads, with and without a record error
        fill_of_every_slot(1, 0);
        fill_of_every_slot(4, 0);
        fill_of_every_slot(1, 1);
        fill_of_every_slot(4, 1);
        complete_all();
        check_counters("at the end, every gate open");
      end
      if (scan_en !== 1'b1 || test_mode !== 1'b0)
        env.fail("scan_en or test_mode moved during the run");
    endtask

    // ----------------------------------------------------------------
    // a page write error in every entry of the write job ring

    // LAST_ERROR names the connection of the write job that an error answers. The dma half keeps
    // eight write jobs in a ring, so errors are given on page writes of successive spills, one
    // page further each round and shifted by a spill without pages every four rounds, until each
    // entry of the ring has answered one.
    task test_write_errors();
      int round = 0;
      if (!chained) start_up(desc_base_value, page_base_value);
      u_host.error_code = 2'b10;
      error_entries = '0;
      while (error_entries != 8'hFF && round < 32) begin
        int unsigned members[$];
        int unsigned conn;

        empty_set(5, members);
        conn = members[0];
        touch(conn);
        give_ranges(conn);
        u_host.write_errors_skip = round % 4;
        error_on_writes(page_addr(conn, 0), page_addr(conn, 63), 1);
        force_spill(conn);
        wait_quiet();
        if (u_host.write_errors_left != 0)
          env.fail($sformatf("page write error of connection %0d not given in round %0d", conn, round));
        u_host.write_errors_left = 0;
        u_host.write_errors_skip = 0;
        check_counters($sformatf("after a page write error of connection %0d, round %0d, entries %b", conn, round,
                                 error_entries));
        touch(conn);
        complete_connection(conn);

        // shift the ring by the writes of a spill without pages after every four rounds
        if (round % 4 == 3) begin
          empty_set(5, members);
          touch(members[0]);
          force_spill(members[0]);
          wait_quiet();
        end
        round++;
      end
      if (error_entries != 8'hFF)
        env.fail($sformatf("page write errors reached ring entries %b only", error_entries));
      complete_all();
      check_counters("at the end of the write error rounds");
    endtask

    // ----------------------------------------------------------------
    // fills of host descriptors that no spill wrote

    localparam int unsigned HOST_E = 32'h0001_0F00;

    // Queue in-order segments of at most 1460 bytes from one sequence number up to another
    task send_span(int unsigned conn, int unsigned first, int unsigned last_end);
      while (seq_diff(last_end, first) > 0) begin
        int unsigned length = last_end - first;
        if (length > 1460) length = 1460;
        send(conn, first, length);
        first += length;
      end
    endtask

    // Bytes in page k of a host range
    function int host_page_bytes(int length, int k);
      int bytes = length - 256 * k;
      if (bytes > 256) bytes = 256;
      if (bytes < 1) bytes = 1;
      return bytes;
    endfunction

    // Write the page image and the record of each slot of a host range below slot 63
    function void write_host_range(int unsigned conn, int offset, int length, int first_slot, int count,
                                   ref logic [31:0] records[64]);
      for (int k = 0; k < count && first_slot + k < 63; k++) begin
        int slot = first_slot + k;
        int unsigned start = HOST_E + offset + 256 * k;
        int bytes = host_page_bytes(length, k);
        for (int w = 0; w < 16; w++) begin
          logic [127:0] word = '0;
          for (int b = 0; b < 16; b++) begin
            if (16 * w + b < bytes) word[8*b +: 8] = payload_byte(conn, start + 16 * w + b);
          end
          env.mem.write(page_addr(conn, slot) + 16 * w, word, '1);
        end
        records[slot] = {7'd0, 9'(bytes), 16'(start)};
      end
    endfunction

    function bit same_slots(int a[$], int b[$]);
      if (a.size() != b.size()) return 0;
      foreach (a[i]) if (a[i] != b[i]) return 0;
      return 1;
    endfunction

    // Write a descriptor, its records and pages for a fresh connection, let a segment of the connection
    // miss, and hold every outcome to the specification's table. Each range is given as offset from E,
    // length, first slot and page count. The set mates then spill the connection, and the bytes up to the
    // end of the last range come again, the kept ranges from their pages and the rest by retransmission.
    task host_case(string name, int fields[$], int expect_lost, int expect_slots[$], int expect_kept,
                   int expect_pages, bit valid = 1, bit other_conn = 0, int record_slot = -1, int record_bytes = 0);
      int unsigned members[$];
      int unsigned conn;
      logic [255:0] descriptor = '0;
      logic [255:0] written;
      logic [255:0] kept_image;
      logic [31:0] records[64];
      logic [31:0] lost_before;
      logic [31:0] lost_after;
      logic [31:0] errors_before;
      logic [31:0] errors_after;
      logic [31:0] last_before;
      logic [31:0] last_after;
      int lost;
      int slots[$];
      int seen[$];
      int mark;
      int kept = 0;
      int pages = 0;
      int unsigned last_end = HOST_E + 5;
      rac_conn state;

      empty_set(5, members);
      conn = members[0];
      $display("[%0d] host descriptor case %s on connection %0d", core_cycle, name, conn);
      foreach (records[s]) records[s] = '0;

      // descriptor with its ranges
      descriptor[31:0] = HOST_E;
      descriptor[32] = valid;
      descriptor[63:48] = 16'(other_conn ? conn ^ 1 : conn);
      for (int r = 0; r < fields.size() / 4; r++) begin
        descriptor[64 + 48*r +: 16] = 16'(fields[4*r]);
        descriptor[64 + 48*r + 16 +: 16] = 16'(fields[4*r + 1]);
        descriptor[64 + 48*r + 32 +: 6] = 6'(fields[4*r + 2]);
        descriptor[64 + 48*r + 38 +: 6] = 6'(fields[4*r + 3]);
        if (fields[4*r + 1] != 0 && seq_diff(HOST_E + fields[4*r] + fields[4*r + 1], last_end) > 0)
          last_end = HOST_E + fields[4*r] + fields[4*r + 1];
      end
      env.mem.write(desc_addr(conn), descriptor[127:0], '1);
      env.mem.write(desc_addr(conn) + 16, descriptor[255:128], '1);

      // pages of the discarded ranges, then of the kept ones over any slot they share
      foreach (records[s]) records[s] = 32'h0001_0000;
      kept_image = env.model.host_fill(conn, descriptor, records, TOTAL_PAGES - env.model.used_high(core_cycle, conn), lost, slots);
      foreach (records[s]) records[s] = '0;
      for (int pass = 0; pass < 2; pass++) begin
        for (int r = 0; r < fields.size() / 4; r++) begin
          if (fields[4*r + 1] == 0 || (kept_image[64 + 48*r + 16 +: 16] != 0) != (pass == 1)) continue;
          write_host_range(conn, fields[4*r], fields[4*r + 1], fields[4*r + 2], fields[4*r + 3], records);
        end
      end
      if (record_slot >= 0) records[record_slot][24:16] = 9'(record_bytes);
      for (int w = 0; w < 16; w++)
        env.mem.write(page_addr(conn, 63) + 16 * w, {records[4*w + 3], records[4*w + 2], records[4*w + 1], records[4*w]}, '1);

      // the model's outcome against the table
      env.model.fill_from_host(conn, descriptor, records, TOTAL_PAGES - env.model.used_high(core_cycle, conn), lost, slots);
      state = env.model.conn(conn);
      foreach (state.ranges[r]) begin
        kept++;
        pages += state.ranges[r].pages;
      end
      if (lost != expect_lost || !same_slots(slots, expect_slots) || kept != expect_kept || pages != expect_pages)
        env.fail($sformatf("%s: model gives %0d ranges lost, reads %p, %0d ranges and %0d pages kept; the table gives %0d, %p, %0d and %0d",
                           name, lost, slots, kept, pages, expect_lost, expect_slots, expect_kept, expect_pages));

      // the kept pages were sent before the spill, one segment each
      env.sync_pointer(conn);
      foreach (state.ranges[r]) begin
        for (int k = 0; k < state.ranges[r].pages; k++)
          env.track(conn).record_sent(state.ranges[r].first + 256 * k, host_page_bytes(state.ranges[r].length, k), core_cycle);
      end

      // a segment of the connection misses
      reg_read(REG_RANGES_LOST, lost_before);
      reg_read(REG_AXI_ERRORS, errors_before);
      reg_read(REG_LAST_ERROR, last_before);
      mark = env.read_log_conn.size();
      send(conn, HOST_E, 5);
      wait_quiet();
      reg_read(REG_RANGES_LOST, lost_after);
      reg_read(REG_AXI_ERRORS, errors_after);
      reg_read(REG_LAST_ERROR, last_after);

      // reads after the descriptor read
      for (int i = mark; i < env.read_log_conn.size(); i++) if (env.read_log_conn[i] == conn) seen.push_back(env.read_log_slot[i]);
      if (seen.size() == 0 || seen[0] != -1) begin
        env.fail($sformatf("%s: connection %0d missed without a descriptor read first (reads %p)", name, conn, seen));
      end else begin
        seen.delete(0);
        if (!same_slots(seen, expect_slots))
          env.fail($sformatf("%s: reads after the descriptor went to slots %p, expected %p", name, seen, expect_slots));
        else
          $display("[%0d] %s: reads after the descriptor %p", core_cycle, name, seen);
      end
      if (lost_after - lost_before != 32'(expect_lost))
        env.fail($sformatf("%s: RANGES_LOST rose by %0d, expected %0d", name, lost_after - lost_before, expect_lost));
      if (errors_after != errors_before || last_after != last_before)
        env.fail($sformatf("%s: AXI_ERRORS %0d to %0d, LAST_ERROR %h to %h, expected both unchanged", name,
                           errors_before, errors_after, last_before, last_after));
      check_counters($sformatf("after host descriptor case %s", name));

      // the next spill writes the connection that missed, without the ranges that the fill discarded
      force_spill(conn);
      wait_quiet();
      written = env.mem.read32(desc_addr(conn));
      state = env.model.conn(conn);
      if (written[32] !== 1'b1 || written[63:48] !== 16'(conn) || written[31:0] !== state.expected ||
          env.model.descriptor_state(written) != canonical_state(state.expected, state.ranges))
        env.fail($sformatf("%s: spill wrote valid %b, connection %0d, E %0d and %0d ranges; expected connection %0d, E %0d and %0d ranges",
                           name, written[32], written[63:48], written[31:0], env.has_ranges(written) ? 1 : 0, conn,
                           state.expected, state.ranges.size()));

      // kept bytes come from their pages when E reaches them, the rest is sent again
      if (state.known) begin
        int unsigned next = state.expected;
        range_t sorted[$] = state.ranges;
        sorted.sort() with (item.first - state.expected);
        foreach (sorted[r]) begin
          send_span(conn, next, sorted[r].first);
          next = sorted[r].first + sorted[r].length;
        end
        send_span(conn, next, last_end);
        wait_quiet();
        if (env.track(conn).pointer != last_end)
          env.fail($sformatf("%s: connection %0d delivered to %0d, expected %0d", name, conn, env.track(conn).pointer, last_end));
      end
      complete_connection(conn);
      check_counters($sformatf("after the delivery of host descriptor case %s", name));
    endtask

    task test_host_descriptors();
      int good[$] = '{10, 100, 0, 1, 200, 300, 1, 2};
      int none[$];
      if (!chained) start_up(desc_base_value, page_base_value);
      u_host.error_code = 2'b10;

      host_case("good", good, 0, '{63, 0, 1, 2}, 2, 3);
      host_case("slot 63 reached", '{10, 100, 60, 4}, 1, none, 0, 0);
      host_case("slots past 63", '{10, 600, 62, 3}, 1, none, 0, 0);
      host_case("last page in slot 62", '{10, 100, 62, 1}, 0, '{63, 62}, 1, 1);
      host_case("offset 0", '{0, 100, 0, 1}, 1, none, 0, 0);
      host_case("sequence order", '{500, 100, 0, 1, 100, 50, 1, 1, 600, 10, 2, 1, 601, 10, 3, 1}, 2, '{63, 0, 3}, 2, 2);
      host_case("window end", '{65000, 536, 0, 3, 65000, 535, 3, 3}, 1, '{63, 3, 4, 5}, 1, 3);
      host_case("slot order", '{10, 300, 5, 2, 400, 10, 3, 1, 500, 10, 7, 1}, 1, '{63, 5, 6, 7}, 2, 3);
      host_case("slot overlap", '{10, 300, 5, 2, 400, 10, 6, 1}, 1, '{63, 5, 6}, 1, 2);
      host_case("other connection", good, 2, none, 0, 0, 1, 1);
      host_case("valid clear", good, 0, none, 0, 0, 0);
      host_case("empty range", '{10, 0, 0, 5}, 0, none, 0, 0);
      host_case("no pages", '{10, 100, 0, 0}, 1, none, 0, 0);
      host_case("record of 0 bytes", good, 1, '{63, 0, 1, 2}, 1, 1, 1, 0, 2, 0);
      host_case("record of 257 bytes", good, 1, '{63, 0, 1, 2}, 1, 1, 1, 0, 1, 257);
      host_case("record of 256 bytes", good, 0, '{63, 0, 1, 2}, 2, 3, 1, 0, 1, 256);
      complete_all();
      check_counters("at the end of the host descriptor cases");
    endtask

  endclass
