// Register bridge latency bench

`timescale 1ps/1ps

module rac_regs_tb;

  import rac_pkg::*;

  localparam int CORE = 0;
  localparam int DMA = 1;
  localparam int LOCAL = 2;
  localparam int LATENCY_LIMIT = 400;

  // clock periods in ps
  int cfg_period = 10_000;
  int core_period = 1_111;
  int dma_period = 1_000;
  int core_shift = 0;
  int dma_shift = 0;

  logic clk_cfg = 1'b0;
  logic clk_core = 1'b0;
  logic clk_dma = 1'b0;

  initial forever begin
    #(cfg_period - cfg_period / 2) clk_cfg = 1'b1;
    #(cfg_period / 2) clk_cfg = 1'b0;
  end

  // Stretch one low phase by the shift, to move a destination clock against clk_cfg
  initial forever begin
    #(core_period - core_period / 2 + core_shift) clk_core = 1'b1;
    core_shift = 0;
    #(core_period / 2) clk_core = 1'b0;
  end

  initial forever begin
    #(dma_period - dma_period / 2 + dma_shift) clk_dma = 1'b1;
    dma_shift = 0;
    #(dma_period / 2) clk_dma = 1'b0;
  end

  // Resets, cleared at once in the first stage and at the next edge in the second
  logic rst_cfg_port_n = 1'b0;
  logic rst_core_port_n = 1'b0;
  logic rst_dma_port_n = 1'b0;
  logic cfg_stage_q;
  logic core_stage_q;
  logic dma_stage_q;
  logic cfg_rst_n;
  logic core_rst_n;
  logic dma_rst_n;

  always @(posedge clk_cfg or negedge rst_cfg_port_n) begin
    if (!rst_cfg_port_n) cfg_stage_q <= 1'b0;
    else cfg_stage_q <= 1'b1;
  end

  always @(posedge clk_cfg) cfg_rst_n <= cfg_stage_q;

  always @(posedge clk_core or negedge rst_core_port_n) begin
    if (!rst_core_port_n) core_stage_q <= 1'b0;
    else core_stage_q <= 1'b1;
  end

  always @(posedge clk_core) core_rst_n <= core_stage_q;

  always @(posedge clk_dma or negedge rst_dma_port_n) begin
    if (!rst_dma_port_n) dma_stage_q <= 1'b0;
    else dma_stage_q <= 1'b1;
  end

  always @(posedge clk_dma) dma_rst_n <= dma_stage_q;

  // Note when each domain's reset was last released
  time reset_release[2] = '{0, 0};

  always @(posedge core_rst_n) reset_release[CORE] = $time;

  always @(posedge dma_rst_n) reset_release[DMA] = $time;

  function automatic bit reset_since(input int domain, input time start);
    logic level;
    level = (domain == CORE) ? core_rst_n : dma_rst_n;
    return level !== 1'b1 || reset_release[domain] > start;
  endfunction

  // register port
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;

  // register slaves
  logic        core_reg_req;
  logic        core_reg_we;
  logic [15:0] core_reg_addr;
  logic [31:0] core_reg_wdata;
  logic        core_reg_ack;
  logic [31:0] core_reg_rdata;
  logic [6:0]  page_reserve;
  logic        dma_reg_req;
  logic        dma_reg_we;
  logic [15:0] dma_reg_addr;
  logic [31:0] dma_reg_wdata;
  logic        dma_reg_ack;
  logic [31:0] dma_reg_rdata;

  // host and FIFO side of the dma half, held quiet
  logic         host_awvalid;
  logic [63:0]  host_awaddr;
  logic [3:0]   host_awid;
  logic [7:0]   host_awlen;
  logic [2:0]   host_awsize;
  logic [1:0]   host_awburst;
  logic         host_wvalid;
  logic [127:0] host_wdata;
  logic [15:0]  host_wstrb;
  logic         host_wlast;
  logic         host_bready;
  logic         host_arvalid;
  logic [63:0]  host_araddr;
  logic [3:0]   host_arid;
  logic [7:0]   host_arlen;
  logic [2:0]   host_arsize;
  logic [1:0]   host_arburst;
  logic         host_rready;
  logic         spill_ready;
  logic         fill_valid;
  logic [127:0] fill_data;

  rac_regs u_regs (
    .clk            (clk_cfg),
    .rst_n          (cfg_rst_n),
    .cfg_req        (cfg_req),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_n),
    .core_reg_req   (core_reg_req),
    .core_reg_we    (core_reg_we),
    .core_reg_addr  (core_reg_addr),
    .core_reg_wdata (core_reg_wdata),
    .core_reg_ack   (core_reg_ack),
    .core_reg_rdata (core_reg_rdata),
    .clk_dma        (clk_dma),
    .dma_rst_n      (dma_rst_n),
    .dma_reg_req    (dma_reg_req),
    .dma_reg_we     (dma_reg_we),
    .dma_reg_addr   (dma_reg_addr),
    .dma_reg_wdata  (dma_reg_wdata),
    .dma_reg_ack    (dma_reg_ack),
    .dma_reg_rdata  (dma_reg_rdata)
  );

  // counter events, driven only in the carry phase
  logic [5:0] count_events = '0;
  logic [3:0] count_lost = '0;

  rac_core_regs u_core_regs (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .test_enable  (1'b0),
    .reg_req      (core_reg_req),
    .reg_we       (core_reg_we),
    .reg_addr     (core_reg_addr),
    .reg_wdata    (core_reg_wdata),
    .reg_ack      (core_reg_ack),
    .reg_rdata    (core_reg_rdata),
    .page_reserve (page_reserve),
    .count_in     (count_events[5]),
    .count_ooo    (count_events[4]),
    .count_dup    (count_events[3]),
    .count_drop   (count_events[2]),
    .count_miss   (count_events[1]),
    .count_spill  (count_events[0]),
    .count_lost   (count_lost)
  );

  rac_dma u_dma (
    .clk          (clk_dma),
    .rst_n        (dma_rst_n),
    .test_enable  (1'b0),
    .host_awvalid (host_awvalid),
    .host_awready (1'b0),
    .host_awaddr  (host_awaddr),
    .host_awid    (host_awid),
    .host_awlen   (host_awlen),
    .host_awsize  (host_awsize),
    .host_awburst (host_awburst),
    .host_wvalid  (host_wvalid),
    .host_wready  (1'b0),
    .host_wdata   (host_wdata),
    .host_wstrb   (host_wstrb),
    .host_wlast   (host_wlast),
    .host_bvalid  (1'b0),
    .host_bready  (host_bready),
    .host_bid     (4'd0),
    .host_bresp   (2'd0),
    .host_arvalid (host_arvalid),
    .host_arready (1'b0),
    .host_araddr  (host_araddr),
    .host_arid    (host_arid),
    .host_arlen   (host_arlen),
    .host_arsize  (host_arsize),
    .host_arburst (host_arburst),
    .host_rvalid  (1'b0),
    .host_rready  (host_rready),
    .host_rdata   (128'd0),
    .host_rid     (4'd0),
    .host_rresp   (2'd0),
    .host_rlast   (1'b0),
    .spill_valid  (1'b0),
    .spill_ready  (spill_ready),
    .spill_data   (128'd0),
    .spill_count  (8'd0),
    .fill_valid   (fill_valid),
    .fill_ready   (1'b0),
    .fill_data    (fill_data),
    .fill_space   (8'd0),
    .core_reset   (1'b0),
    .fill_hold    (1'b0),
    .reg_req      (dma_reg_req),
    .reg_we       (dma_reg_we),
    .reg_addr     (dma_reg_addr),
    .reg_wdata    (dma_reg_wdata),
    .reg_ack      (dma_reg_ack),
    .reg_rdata    (dma_reg_rdata)
  );

  // Random numbers from the seed
  longint unsigned rand_state = 64'h2545_F491_4F6C_DD1D;

  function automatic int rnd(input int range);
    rand_state = rand_state ^ (rand_state << 13);
    rand_state = rand_state ^ (rand_state >> 7);
    rand_state = rand_state ^ (rand_state << 17);
    return int'(rand_state[31:0] % range);
  endfunction

  function automatic bit chance(input int percent);
    return rnd(100) < percent;
  endfunction

  // Report a failed check
  int failures = 0;

  function automatic void fail(input string text);
    failures++;
    if (failures <= 30) $display("ERROR at %0t ps: %s", $time, text);
  endfunction

  // Watch for an acknowledge that no access waits for
  bit port_busy = 1'b0;

  always @(posedge clk_cfg) begin
    #2;
    if (cfg_rst_n === 1'b1 && !port_busy && cfg_ack !== 1'b0) fail($sformatf("cfg_ack is %b with no access pending", cfg_ack));
  end

  // Count the clk_cfg edges
  int cfg_edges = 0;

  always @(posedge clk_cfg) cfg_edges <= cfg_edges + 1;

  // Latency bounds of the Interface, section Register port
  // The margins only tighten them, for the bad cases that must fail.
  int upper_margin = 0;
  int lower_margin = 0;
  int reset_round_trip = 1;
  bit last_valid[2];
  int last_ack_edge[2];
  int last_period[2];
  bit last_reset[2];
  bit reset_term_used;

  function automatic int ceil_ratio(input longint numerator, input longint denominator);
    return int'((numerator + denominator - 1) / denominator);
  endfunction

  function automatic int period_of(input int domain);
    return (domain == CORE) ? core_period : dma_period;
  endfunction

  // Add the return to zero of each domain's last handshake, less the cycles that the request came later
  // The larger of the two domains' terms is taken, because an access answered in reset raises no request.
  function automatic int upper_bound(input int domain, input int first_edge);
    int settle;
    int round_trip;
    int term;
    settle = 0;
    reset_term_used = 1'b0;
    for (int d = CORE; d <= DMA; d++) begin
      if (last_valid[d]) begin
        round_trip = ceil_ratio(4 * last_period[d], cfg_period);
        term = round_trip - (first_edge - last_ack_edge[d] - 3);

        // Add one more round trip and two edges after an access that its domain's reset may have answered
        // Its request can stay up until the slave acknowledges it, and only then return to zero.
        if (last_reset[d] && reset_round_trip != 0) term += round_trip + 2;
        if (term > settle) begin
          settle = term;
          reset_term_used = last_reset[d] && reset_round_trip != 0;
        end
      end
    end
    return 5 + ceil_ratio(4 * period_of(domain), cfg_period) + settle + upper_margin;
  endfunction

  function automatic void note_handshake(input int domain, input int first_edge, input int latency, input bit near_reset);
    last_valid[domain] = 1'b1;
    last_ack_edge[domain] = first_edge + latency - 1;
    last_period[domain] = period_of(domain);
    last_reset[domain] = near_reset;
  endfunction

  function automatic int lower_bound(input int domain);
    return 5 + (2 * period_of(domain)) / cfg_period + lower_margin;
  endfunction

  // Register contents as software last wrote them
  logic [31:0] scratch_model = 32'd0;
  logic [6:0]  reserve_model = PAGE_RESERVE_RESET;
  logic [63:0] desc_model = '0;
  logic [63:0] page_model = '0;

  logic [15:0] local_addrs[] = '{REG_ID, REG_SCRATCH, 16'h0008, 16'h000C, 16'h0024, 16'h004C, 16'h0058, 16'h0100, 16'hFFFC};
  logic [15:0] core_addrs[] = '{REG_PAGE_RESERVE, REG_SEG_IN, REG_SEG_OOO, REG_SEG_DUP, REG_SEG_DROP, REG_MISSES, REG_SPILLS, REG_RANGES_LOST};
  logic [15:0] dma_addrs[] = '{REG_DESC_BASE_LO, REG_DESC_BASE_HI, REG_PAGE_BASE_LO, REG_PAGE_BASE_HI, REG_AXI_ERRORS, REG_LAST_ERROR};

  function automatic int domain_of(input logic [15:0] addr);
    if (addr inside {core_addrs}) return CORE;
    if (addr inside {dma_addrs}) return DMA;
    return LOCAL;
  endfunction

  function automatic string domain_name(input int domain);
    if (domain == CORE) return "core";
    if (domain == DMA) return "dma";
    return "local";
  endfunction

  function automatic logic [31:0] expected_value(input logic [15:0] addr);
    case (addr)
      REG_ID: return 32'h5241_4301;
      REG_SCRATCH: return scratch_model;
      REG_PAGE_RESERVE: return {25'd0, reserve_model};
      REG_DESC_BASE_LO: return {desc_model[31:5], 5'd0};
      REG_DESC_BASE_HI: return desc_model[63:32];
      REG_PAGE_BASE_LO: return {page_model[31:14], 14'd0};
      REG_PAGE_BASE_HI: return page_model[63:32];
      default: return 32'd0;
    endcase
  endfunction

  function automatic void model_write(input logic [15:0] addr, input logic [31:0] wdata);
    case (addr)
      REG_SCRATCH: scratch_model = wdata;
      REG_PAGE_RESERVE: reserve_model = wdata[6:0];
      REG_DESC_BASE_LO: desc_model[31:0] = wdata;
      REG_DESC_BASE_HI: desc_model[63:32] = wdata;
      REG_PAGE_BASE_LO: page_model[31:0] = wdata;
      REG_PAGE_BASE_HI: page_model[63:32] = wdata;
      default: ;
    endcase
  endfunction

  // Reset the core register in the model with its domain
  always @(negedge core_rst_n) reserve_model = PAGE_RESERVE_RESET;

  // Read values that writes around a reset may have left, by address bits 6:2
  logic [31:0] maybe_values[32][$];

  function automatic logic [31:0] value_after_write(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] saved_scratch;
    logic [6:0]  saved_reserve;
    logic [63:0] saved_desc;
    logic [63:0] saved_page;
    logic [31:0] value;
    saved_scratch = scratch_model;
    saved_reserve = reserve_model;
    saved_desc = desc_model;
    saved_page = page_model;
    model_write(addr, wdata);
    value = expected_value(addr);
    scratch_model = saved_scratch;
    reserve_model = saved_reserve;
    desc_model = saved_desc;
    page_model = saved_page;
    return value;
  endfunction

  function automatic bit value_possible(input logic [15:0] addr, input logic [31:0] rdata);
    if (rdata === expected_value(addr)) return 1'b1;
    if (domain_of(addr) == LOCAL) return 1'b0;
    foreach (maybe_values[addr[6:2]][i]) begin
      if (rdata === maybe_values[addr[6:2]][i]) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Check the read data, then take the access into the model
  // An access whose domain's reset came during it may be answered as in reset with
  // read data 0, and its write may or may not take effect. A later access away from
  // any reset settles the register, because every earlier handshake has then ended.
  function automatic void check_data(input bit we, input logic [15:0] addr, input logic [31:0] wdata,
                                     input logic [31:0] rdata, input bit near_reset, input string where);
    bit remote;
    remote = domain_of(addr) != LOCAL;
    if (!we && !value_possible(addr, rdata) && !(near_reset && rdata === 32'd0))
      fail($sformatf("read of %h%s gave %h, expected %h", addr, where, rdata, expected_value(addr)));
    if (!remote) begin
      if (we) model_write(addr, wdata);
    end else if (near_reset) begin
      if (we) maybe_values[addr[6:2]].push_back(value_after_write(addr, wdata));
    end else if (we || value_possible(addr, rdata)) begin
      model_write(addr, we ? wdata : rdata);
      maybe_values[addr[6:2]].delete();
    end
  endfunction

  // Make one access on the port
  // The request rises just after an edge and falls just after the edge that
  // samples cfg_ack, so a call that follows at once is a back-to-back access.
  // An access is near a reset when its domain's reset was low at any time from
  // 4 clk_cfg cycles before its first edge to the return, which covers the
  // synchronizer that carries the reset to the bridge and a reset that clears a
  // write before the caller takes it into the model.
  task automatic port_access(input bit we, input logic [15:0] addr, input logic [31:0] wdata,
                             output logic [31:0] rdata, output int latency, output int first_edge,
                             output bit near_reset, output bit left_up);
    time start;
    @(posedge clk_cfg);
    #1;
    cfg_req = 1'b1;
    cfg_we = we;
    cfg_addr = addr;
    cfg_wdata = wdata;
    port_busy = 1'b1;
    @(posedge clk_cfg);
    #1;
    first_edge = cfg_edges;
    start = $time - 4 * cfg_period;
    latency = 1;
    while (cfg_ack !== 1'b1 && latency < LATENCY_LIMIT) begin
      @(posedge clk_cfg);
      #1;
      latency++;
    end
    rdata = cfg_rdata;

    // Note an answer that left its request up, which only a reset answer does
    left_up = latency >= 3 && (u_regs.core_request_q || u_regs.dma_request_q);
    if (cfg_ack !== 1'b1) fail($sformatf("no cfg_ack for %h in %0d cycles", addr, LATENCY_LIMIT));
    @(posedge clk_cfg);
    #1;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    port_busy = 1'b0;
    if (cfg_ack !== 1'b0) fail($sformatf("cfg_ack for %h high for more than one cycle", addr));
    near_reset = domain_of(addr) != LOCAL && reset_since(domain_of(addr), start);
  endtask

  // per-configuration figures
  int seen_count[3];
  int seen_min[3];
  int seen_max[3];
  int at_upper[3];
  int at_lower[3];
  int access_total = 0;

  function automatic void clear_figures();
    for (int d = 0; d < 3; d++) begin
      seen_count[d] = 0;
      seen_min[d] = LATENCY_LIMIT;
      seen_max[d] = 0;
      at_upper[d] = 0;
      at_lower[d] = 0;
    end
  endfunction

  function automatic void note_latency(input int domain, input int latency, input int upper, input int lower);
    seen_count[domain]++;
    access_total++;
    if (latency < seen_min[domain]) seen_min[domain] = latency;
    if (latency > seen_max[domain]) seen_max[domain] = latency;
    if (latency == upper) at_upper[domain]++;
    if (latency == lower) at_lower[domain]++;
  endfunction

  // Access a running domain or a local register, and check latency and read data
  // A domain that the bridge already sees in reset must answer at once with 0.
  task automatic checked_access(input bit we, input logic [15:0] addr, input logic [31:0] wdata, input bit in_reset);
    logic [31:0] rdata;
    int latency;
    int first_edge;
    int domain;
    int upper;
    int lower;
    bit near_reset;
    bit left_up;
    string kind;

    domain = domain_of(addr);
    port_access(we, addr, wdata, rdata, latency, first_edge, near_reset, left_up);

    // Check the latency
    if (domain == LOCAL || in_reset) begin
      upper = 1;
      lower = 1;
    end else begin
      upper = upper_bound(domain, first_edge);
      lower = lower_bound(domain);
    end
    kind = we ? "write" : "read";
    if (latency > upper) fail($sformatf("%s of %h took %0d cycles, above the bound of %0d", kind, addr, latency, upper));
    if (latency < lower) fail($sformatf("%s of %h took %0d cycles, below the bound of %0d", kind, addr, latency, lower));
    if (domain != LOCAL) note_handshake(domain, first_edge, latency, near_reset);
    if (!in_reset) note_latency(domain, latency, upper, lower);

    // Check the read data, and drop a write to a domain held in reset
    if (domain != LOCAL && in_reset) begin
      if (!we && rdata !== 32'd0) fail($sformatf("read of %h gave %h, expected 0", addr, rdata));
    end else begin
      check_data(we, addr, wdata, rdata, near_reset, "");
    end
  endtask

  // Access a register around resets, where the upper bound and the data still hold
  // The least slack of the bounds that take the round trip after a reset answer is kept.
  int reset_bounds = 0;
  int reset_slack = LATENCY_LIMIT;

  task automatic reset_access(input bit we, input logic [15:0] addr, input logic [31:0] wdata, input string where,
                              output logic [31:0] rdata, output bit left_up);
    int latency;
    int first_edge;
    int domain;
    int upper;
    bit near_reset;
    string kind;

    domain = domain_of(addr);
    port_access(we, addr, wdata, rdata, latency, first_edge, near_reset, left_up);
    upper = (domain == LOCAL) ? 1 : upper_bound(domain, first_edge);
    if (domain != LOCAL && reset_term_used) begin
      reset_bounds++;
      if (upper - latency < reset_slack) reset_slack = upper - latency;
    end
    kind = we ? "write" : "read";
    if (latency > upper) fail($sformatf("%s of %h%s took %0d cycles, above the bound of %0d", kind, addr, where, latency, upper));
    check_data(we, addr, wdata, rdata, near_reset, where);
    if (domain != LOCAL) note_handshake(domain, first_edge, latency, near_reset);
    access_total++;
  endtask

  // Pick an address by the share of each domain, in percent
  function automatic logic [15:0] pick_address(input int core_percent, input int dma_percent);
    int pick;
    pick = rnd(100);
    if (pick < core_percent) return core_addrs[rnd(core_addrs.size())];
    if (pick < core_percent + dma_percent) return dma_addrs[rnd(dma_addrs.size())];
    return local_addrs[rnd(local_addrs.size())];
  endfunction

  // Wait a random gap, mostly none, so that most accesses come back to back
  task automatic random_gap();
    int gap;
    gap = 0;
    if (chance(25)) gap = 1 + rnd(3);
    else if (chance(20)) gap = 1 + rnd(4 + 8 * core_period / cfg_period + 8 * dma_period / cfg_period);
    repeat (gap) @(posedge clk_cfg);
  endtask

  task automatic random_traffic(input int count, input bit core_down, input bit dma_down);
    logic [15:0] addr;
    bit          we;
    bit          down;
    for (int i = 0; i < count; i++) begin
      addr = pick_address(40, 40);
      we = chance(40);
      down = (domain_of(addr) == CORE && core_down) || (domain_of(addr) == DMA && dma_down);
      checked_access(we, addr, {16'(rnd(65536)), 16'(rnd(65536))}, down);
      random_gap();
    end
  endtask

  // Wait until both handshakes are back to zero, for longer than a synchronizer holds a change
  task automatic wait_quiet();
    int stable;
    int needed;
    stable = 0;
    needed = 8 + 4 * ((core_period > dma_period) ? core_period : dma_period) / cfg_period;
    while (stable < needed) begin
      @(posedge clk_cfg);
      if (core_reg_req || core_reg_ack || dma_reg_req || dma_reg_ack) stable = 0;
      else stable++;
    end
  endtask

  // Change the clocks while the bridge is quiet, and move each destination's phase
  task automatic set_clocks(input int core_ps, input int dma_ps, input int cfg_ps);
    wait_quiet();
    core_period = core_ps;
    dma_period = dma_ps;
    cfg_period = cfg_ps;
    core_shift = rnd(core_ps);
    dma_shift = rnd(dma_ps);
    last_valid = '{1'b0, 1'b0};
    repeat (4) @(posedge clk_core);
    repeat (4) @(posedge clk_dma);
    repeat (4) @(posedge clk_cfg);
  endtask

  function automatic void report_figures(input string name);
    string text;
    text = "";
    for (int d = CORE; d <= LOCAL; d++) begin
      if (seen_count[d] > 0) begin
        text = {text, $sformatf(" %s %0d accesses, %0d to %0d cycles (%0d at the lower bound, %0d at the upper)",
                                domain_name(d), seen_count[d], seen_min[d], seen_max[d],
                                at_lower[d], at_upper[d])};
        if (d != LOCAL) text = {text, ";"};
      end
    end
    $display("[%0t ps] %s:%s", $time, name, text);
  endfunction

  // Run random traffic at one set of clocks, in three phases of each destination
  task automatic run_config(input int core_ps, input int dma_ps, input int cfg_ps, input int count);
    clear_figures();
    for (int round = 0; round < 3; round++) begin
      set_clocks(core_ps, dma_ps, cfg_ps);
      random_traffic(count, 1'b0, 1'b0);
    end
    report_figures($sformatf("core %0d ps, dma %0d ps, cfg %0d ps", core_ps, dma_ps, cfg_ps));
  endtask

  // Hold one domain in reset, access both, then release it
  task automatic domain_reset(input int domain, input int count);
    int period;
    period = period_of(domain);
    if (domain == CORE) rst_core_port_n = 1'b0;
    else rst_dma_port_n = 1'b0;
    #(period + 4 * cfg_period);
    clear_figures();
    random_traffic(count, domain == CORE, domain == DMA);
    report_figures($sformatf("%s in reset", domain_name(domain)));
    if (domain == CORE) rst_core_port_n = 1'b1;
    else rst_dma_port_n = 1'b1;
    #(2 * period + 4 * cfg_period);
  endtask

  // Pulse the reset of one domain during a storm, aimed into an access to it or at a random time
  // A short reset lasts less than half a round trip of the handshake, a long one several.
  bit storm_on = 1'b0;
  bit storm_short = 1'b0;
  int storm_resets;

  initial forever begin
    int domain;
    int round_trip;
    bit aimed;
    @(posedge clk_cfg);
    aimed = 1'b0;
    if (storm_on && storm_short) begin
      domain = domain_of(cfg_addr);
      aimed = cfg_req && domain != LOCAL && chance(50);
      if (aimed) #(rnd(6 * cfg_period));
    end else if (storm_on) begin
      domain = chance(50) ? CORE : DMA;
      aimed = 1'b1;
      #(1 + rnd(20 * period_of(domain) + 20 * cfg_period));
    end
    if (aimed && storm_on) begin
      round_trip = 4 * period_of(domain) + 4 * cfg_period;
      if (domain == CORE) rst_core_port_n = 1'b0;
      else rst_dma_port_n = 1'b0;
      if (storm_short) #(1 + rnd(round_trip / 2));
      else #(2 * round_trip + rnd(2 * round_trip));
      rst_core_port_n = 1'b1;
      rst_dma_port_n = 1'b1;
      storm_resets++;
    end
  end

  // Fire one reset pulse into the next access, at a set offset from its request and a set width
  bit pulse_armed = 1'b0;
  int pulse_domain;
  int pulse_offset;
  int pulse_width;

  initial forever begin
    @(posedge cfg_req);
    if (pulse_armed) begin
      pulse_armed = 1'b0;
      #(pulse_offset);
      if (pulse_domain == CORE) rst_core_port_n = 1'b0;
      else rst_dma_port_n = 1'b0;
      #(pulse_width);
      rst_core_port_n = 1'b1;
      rst_dma_port_n = 1'b1;
    end
  end

  // Pick write data that changes a register's read value and is not its reset value
  function automatic logic [31:0] fresh_data(input logic [15:0] addr);
    logic [31:0] wdata;
    bit          same;
    do begin
      wdata = {16'(rnd(65536)), 16'(rnd(65536))};
      same = value_after_write(addr, wdata) === expected_value(addr);
      if (addr == REG_PAGE_RESERVE && wdata[6:0] == PAGE_RESERVE_RESET) same = 1'b1;
    end while (same);
    return wdata;
  endfunction

  // Sweep a reset pulse across an access, then read the domain back to back
  // Every other aimed access is a write of a new value, read back once the domain is quiet.
  task automatic pulse_sweep(input int domain);
    logic [31:0] rdata;
    logic [31:0] wdata;
    logic [15:0] addr;
    bit          we;
    bit          left_up;
    bit          write_left_up;
    int          widths[6];
    int          failures_before;
    int          pulses;
    int          answers_left_up;
    int          writes_left_up;
    int          writes_taken;

    failures_before = failures;
    pulses = 0;
    answers_left_up = 0;
    writes_left_up = 0;
    writes_taken = 0;
    widths = '{period_of(domain) / 2, period_of(domain), 2 * period_of(domain), 4 * period_of(domain), cfg_period, 3 * cfg_period};
    foreach (widths[w]) begin
      for (int offset = 0; offset < 8 * cfg_period; offset += cfg_period / 5) begin
        pulse_domain = domain;
        pulse_offset = offset;
        pulse_width = widths[w];
        pulse_armed = 1'b1;
        pulses++;
        write_left_up = 1'b0;
        wdata = 32'd0;
        for (int i = 0; i < 4; i++) begin
          addr = (domain == CORE) ? core_addrs[i] : dma_addrs[i];
          we = i == 0 && pulses % 2 == 0;
          if (we) wdata = fresh_data(addr);
          reset_access(we, addr, we ? wdata : 32'd0, " around a reset", rdata, left_up);
          if (left_up) answers_left_up++;
          if (we) write_left_up = left_up;
        end
        wait (rst_core_port_n === 1'b1 && rst_dma_port_n === 1'b1);
        #(2 * period_of(domain) + 4 * cfg_period);
        wait_quiet();

        // Read the written register back, and count the writes answered in reset that took effect
        if (pulses % 2 == 0) begin
          addr = (domain == CORE) ? core_addrs[0] : dma_addrs[0];
          reset_access(1'b0, addr, 32'd0, " after a reset", rdata, left_up);
          if (write_left_up) writes_left_up++;
          if (write_left_up && rdata === value_after_write(addr, wdata)) writes_taken++;
        end
      end
    end
    $display("[%0t ps] %0d reset pulses into %s accesses, %0d answered in reset with the request left up, %0d of %0d such writes took effect, %0d failures",
             $time, pulses, domain_name(domain), answers_left_up, writes_taken, writes_left_up, failures - failures_before);
  endtask

  // Read and write under resets of either domain, where each access must keep the upper bound
  int storm_left_up;

  task automatic storm_accesses(input int count);
    logic [31:0] rdata;
    logic [15:0] addr;
    bit          we;
    bit          left_up;
    for (int i = 0; i < count; i++) begin
      addr = pick_address(45, 45);
      we = chance(30);
      reset_access(we, addr, {16'(rnd(65536)), 16'(rnd(65536))}, " during resets", rdata, left_up);
      if (left_up) storm_left_up++;
      random_gap();
    end
  endtask

  task automatic reset_storm(input int count, input bit short_resets);
    int failures_before;
    string storm_kind;
    failures_before = failures;
    storm_kind = short_resets ? "short" : "long";
    storm_resets = 0;
    storm_left_up = 0;
    checked_access(1'b1, REG_PAGE_RESERVE, {25'd0, PAGE_RESERVE_RESET}, 1'b0);
    storm_short = short_resets;
    storm_on = 1'b1;
    storm_accesses(count);
    storm_on = 1'b0;
    wait (rst_core_port_n === 1'b1 && rst_dma_port_n === 1'b1);
    #(2 * (core_period + dma_period) + 4 * cfg_period);
    $display("[%0t ps] %s resets: %0d resets under %0d accesses, %0d answered in reset with the request left up, %0d failures",
             $time, storm_kind, storm_resets, count, storm_left_up, failures - failures_before);
  endtask

  // Count each counter across bit 31 and check the value read through the bridge
  // The counters have no write, and 2^31 events would take hours, so each one is
  // set just below the carry by a deposit from the bench.
  localparam logic [31:0] BELOW_CARRY = 32'h7FFF_FFFD;
  localparam int CARRY_EVENTS = 4;

  task automatic deposit_counter(input int counter);
    @(negedge clk_core);
    case (counter)
      0: u_core_regs.spills_q = BELOW_CARRY;
      1: u_core_regs.misses_q = BELOW_CARRY;
      2: u_core_regs.seg_drop_q = BELOW_CARRY;
      3: u_core_regs.seg_dup_q = BELOW_CARRY;
      4: u_core_regs.seg_ooo_q = BELOW_CARRY;
      5: u_core_regs.seg_in_q = BELOW_CARRY;
      default: u_core_regs.lost_q = BELOW_CARRY;
    endcase
  endtask

  task automatic counter_carries();
    logic [15:0] addrs[7] = '{REG_SPILLS, REG_MISSES, REG_SEG_DROP, REG_SEG_DUP, REG_SEG_OOO, REG_SEG_IN, REG_RANGES_LOST};
    logic [31:0] rdata;
    int latency;
    int first_edge;
    bit near_reset;
    bit left_up;
    int failures_before = failures;

    for (int c = 0; c < 7; c++) begin
      deposit_counter(c);
      repeat (CARRY_EVENTS) begin
        @(negedge clk_core);
        if (c == 6) count_lost = 4'd1;
        else count_events[c] = 1'b1;
        @(negedge clk_core);
        count_events = '0;
        count_lost = '0;
      end
      repeat (8) @(posedge clk_core);
      port_access(1'b0, addrs[c], 32'd0, rdata, latency, first_edge, near_reset, left_up);
      if (rdata !== BELOW_CARRY + CARRY_EVENTS)
        fail($sformatf("counter at %h reads %h after %0d events from %h, expected %h", addrs[c], rdata, CARRY_EVENTS,
                       BELOW_CARRY, BELOW_CARRY + CARRY_EVENTS));
    end
    if (failures == failures_before) $display("[%0t ps] every counter carried across bit 31", $time);
  endtask

  // Watchdog
  initial begin
    #20_000_000_000;
    fail("watchdog");
    $display("FAIL");
    $fatal(1, "register bench stopped by the watchdog");
  end

  initial begin
    int seed;
    int accesses;
    int core_ps;
    int dma_ps;

    if ($value$plusargs("seed=%d", seed)) rand_state = rand_state ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    accesses = 120;
    void'($value$plusargs("accesses=%d", accesses));
    void'($value$plusargs("upper_margin=%d", upper_margin));
    void'($value$plusargs("lower_margin=%d", lower_margin));
    void'($value$plusargs("reset_round_trip=%d", reset_round_trip));
    $display("[%0t ps] seed state %h, %0d accesses a phase", $time, rand_state, accesses);
    if (upper_margin > 0 || lower_margin < 0) begin
      $display("FAIL");
      $fatal(1, "a margin may only tighten the bounds");
    end
    if (upper_margin != 0 || lower_margin != 0) $display("[%0t ps] bounds tightened: upper %0d, lower +%0d", $time, upper_margin, lower_margin);
    if (reset_round_trip == 0) $display("[%0t ps] bounds tightened: no round trip after a reset answer", $time);

    // Hold every reset from power-up, then release them together
    #(20 * cfg_period);
    rst_core_port_n = 1'b1;
    rst_dma_port_n = 1'b1;
    rst_cfg_port_n = 1'b1;
    repeat (4) @(posedge clk_cfg);
    wait (cfg_rst_n === 1'b1 && core_rst_n === 1'b1 && dma_rst_n === 1'b1);
    repeat (4) @(posedge clk_cfg);

    // Reset values, then every base written once
    $display("[%0t ps] phase reset values", $time);
    foreach (local_addrs[i]) checked_access(1'b0, local_addrs[i], 32'd0, 1'b0);
    foreach (core_addrs[i]) checked_access(1'b0, core_addrs[i], 32'd0, 1'b0);
    checked_access(1'b0, REG_AXI_ERRORS, 32'd0, 1'b0);
    checked_access(1'b0, REG_LAST_ERROR, 32'd0, 1'b0);
    checked_access(1'b1, REG_DESC_BASE_LO, 32'hFEDC_BA98, 1'b0);
    checked_access(1'b1, REG_DESC_BASE_HI, 32'h0000_1234, 1'b0);
    checked_access(1'b1, REG_PAGE_BASE_LO, 32'h7654_3210, 1'b0);
    checked_access(1'b1, REG_PAGE_BASE_HI, 32'h0000_00AB, 1'b0);
    foreach (dma_addrs[i]) checked_access(1'b0, dma_addrs[i], 32'd0, 1'b0);

    // Fixed clocks, from the product's to 10 MHz on either side
    $display("[%0t ps] phase fixed clocks", $time);
    run_config(1_111, 1_000, 10_000, accesses);
    run_config(6_667, 1_000, 10_000, accesses);
    run_config(1_111, 6_667, 10_000, accesses);
    run_config(20_000, 1_000, 10_000, accesses);
    run_config(1_111, 20_000, 10_000, accesses);
    run_config(100_000, 1_000, 10_000, accesses / 2);
    run_config(1_111, 100_000, 10_000, accesses / 2);
    run_config(13_001, 27_003, 10_000, accesses);
    run_config(19_900, 10_100, 10_000, accesses);
    run_config(9_999, 10_001, 10_000, accesses);
    run_config(3_333, 2_500, 7_000, accesses);
    run_config(50_000, 40_000, 33_333, accesses);

    // Random clocks from 1 GHz to 10 MHz
    $display("[%0t ps] phase random clocks", $time);
    for (int i = 0; i < 6; i++) begin
      core_ps = chance(50) ? 1_000 + rnd(9_000) : 10_000 + rnd(90_000);
      dma_ps = chance(50) ? 1_000 + rnd(9_000) : 10_000 + rnd(90_000);
      run_config(core_ps, dma_ps, 10_000, accesses / 2);
    end

    // Domains in reset, at a slow destination clock
    $display("[%0t ps] phase domain resets", $time);
    set_clocks(20_000, 50_000, 10_000);
    domain_reset(CORE, accesses);
    domain_reset(DMA, accesses);
    clear_figures();
    random_traffic(accesses, 1'b0, 1'b0);
    report_figures("after the resets");

    $display("[%0t ps] phase reset storm", $time);
    set_clocks(6_667, 1_000, 10_000);
    reset_storm(accesses * 2, 1'b0);
    set_clocks(100_000, 20_000, 10_000);
    reset_storm(accesses, 1'b0);
    set_clocks(6_667, 1_000, 10_000);
    reset_storm(accesses * 2, 1'b1);
    set_clocks(100_000, 20_000, 10_000);
    reset_storm(accesses, 1'b1);

    $display("[%0t ps] phase reset pulses", $time);
    set_clocks(20_000, 20_000, 10_000);
    pulse_sweep(CORE);
    pulse_sweep(DMA);
    set_clocks(1_111, 1_000, 10_000);
    pulse_sweep(CORE);
    pulse_sweep(DMA);
    checked_access(1'b1, REG_PAGE_RESERVE, 32'h0000_0011, 1'b0);
    clear_figures();
    random_traffic(accesses, 1'b0, 1'b0);
    report_figures("after the storm");

    $display("[%0t ps] phase counter carries", $time);
    set_clocks(1_111, 1_000, 10_000);
    counter_carries();

    $display("[%0t ps] %0d accesses around resets had the round trip in their bound, least slack %0d cycles", $time,
             reset_bounds, reset_slack);
    $display("[%0t ps] %0d accesses, %0d failures", $time, access_total, failures);
    if (failures == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $display("FAIL");
      $fatal(1, "register bench failed");
    end
  end

endmodule
