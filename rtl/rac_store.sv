// Store stream into the payload banks

module rac_store (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        back_adv,
  input  logic        stage5_valid,
  input  logic        stage5_first,
  input  logic        stage5_last,
  input  logic [5:0]  stage5_index,
  input  logic        stage6_valid,
  input  logic        stage6_first,
  input  logic        stage6_last,
  input  logic [5:0]  stage6_index,
  input  logic [31:0] stage6_keep,

  input  logic        segment_store,
  input  logic        segment_in_order,
  input  logic [31:0] segment_seq,
  input  logic        segment_abort,
  input  logic        issue_busy,

  // page manager
  input  logic [5:0]  next_free,
  input  logic        can_alloc,
  input  logic        page_ready,
  input  logic        page_ready_d,
  output logic        alloc,
  output logic        link_we,
  output logic [5:0]  link_addr,
  output logic [5:0]  link_data,
  output logic        record_we,
  output logic [5:0]  record_addr,
  output logic [26:0] record_data,
  output logic        chain_free,
  output logic [5:0]  chain_head,
  output logic [5:0]  chain_tail,

  // pages of the segment for its merge
  output logic [5:0]  segment_head,
  output logic [5:0]  segment_tail,
  output logic        segment_page_fail,

  // bank write, data from stage 7
  output logic        bank_we,
  output logic        bank_select,
  output logic [7:0]  bank_row,

  // page being filled, for a drain that follows the store
  output logic        fill_open,
  output logic        fill_full,
  output logic [5:0]  fill_page,
  output logic        segment_push,

  // hold the back for the next cycle
  input  logic        queue_full_d,
  output logic        store_hold_d
);

  logic       head_valid_q;
  logic [5:0] head_q;
  logic [5:0] page_q;
  logic       start_bank_q;
  logic       fail_q;
  logic       next_bank_q;
  logic       end_q;
  logic       fill_open_q;
  logic       fill_full_q;
  logic       held_q;
  logic       held_odd_q;
  logic       hold_need;

  logic       store_beat;
  logic       page_start;
  logic       fail_before;
  logic       take;
  logic       write_beat;
  logic [5:0] page;
  logic [5:0] last_bytes;
  logic       page_there;
  logic       next_valid;
  logic       next_first;
  logic       next_start;
  logic       next_in_order;

  // An in-order beat takes any free page; an out-of-order one only above the reserve
  assign store_beat = stage6_valid & segment_store;
  assign page_start = stage6_index[2:0] == 3'd0;
  assign fail_before = ~stage6_first & fail_q;
  assign page_there = segment_in_order ? page_ready : can_alloc;
  assign take = store_beat & page_start & ~fail_before & page_there;
  assign write_beat = store_beat & ~fail_before & (~page_start | page_there);
  assign page = page_start ? next_free : page_q;

  always_comb begin
    last_bytes = 6'd0;
    for (int lane = 0; lane < 32; lane++) begin
      if (stage6_keep[lane]) last_bytes = 6'(lane + 1);
    end
  end

  // Allocate a page at the first beat of each page
  assign alloc = back_adv & take;
  assign link_we = back_adv & take & ~stage6_first;
  assign link_addr = page_q;
  assign link_data = next_free;

  // Write the record with every beat, so its count follows the last one
  assign record_we = back_adv & write_beat;
  assign record_addr = page;
  assign record_data = {stage6_last,
                        page_start ? next_bank_q : start_bank_q,
                        9'({stage6_index[2:0], 5'd0}) + 9'(last_bytes),
                        segment_seq[15:0] + {5'd0, stage6_index[5:3], 8'd0}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      fail_q <= 1'b0;
      next_bank_q <= 1'b0;
    end else if (back_adv && store_beat) begin
      if (stage6_first) begin
        head_valid_q <= take;
      end
      fail_q <= fail_before | (page_start & ~page_there & ~segment_in_order);
      if (write_beat) begin
        next_bank_q <= ~next_bank_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (back_adv && take) begin
      page_q <= next_free;
      start_bank_q <= next_bank_q;
      if (stage6_first) begin
        head_q <= next_free;
      end
    end
  end

  // Register the bank write for the beat entering stage 7
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_we <= 1'b0;
    end else begin
      bank_we <= back_adv & write_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (back_adv && write_beat) begin
      bank_select <= next_bank_q;
      bank_row <= {page, stage6_index[2:1]};
    end
  end

  // Track the page being filled; its last record write makes it complete
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_open_q <= 1'b0;
      fill_full_q <= 1'b0;
    end else if (back_adv && write_beat) begin
      fill_open_q <= ~stage6_last;
      fill_full_q <= stage6_index[2:0] == 3'd7;
    end
  end

  assign fill_open = fill_open_q;
  assign fill_full = fill_full_q;
  assign fill_page = page_q;

  // Queue the drain of a stored in-order segment with its first beat
  assign segment_push = back_adv & stage6_valid & stage6_first & segment_in_order;

  // Hold the back if the beat due in stage 6 is in order and finds no page or no queue entry.
  // A header still being classified counts as in order whenever a drain is busy.
  assign next_valid = back_adv ? stage5_valid : stage6_valid;
  assign next_first = back_adv ? stage5_first : stage6_first;
  assign next_start = back_adv ? (stage5_index[2:0] == 3'd0) : page_start;
  assign next_in_order = (back_adv & stage5_first) ? issue_busy : segment_in_order;
  assign hold_need = next_valid & next_in_order & ((next_start & ~page_ready_d) | (next_first & queue_full_d));

  // Stretch every hold to an even number of cycles, so that the store's bank alternation keeps its
  // phase against a drain that reads on. An odd gap would put both streams on one bank, and each
  // such clash costs the drain a cycle, which keeps the queue full and the holds coming.
  assign store_hold_d = hold_need | (held_q & held_odd_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_q <= 1'b0;
      held_odd_q <= 1'b0;
    end else begin
      held_q <= store_hold_d;
      held_odd_q <= store_hold_d & ~(held_q & held_odd_q);
    end
  end

  // Free a dropped segment's chain once its last beat is in stage 7
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_q <= 1'b0;
    end else begin
      end_q <= back_adv & store_beat & stage6_last;
    end
  end

  assign chain_free = end_q & head_valid_q & (segment_abort | fail_q);
  assign chain_head = head_q;
  assign chain_tail = page_q;

  // Tell the merge where the segment's chain starts and ends
  assign segment_head = (stage6_valid & stage6_first) ? next_free : head_q;
  assign segment_tail = ((stage6_valid & page_start) | (stage5_valid & stage5_last & ~stage5_first & (stage5_index[2:0] == 3'd0))) ? next_free : page_q;
  assign segment_page_fail = (stage6_valid & (stage6_first ? 1'b0 : fail_q))
                           | (stage6_valid & page_start & ~can_alloc)
                           | (~stage6_valid & fail_q)
                           | (stage5_valid & stage5_last & ~stage5_first & (stage5_index[2:0] == 3'd0) & ~can_alloc);

  // Hold the checks off until a reset has acted, and for one cycle after it.
  // The flags start cleared in simulation alone, so that a random start of
  // rst_n is never judged. Only the assertions read them, so synthesis drops them.
  logic check_reset_seen;
  logic check_enable;

  initial begin
    check_reset_seen = 1'b0;
    check_enable = 1'b0;
  end

  always_ff @(posedge clk) begin
    check_reset_seen <= check_reset_seen | ~rst_n;
    check_enable <= check_reset_seen & rst_n;
  end

  // A stored in-order beat moves on only with a page
  a_in_order_page: assert property (@(posedge clk) disable iff (!rst_n || !check_enable)
    back_adv && store_beat && segment_in_order && page_start |-> page_ready);

endmodule
