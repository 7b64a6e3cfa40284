// Stream, host and register agents of the slice testbench

  // ------------------------------------------------------------------
  // arrival source

  rac_segment source_queue[$];
  rac_segment source_segment;
  int source_beat = 0;
  int source_gap = 0;
  int source_gap_percent = 0;
  longint unsigned source_beats_total = 0;
  longint unsigned source_segments_total = 0;
  int source_abandoned = 0;
  bit source_measure = 0;
  longint unsigned source_measure_first = 0;
  longint unsigned source_measure_last = 0;
  longint unsigned source_measure_beats = 0;
  longint unsigned source_measure_segments = 0;
  longint unsigned source_last_accept = 0;
  bit source_trace = $test$plusargs("trace_arrival");

  // measurement window from the first beat of one marked segment to the last beat of another
  bit window_open = 0;
  bit window_open_edge = 0;
  bit window_close_edge = 0;
  longint unsigned window_first = 0;
  longint unsigned window_last = 0;
  longint unsigned window_arrival_beats = 0;
  longint unsigned window_delivery_start = 0;
  longint unsigned window_delivery_beats = 0;

  function automatic logic [31:0] keep_of(int beat, int length);
    int bytes = length - 32 * beat;
    if (bytes >= 32) return '1;
    return (32'h1 << bytes) - 1;
  endfunction

  function automatic logic [255:0] noise_outside(logic [31:0] keep);
    logic [255:0] noise = '0;
    for (int lane = 0; lane < 32; lane++) begin
      if (!keep[lane]) noise[8*lane +: 8] = 8'($urandom);
    end
    return noise;
  endfunction

  // Put the current beat on the port; unused lanes and later tuser carry noise
  task automatic source_drive();
    logic [31:0] keep;
    if (source_segment == null) begin
      arrival_valid_q <= #DRIVE_NS 1'b0;
      return;
    end
    keep = keep_of(source_beat, source_segment.length);
    arrival_valid_q <= #DRIVE_NS 1'b1;
    arrival_tdata <= #DRIVE_NS segment_beat(source_segment.conn, source_segment.first, source_beat, source_segment.length) |
                     noise_outside(keep);
    arrival_tkeep <= #DRIVE_NS keep;
    arrival_tlast <= #DRIVE_NS source_beat == source_segment.beats() - 1;
    if (source_beat == 0) arrival_tuser <= #DRIVE_NS {source_segment.first, 16'(source_segment.conn)};
    else arrival_tuser <= #DRIVE_NS {$urandom, 16'($urandom)};
  endtask

  always @(posedge core_agent_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      // the neighbour abandons an open packet and starts again with a first beat
      if (source_segment != null && source_beat > 0) begin
        source_abandoned++;
        source_beat = 0;
        source_drive();
      end
    end else begin
      if (arrival_tvalid && arrival_tready) begin
        if (source_beat == 0) begin
          if (source_trace)
            $display("[%0d] arrival connection %0d sequence %0d, %0d bytes", core_cycle, source_segment.conn,
                     source_segment.first, source_segment.length);
          void'(env.arrival_first_beat(source_segment));
          source_segments_total++;
          if (source_measure) source_measure_segments++;
        end
        source_beats_total++;
        source_last_accept = core_cycle;
        if (source_beat == 0 && source_segment.opens_window) begin
          window_open = 1;
          window_first = core_cycle;
          window_last = 0;
          window_arrival_beats = 0;
          window_open_edge = 1;
        end
        if (window_open) window_arrival_beats++;
        if (source_beat == source_segment.beats() - 1 && source_segment.closes_window && window_open) begin
          window_open = 0;
          window_last = core_cycle;
          window_close_edge = 1;
        end
        if (source_measure) begin
          if (source_measure_beats == 0) source_measure_first = core_cycle;
          source_measure_last = core_cycle;
          source_measure_beats++;
        end
        source_beat++;
        if (source_beat == source_segment.beats()) begin
          source_segment = null;
          source_beat = 0;
        end
        if (source_segment != null && source_gap_percent > 0 && $urandom_range(99) < source_gap_percent)
          source_gap = $urandom_range(3, 1);
      end
      if (source_segment == null && source_queue.size() > 0) begin
        source_segment = source_queue.pop_front();
        source_beat = 0;
        source_gap = source_segment.gap;
      end
      if (!(arrival_tvalid && !arrival_tready)) begin
        if (source_gap > 0) begin
          source_gap--;
          arrival_valid_q <= #DRIVE_NS 1'b0;
        end else begin
          source_drive();
        end
      end
    end
  end

  function automatic bit source_idle();
    return source_segment == null && source_queue.size() == 0;
  endfunction

  // ------------------------------------------------------------------
  // delivery sink

  int sink_ready_percent = 100;
  bit sink_stop = 0;
  bit sink_hold_seen = 0;
  logic [255:0] sink_hold_data;
  logic [31:0] sink_hold_keep;
  logic sink_hold_last;
  logic [47:0] sink_hold_user;
  bit sink_measure = 0;
  longint unsigned sink_measure_first = 0;
  longint unsigned sink_measure_last = 0;
  longint unsigned sink_measure_beats = 0;
  longint unsigned sink_beats_total = 0;
  bit sink_took = 0;

  always @(posedge core_agent_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      env.delivery_abandon();
      sink_hold_seen = 0;
    end else begin
      if (sink_hold_seen) begin
        if (delivery_tvalid !== 1'b1)
          env.fail("delivery_tvalid fell before the beat was taken");
        else if (delivery_tdata !== sink_hold_data || delivery_tkeep !== sink_hold_keep ||
                 delivery_tlast !== sink_hold_last || delivery_tuser !== sink_hold_user)
          env.fail("delivery beat changed while waiting for delivery_tready");
      end
      sink_took = delivery_tvalid && delivery_tready;
      if (delivery_tvalid && delivery_tready) begin
        env.delivery_beat(delivery_tdata, delivery_tkeep, delivery_tlast, delivery_tuser);
        sink_beats_total++;
        if (sink_measure) begin
          if (sink_measure_beats == 0) sink_measure_first = core_cycle;
          sink_measure_last = core_cycle;
          sink_measure_beats++;
        end
      end
      sink_hold_seen = delivery_tvalid === 1'b1 && delivery_tready !== 1'b1;
      sink_hold_data = delivery_tdata;
      sink_hold_keep = delivery_tkeep;
      sink_hold_last = delivery_tlast;
      sink_hold_user = delivery_tuser;
      delivery_ready_q <= #DRIVE_NS !sink_stop && $urandom_range(99) < sink_ready_percent;
    end
  end

  // Count delivered beats over the same cycles as the arrival window. Both agents have acted
  // on the rising edge by the falling one, so the edge that opens the window counts its beat.
  always @(negedge core_agent_clk) begin
    if (window_open_edge) window_delivery_start = sink_beats_total - sink_took;
    if (window_close_edge) window_delivery_beats = sink_beats_total - window_delivery_start;
    window_open_edge = 0;
    window_close_edge = 0;
  end

  // ------------------------------------------------------------------
  // host port monitor

  bit host_trace = $test$plusargs("trace_host");
  bit aw_waiting = 0;
  bit w_waiting = 0;
  bit ar_waiting = 0;
  logic [63:0] aw_held_addr;
  logic [7:0] aw_held_len;
  logic [127:0] w_held_data;
  logic [15:0] w_held_strb;
  logic w_held_last;
  logic [63:0] ar_held_addr;
  logic [7:0] ar_held_len;

  always @(posedge dma_agent_clk or negedge rst_dma_n) begin
    if (!rst_dma_n) begin
      aw_waiting = 0;
      w_waiting = 0;
      ar_waiting = 0;
    end else begin
      // valid held with stable payload until ready
      if (aw_waiting && (host_awvalid !== 1'b1 || host_awaddr !== aw_held_addr || host_awlen !== aw_held_len))
        env.fail("host write address changed or fell before host_awready");
      if (w_waiting && (host_wvalid !== 1'b1 || host_wdata !== w_held_data || host_wstrb !== w_held_strb ||
                        host_wlast !== w_held_last))
        env.fail("host write data changed or fell before host_wready");
      if (ar_waiting && (host_arvalid !== 1'b1 || host_araddr !== ar_held_addr || host_arlen !== ar_held_len))
        env.fail("host read address changed or fell before host_arready");

      if (host_trace && host_awvalid && host_awready) $display("[%0d] host AW %h len %0d", core_cycle, host_awaddr, host_awlen);
      if (host_trace && host_arvalid && host_arready) $display("[%0d] host AR %h len %0d", core_cycle, host_araddr, host_arlen);
      if (host_trace && host_bvalid && host_bready) $display("[%0d] host B resp %0d", core_cycle, host_bresp);
      if (host_awvalid === 1'b1 && !aw_waiting) env.aw_first_valid(host_awaddr, host_awlen);
      if (host_awvalid && host_awready) env.aw_handshake(host_awaddr, host_awlen, host_awsize, host_awburst, host_awid);
      if (host_wvalid && host_wready) env.w_beat(host_wdata, host_wstrb, host_wlast);
      if (host_bvalid && host_bready) env.b_handshake(host_bid, host_bresp);
      if (host_arvalid && host_arready) env.ar_handshake(host_araddr, host_arlen, host_arsize, host_arburst, host_arid);
      if (host_rvalid && host_rready) env.r_beat(host_rdata, host_rid, host_rresp, host_rlast);

      aw_waiting = host_awvalid === 1'b1 && host_awready !== 1'b1;
      w_waiting = host_wvalid === 1'b1 && host_wready !== 1'b1;
      ar_waiting = host_arvalid === 1'b1 && host_arready !== 1'b1;
      aw_held_addr = host_awaddr;
      aw_held_len = host_awlen;
      w_held_data = host_wdata;
      w_held_strb = host_wstrb;
      w_held_last = host_wlast;
      ar_held_addr = host_araddr;
      ar_held_len = host_arlen;
    end
  end

  function automatic bit host_idle();
    return !u_host.busy && host_awvalid !== 1'b1 && host_wvalid !== 1'b1 && host_arvalid !== 1'b1;
  endfunction

  // ------------------------------------------------------------------
  // register driver

  rac_cfg_request cfg_requests[$];
  bit cfg_trace = $test$plusargs("trace_cfg");

  // Domain of a register address: 0 cfg, 1 core, 2 dma
  function automatic int reg_domain(logic [15:0] addr);
    case (addr)
      REG_DESC_BASE_LO, REG_DESC_BASE_HI, REG_PAGE_BASE_LO, REG_PAGE_BASE_HI, REG_AXI_ERRORS, REG_LAST_ERROR: return 2;
      REG_PAGE_RESERVE, REG_SEG_IN, REG_SEG_OOO, REG_SEG_DUP, REG_SEG_DROP, REG_MISSES, REG_SPILLS,
      REG_RANGES_LOST: return 1;
      default: return 0;
    endcase
  endfunction

  function automatic logic domain_reset_n(int domain);
    if (domain == 1) return rst_core_n;
    if (domain == 2) return rst_dma_n;
    return 1'b1;
  endfunction

  function automatic realtime domain_reset_change(int domain);
    if (domain == 1) return core_reset_change;
    if (domain == 2) return dma_reset_change;
    return 0.0;
  endfunction

  // Serve queued accesses: held until cfg_ack, lowered in the next cycle
  initial begin
    forever begin
      rac_cfg_request request;
      int cycles;
      int domain;
      logic start_reset_n;
      realtime start_time;
      bit in_reset;
      bit settled;
      @(posedge cfg_agent_clk);
      if (cfg_requests.size() == 0 || !rst_cfg_n) continue;
      request = cfg_requests.pop_front();
      cfg_req <= #CFG_DRIVE_NS 1'b1;
      cfg_we <= #CFG_DRIVE_NS request.write;
      cfg_addr <= #CFG_DRIVE_NS request.addr;
      cfg_wdata <= #CFG_DRIVE_NS request.wdata;
      request.started = 1;
      cycles = 0;
      domain = reg_domain(request.addr);
      start_reset_n = domain_reset_n(domain);
      start_time = $realtime;

      // a requester in reset abandons its access
      if (request.cut_by_reset) begin
        while (rst_cfg_n === 1'b1 && cycles < 40) begin
          @(posedge cfg_agent_clk);
          cycles++;
        end
        cfg_req <= #CFG_DRIVE_NS 1'b0;
        cfg_we <= #CFG_DRIVE_NS 1'b0;
        request.done = 1;
        continue;
      end

      forever begin
        @(posedge cfg_agent_clk);
        cycles++;
        if (cfg_ack === 1'b1 || cycles > 40) break;
      end
      request.rdata = cfg_rdata;
      request.cycles = cycles;
      if (cfg_trace)
        $display("[%0d] register %s %h: %h after %0d cycles", core_cycle, request.write ? "write" : "read",
                 request.addr, request.write ? request.wdata : cfg_rdata, cycles);

      // a domain in reset answers at once with 0, a running one in 4 to 20 cycles, and an
      // access during a reset edge or just after a release may take either path
      in_reset = domain != 0 && start_reset_n === 1'b0 && domain_reset_change(domain) < start_time;
      settled = domain != 0 && start_reset_n === 1'b1 && start_time - domain_reset_change(domain) > 100.0;
      if (cfg_ack !== 1'b1)
        env.fail($sformatf("register access to %h got no cfg_ack in 40 cycles", request.addr));
      else if (in_reset && cycles > 3)
        env.fail($sformatf("register access to %h with its domain in reset acknowledged after %0d cycles", request.addr, cycles));
      else if (in_reset && !request.write && cfg_rdata !== 32'h0)
        env.fail($sformatf("register read of %h with its domain in reset gave %h", request.addr, cfg_rdata));
      else if (domain != 0 && cycles > 21)
        env.fail($sformatf("register access to %h acknowledged after %0d cycles", request.addr, cycles));
      else if (settled && cycles < 3)
        env.fail($sformatf("register access to %h acknowledged after %0d cycles", request.addr, cycles));
      cfg_req <= #CFG_DRIVE_NS 1'b0;
      cfg_we <= #CFG_DRIVE_NS 1'b0;
      @(posedge cfg_agent_clk);
      if (cfg_ack !== 1'b0) env.fail($sformatf("cfg_ack high for more than one cycle at %h", request.addr));
      request.done = 1;
    end
  end

  // ------------------------------------------------------------------
  // quiet points

  int quiet_cycles = 48;
  int idle_count = 0;

  always @(posedge clk_core_pll) begin
    if (!source_idle() || arrival_tvalid || delivery_tvalid === 1'b1 || arrival_tready !== 1'b1 ||
        !host_idle() || !rst_core_n || !rst_dma_n || env.open_spills != 0)
      idle_count <= 0;
    else
      idle_count <= idle_count + 1;
  end

  // ------------------------------------------------------------------
  // resets

  real reset_fraction = 0.37;

  // check from the third edge of the reset, once it has acted
  // cfg_ack may still complete an access in the first two clk_cfg cycles of a reset. At power-up the
  // cfg test mux passes clk_cfg from its fourth cycle, so the first reset is judged from the eighth.
  int cfg_edges = 0;
  bit cfg_first_reset = 1;

  always @(posedge clk_cfg) begin
    if (rst_cfg_n) begin
      cfg_edges = 0;
      cfg_first_reset = 0;
    end else begin
      cfg_edges++;
    end
    if (cfg_edges > (cfg_first_reset ? 8 : 2) && cfg_ack !== 1'b0)
      env.fail("cfg_ack high after the reset has acted on rst_cfg_n");
  end

  // ------------------------------------------------------------------
  // start

  longint unsigned desc_base_value = 64'h0000_0012_3460_0000;
  longint unsigned page_base_value = 64'h0000_0056_8000_0000;

  // ------------------------------------------------------------------
  // stream helpers

  int unsigned next_seq[int unsigned];
  int unsigned fresh_conn = 16'h1000;

  // ------------------------------------------------------------------
  // connections grouped by set

  int unsigned grouped[$];
  int unsigned next_set = 0;

  // ------------------------------------------------------------------
  // end of run

  task automatic finish_bench();
    $display("[%0d] %0d segments and %0d beats sent, %0d beats delivered, %0d segments abandoned",
             core_cycle, source_segments_total, source_beats_total, sink_beats_total, source_abandoned);
    $display("[%0d] outcomes: %0d in order, %0d stored, %0d duplicate, %0d dropped, %0d left open",
             core_cycle, env.outcome_count[OUTCOME_IN_ORDER], env.outcome_count[OUTCOME_STORED],
             env.outcome_count[OUTCOME_DUPLICATE], env.outcome_count[OUTCOME_DROPPED], env.outcome_count[OUTCOME_UNSURE]);
    $display("[%0d] spills: %0d with pages, %0d without, %0d of them told apart only by what followed",
             core_cycle, env.spills_with_pages, env.spills_without_pages, env.spills_told_late);
    $display("[%0d] %0d delivered packets held to the issue order of in-order data", core_cycle, env.order_checked);
    $display("FIGURE cycles %0d", core_cycle);
    if (env.errors > 0) begin
      $display("%0d check(s) failed in test %s", env.errors, test_name);
`ifdef VERILATOR
      // this simulator stops at the first $error, so the verdict goes first
      $display("BENCH FAIL");
      $error("test %s failed", test_name);
`else
      $error("test %s failed", test_name);
      $display("BENCH FAIL");
`endif
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  initial begin
    longint unsigned budget_ns;
    #1;
    budget_ns = cycle_budget * $rtoi(period_ns * 1000.0) / 1000;
    #(budget_ns * 1.0);
    env.fail($sformatf("watchdog: test %s ran past %0d cycles", test_name, cycle_budget));
    finish_bench();
  end
