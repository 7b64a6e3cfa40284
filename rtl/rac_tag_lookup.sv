// Four-way tag lookup

module rac_tag_lookup #(
  parameter int INFLIGHT = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,

  input  logic                    front_adv,
  input  logic [3:0]              stage_header,
  input  logic [15:0]             stage0_conn,
  input  logic [15:0]             stage2_conn,

  // ways with updates in flight
  input  logic [INFLIGHT-1:0]     inflight_valid,
  input  logic [INFLIGHT-1:0][7:0] inflight_index,

  // result of the header in stage 3
  output logic                    stage3_hit,
  output logic                    stage3_drop,
  output logic [7:0]              stage3_index,
  output logic                    miss_hold_d,
  output logic                    miss_pending,
  output logic [1:0]              miss_victim,
  output logic                    miss_victim_valid,
  output logic                    miss_victim_used,
  output logic                    miss_count,

  // miss engine
  input  logic [1:0]              engine_way,
  input  logic                    tag_write,
  input  logic [15:0]             tag_conn,
  input  logic                    miss_resolve,
  input  logic                    miss_abort
);

  import rac_pkg::*;

  logic [63:0][3:0] valid_q;
  logic [63:0][2:0] lru_q;
  logic [5:0]       set1_q;
  logic [5:0]       set2_q;
  logic [3:0][15:0] tag_q;
  logic             hit3_q;
  logic             drop3_q;
  logic [1:0]       way3_q;
  logic [5:0]       set3_q;
  logic [1:0]       victim3_q;
  logic             victim_ok3_q;
  logic             touch_q;
  logic [5:0]       touch_set_q;
  logic [1:0]       touch_way_q;

  logic [3:0]       hit_way;
  logic             hit2;
  logic [1:0]       hit_index;
  logic [3:0]       busy2;
  logic [3:0]       busy3;
  logic [1:0]       victim2;
  logic             victim_ok2;
  logic [1:0]       victim_fallback;
  logic             victim_fallback_ok;
  logic             header2_moves;

  logic [3:0]       macro_ce;
  logic             macro_we;
  logic [5:0]       macro_addr;
  logic [20:0]      macro_wdata;
  logic [3:0][20:0] macro_rdata;
  logic [3:0]       macro_clk;

  // register gates
  logic             tag_enable;
  logic             tag_clk;
  logic             valid_enable;
  logic             valid_clk;

  // Choose a victim: an invalid way first, then the tree pseudo-LRU, never a busy way
  function automatic logic [2:0] choose_victim(input logic [3:0] valid, input logic [2:0] lru, input logic [3:0] busy);
    logic [3:0] free_invalid;
    logic       left_ok;
    logic       right_ok;
    logic       go_right;
    logic [1:0] way;
    free_invalid = ~valid & ~busy;
    left_ok = ~busy[0] | ~busy[1];
    right_ok = ~busy[2] | ~busy[3];
    if (free_invalid[0]) begin
      way = 2'd0;
    end else if (free_invalid[1]) begin
      way = 2'd1;
    end else if (free_invalid[2]) begin
      way = 2'd2;
    end else if (free_invalid[3]) begin
      way = 2'd3;
    end else begin
      go_right = lru[0] ? right_ok : ~left_ok;
      if (go_right) begin
        way = (lru[2] ? ~busy[3] : busy[2]) ? 2'd3 : 2'd2;
      end else begin
        way = (lru[1] ? ~busy[1] : busy[0]) ? 2'd1 : 2'd0;
      end
    end
    return {~&busy, way};
  endfunction

  // Point the tree away from the way just used
  function automatic logic [2:0] touch_lru(input logic [2:0] lru, input logic [1:0] way);
    logic [2:0] next;
    next = lru;
    next[0] = ~way[1];
    if (way[1]) begin
      next[2] = ~way[0];
    end else begin
      next[1] = ~way[0];
    end
    return next;
  endfunction

  // Read the tags, or read again while the front holds.
  // Each macro's clock gate opens on its ce alone, so a macro sees exactly the
  // edges of its own accesses. Every term of ce is a register output.
  always_comb begin
    macro_we = 1'b0;
    macro_wdata = {5'd0, tag_conn};
    if (tag_write) begin
      macro_ce = 4'b0001 << engine_way;
      macro_we = 1'b1;
      macro_addr = set3_q;
    end else if (front_adv) begin
      macro_ce = {4{stage_header[0]}};
      macro_addr = conn_set(stage0_conn);
    end else begin
      macro_ce = {4{stage_header[1]}};
      macro_addr = set1_q;
    end
  end

  for (genvar w = 0; w < 4; w++) begin : g_way
    rac_clock_gate u_gate (
      .clk         (clk),
      .enable      (macro_ce[w]),
      .test_enable (test_enable),
      .gated_clk   (macro_clk[w])
    );

    rac_sram_64x21 u_tag (
      .clk   (macro_clk[w]),
      .ce    (macro_ce[w]),
      .we    (macro_we),
      .addr  (macro_addr),
      .wdata (macro_wdata),
      .rdata (macro_rdata[w])
    );
  end

  // Register the set and the tags
  always_ff @(posedge clk) begin
    if (front_adv) begin
      set1_q <= conn_set(stage0_conn);
      set2_q <= set1_q;
      set3_q <= set2_q;
    end
  end

  assign tag_enable = (front_adv & stage_header[1]) | ~rst_n;

  rac_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (tag_enable),
    .test_enable (test_enable),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    if (front_adv && stage_header[1]) begin
      for (int w = 0; w < 4; w++) begin
        tag_q[w] <= macro_rdata[w][15:0];
      end
    end
  end

  // Compare, mask busy ways and choose the victim
  always_comb begin
    busy2 = '0;
    busy3 = '0;
    for (int i = 0; i < INFLIGHT; i++) begin
      if (inflight_valid[i] && inflight_index[i][7:2] == set2_q) busy2[inflight_index[i][1:0]] = 1'b1;
      if (inflight_valid[i] && inflight_index[i][7:2] == set3_q) busy3[inflight_index[i][1:0]] = 1'b1;
    end
    for (int w = 0; w < 4; w++) begin
      hit_way[w] = valid_q[set2_q][w] & (tag_q[w] == stage2_conn);
    end
  end

  assign hit2 = |hit_way;
  assign hit_index = {hit_way[3] | hit_way[2], hit_way[3] | hit_way[1]};
  assign {victim_ok2, victim2} = choose_victim(valid_q[set2_q], lru_q[set2_q], busy2);
  assign {victim_fallback_ok, victim_fallback} = choose_victim(valid_q[set3_q], lru_q[set3_q], busy3);
  assign header2_moves = front_adv & stage_header[2];

  // Register the lookup result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit3_q <= 1'b0;
      drop3_q <= 1'b0;
    end else if (header2_moves) begin
      hit3_q <= hit2;
      drop3_q <= 1'b0;
    end else if (miss_resolve) begin
      hit3_q <= 1'b1;
    end else if (miss_abort) begin
      drop3_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (header2_moves) begin
      way3_q <= hit_index;
      victim3_q <= victim2;
      victim_ok3_q <= victim_ok2;
    end else if (miss_resolve) begin
      way3_q <= engine_way;
    end
  end

  // Register a hit's LRU update; the next header reaches stage 2 two advances later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      touch_q <= 1'b0;
    end else begin
      touch_q <= header2_moves & hit2;
    end
  end

  always_ff @(posedge clk) begin
    if (header2_moves) begin
      touch_set_q <= set2_q;
      touch_way_q <= hit_index;
    end
  end

  // Update valid and LRU bits; nothing else changes them, so their gate covers every load
  assign valid_enable = touch_q | tag_write | miss_abort | ~rst_n;

  rac_clock_gate u_valid_gate (
    .clk         (clk),
    .enable      (valid_enable),
    .test_enable (test_enable),
    .gated_clk   (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      lru_q <= '0;
    end else if (touch_q) begin
      lru_q[touch_set_q] <= touch_lru(lru_q[touch_set_q], touch_way_q);
    end else if (tag_write) begin
      valid_q[set3_q][engine_way] <= 1'b1;
      lru_q[set3_q] <= touch_lru(lru_q[set3_q], engine_way);
    end else if (miss_abort) begin
      valid_q[set3_q][engine_way] <= 1'b0;
    end
  end

  // Hold the front from the cycle a miss reaches stage 3 until the engine ends it
  assign miss_pending = stage_header[3] & ~hit3_q & ~drop3_q;
  assign miss_hold_d = (header2_moves & ~hit2) | (miss_pending & ~miss_resolve & ~miss_abort);
  assign miss_count = header2_moves & ~hit2;

  assign miss_victim = victim_ok3_q ? victim3_q : victim_fallback;
  assign miss_victim_valid = victim_ok3_q | victim_fallback_ok;
  assign miss_victim_used = valid_q[set3_q][miss_victim];

  assign stage3_hit = hit3_q;
  assign stage3_drop = drop3_q;
  assign stage3_index = {set3_q, way3_q};

  // Hold the checks off until a reset has acted.
  // The flag starts cleared in simulation alone, so that a random start of
  // rst_n is never judged. Only the assertions read it, so synthesis drops it.
  logic check_reset_seen;

  initial begin
    check_reset_seen = 1'b0;
  end

  always_ff @(posedge clk) begin
    check_reset_seen <= check_reset_seen | ~rst_n;
  end

  // Every gate is open for each load behind it, and for the whole reset
  a_tag_gate: assert property (@(posedge clk) disable iff (!check_reset_seen)
    front_adv && stage_header[1] || !rst_n |-> tag_enable);
  a_tag_read: assert property (@(posedge clk) disable iff (!rst_n || !check_reset_seen)
    front_adv && stage_header[1] |-> $past(macro_ce == 4'b1111 && !macro_we));
  a_valid_gate: assert property (@(posedge clk) disable iff (!check_reset_seen)
    touch_q || tag_write || miss_abort || !rst_n |-> valid_enable);

endmodule
