// Spill and fill engine, core half

module rac_spill_fill_core #(
  parameter int NUM_RANGES = rac_pkg::NUM_RANGES
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,
  input  logic                  dma_reset,

  // miss held in stage 3
  input  logic                  miss_pending,
  input  logic [7:0]            miss_index,
  input  logic [15:0]           miss_conn,
  input  logic [1:0]            miss_victim,
  input  logic                  miss_victim_valid,
  input  logic                  miss_victim_used,
  input  logic                  back_idle,

  // tag lookup
  output logic [1:0]            engine_way,
  output logic                  tag_write,
  output logic [15:0]           tag_conn,
  output logic                  miss_resolve,
  output logic                  miss_abort,

  // descriptor macros
  output logic                  desc_ce,
  output logic                  desc_we,
  output logic [7:0]            desc_addr,
  output logic [255:0]          desc_wdata,
  input  logic [255:0]          desc_rdata,

  // page manager
  input  logic [6:0]            page_reserve,
  input  logic [6:0]            free_count,
  input  logic [5:0]            next_free,
  output logic                  alloc,
  output logic                  link_we,
  output logic [5:0]            link_addr,
  output logic [5:0]            link_data,
  output logic                  record_we,
  output logic [5:0]            record_addr,
  output logic [26:0]           record_data,
  output logic [5:0]            walk_page,
  input  logic [5:0]            walk_link,
  input  logic [26:0]           walk_record,
  output logic                  free_page,
  output logic [5:0]            free_addr,
  output logic                  chain_free,
  output logic [5:0]            chain_head,
  output logic [5:0]            chain_tail,
  input  logic                  chain_busy,

  // payload banks
  output logic                  engine_active,
  output logic                  payload_ce,
  output logic                  payload_we,
  output logic [1:0]            payload_macro,
  output logic [7:0]            payload_row,
  output logic [127:0]          payload_wdata,
  input  logic [1:0][255:0]     bank_rdata,

  // spill FIFO write side
  output logic                  spill_valid,
  input  logic                  spill_ready,
  output logic [127:0]          spill_data,

  // fill FIFO read side
  input  logic                  fill_valid,
  output logic                  fill_ready,
  input  logic [127:0]          fill_data,

  output logic                  count_spill,
  output logic [3:0]            count_lost
);

  import rac_pkg::*;

  localparam int NR = NUM_RANGES;

  // message tags
  localparam logic [1:0] KIND_PAGE = 2'd0;
  localparam logic [1:0] KIND_RECORDS = 2'd1;
  localparam logic [1:0] KIND_DESC = 2'd2;

  typedef enum logic [4:0] {
    FG_IDLE,
    FG_WAIT,
    FG_VICTIM_READ,
    FG_VICTIM_CAPTURE,
    FG_SPILL_GUARD,
    FG_SPILL_RANGE,
    FG_SPILL_HEADER,
    FG_SPILL_DATA,
    FG_RECORD_HEADER,
    FG_RECORD_DATA,
    FG_SPILL_END,
    FG_FILL_REQUEST,
    FG_FILL_DESC,
    FG_FILL_ALLOC,
    FG_RECORD_REQUEST,
    FG_RECORD_RECEIVE,
    FG_PAGES,
    FG_DISCARD,
    FG_BUILD,
    FG_FINISH,
    FG_TAG_WRITE,
    FG_RESOLVE,
    FG_FAIL
  } fg_state_t;

  typedef enum logic [2:0] {
    TR_IDLE,
    TR_ACKS,
    TR_SEND,
    TR_DESC_ACK,
    TR_RESET
  } tr_state_t;

  fg_state_t fg_state_q;
  logic      active_q;
  logic      fill_walk_q;
  logic [255:0] chip_desc_q;
  tr_state_t tr_state_q;

  // miss being served
  logic [5:0]  set_q;
  logic [1:0]  way_q;
  logic [15:0] conn_q;

  // spilled connection
  logic [15:0]         sp_conn_q;
  logic [31:0]         sp_expected_q;
  logic                sp_known_q;
  range_t [NR-1:0]     sp_range_q;
  logic [NR-1:0][5:0]  sp_first_q;
  logic [NR-1:0][5:0]  sp_count_q;
  logic [NR-1:0]       sp_lost_q;
  logic [NR-1:0]       sp_counted_q;
  logic [6:0]          issued_q;
  logic [6:0]          acked_q;
  logic                data_done_q;
  logic [1:0]          tries_q;
  logic [1:0]          send_index_q;
  logic                guard_q;
  logic                guard_failed_q;

  // spill walk
  logic [2:0]  walk_range_q;
  logic [5:0]  walk_page_q;
  logic [5:0]  walk_left_q;
  logic [6:0]  slot_q;
  logic        read_busy_q;
  logic [3:0]  read_word_q;
  logic [1:0]  read_macro_q;
  logic [3:0][31:0] record_word_q;
  logic [1:0]  record_sub_q;
  logic [1:0]  receive_sub_q;
  logic        record_full_q;
  logic [4:0]  word_count_q;

  // fill
  logic [255:0]        host_q;
  logic [NR-1:0]       kept_q;
  logic [NR-1:0]       fill_lost_q;
  logic [NR-1:0][5:0]  kept_head_q;
  logic [NR-1:0][5:0]  kept_tail_q;
  logic [2:0]          fill_range_q;
  logic [5:0]          fill_left_q;
  logic [5:0]          fill_prev_q;
  logic [15:0]         fill_stop_q;
  logic [5:0]          fill_slot_q;
  logic [6:0]          total_q;
  logic [6:0]          received_q;
  logic [2:0]          request_range_q;
  logic [5:0]          request_page_q;
  logic [5:0]          request_done_q;
  logic                requests_done_q;

  // receiver
  logic         rx_valid_q;
  logic [127:0] rx_word_q;
  logic [3:0][31:0] rx_word_records;
  logic         ahead_valid_q;
  logic [127:0] ahead_word_q;
  logic         rx_fill;
  logic         rx_in_message_q;
  logic [3:0]   rx_type_q;
  logic [3:0]   rx_tag_q;
  logic [5:0]   rx_page_q;
  logic [4:0]   rx_left_q;
  logic [3:0]   rx_index_q;
  logic         rx_header;
  logic         rx_data;
  logic         rx_status;
  logic         rx_take;
  logic         rx_records;
  logic         rx_done;
  logic [3:0]   rx_done_tag;
  logic [1:0]   rx_done_resp;

  // sender
  logic         out_valid_q;
  logic [127:0] out_data_q;
  logic         out_free;
  logic         fg_open_q;
  logic         bg_open_q;
  logic         bg_start;
  logic         bg_push;
  logic [127:0] bg_word;
  logic         fg_push_ok;
  logic         fg_push;
  logic [127:0] fg_word;

  logic         miss_start;
  logic [255:0] spill_desc;
  logic [255:0] spill_desc_q;
  logic [255:0] guard_desc;
  logic         victim_stored;
  logic [255:0] chip_desc;
  logic [NR-1:0] lost_now;
  logic [2:0]   lost_new_count;
  logic         fg_lost;
  logic         issue_write;
  logic         acks_complete;

  logic [15:0]  host_length;
  logic [5:0]   host_count;
  logic [5:0]   host_first;
  logic [15:0]  host_offset;
  logic [16:0]  host_stop;
  logic [6:0]   host_slot_end;
  logic         conn_match_q;
  logic         range_sound;
  logic         range_keep;
  logic [8:0]   record_count;
  logic         record_bad;
  logic [5:0]   record_slot;
  logic         record_skip;
  logic [1:0]   range_select;
  logic [5:0]   expected_slot;
  logic         spill_range_end;
  logic         read_issue;
  logic [3:0]   read_issue_word;
  logic         record_next_range;
  logic         spill_desc_load;

  // gated data registers
  logic         data_gate_enable;
  logic         data_clk;

  // ------------------------------------------------------------------
  // Gate the clock of the engine's data registers
  // The gate opens while the engine serves a miss, tracks a spill or holds a
  // word of the fill FIFO, and for the whole reset. Each register keeps its
  // own load enable behind it.
  assign data_gate_enable = ~rst_n | (fg_state_q != FG_IDLE) | (tr_state_q != TR_IDLE)
                          | rx_valid_q | ahead_valid_q | fill_valid;

  rac_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_gate_enable),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  // ------------------------------------------------------------------
  // Receive the fill FIFO, one word held at a time

  // A prefetch register in front keeps fill_ready a flop output
  assign fill_ready = ~ahead_valid_q;
  assign rx_fill = ~rx_valid_q | rx_take;

  always_ff @(posedge clk) begin
    if (!rst_n || dma_reset) begin
      rx_valid_q <= 1'b0;
      ahead_valid_q <= 1'b0;
    end else begin
      if (rx_fill) begin
        rx_valid_q <= ahead_valid_q | fill_valid;
      end
      if (ahead_valid_q) begin
        ahead_valid_q <= ~rx_fill;
      end else begin
        ahead_valid_q <= fill_valid & ~rx_fill;
      end
    end
  end

  always_ff @(posedge data_clk) begin
    if (rx_fill) begin
      rx_word_q <= ahead_valid_q ? ahead_word_q : fill_data;
    end
    if (fill_valid && !ahead_valid_q && !rx_fill) begin
      ahead_word_q <= fill_data;
    end
  end

  assign rx_header = rx_valid_q & ~rx_in_message_q;
  assign rx_data = rx_valid_q & rx_in_message_q & (rx_left_q != 5'd0);
  assign rx_status = rx_valid_q & rx_in_message_q & (rx_left_q == 5'd0);
  assign rx_records = rx_tag_q[3:2] == KIND_RECORDS;

  always_ff @(posedge clk) begin
    if (!rst_n || dma_reset) begin
      rx_in_message_q <= 1'b0;
    end else if (rx_take) begin
      if (rx_header) begin
        rx_in_message_q <= (rx_word_q[3:0] == MSG_DESC_DATA) | (rx_word_q[3:0] == MSG_PAGE_DATA);
      end else if (rx_status) begin
        rx_in_message_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rx_take && rx_header) begin
      rx_type_q <= rx_word_q[3:0];
      rx_tag_q <= rx_word_q[37:34];
      rx_page_q <= rx_word_q[31:26];
      rx_left_q <= (rx_word_q[3:0] == MSG_DESC_DATA) ? 5'd2 : 5'd16;
      rx_index_q <= '0;
    end else if (rx_take && rx_data) begin
      rx_left_q <= rx_left_q - 5'd1;
      rx_index_q <= rx_index_q + 4'd1;
    end
  end

  // Take the descriptor words as they come
  always_ff @(posedge data_clk) begin
    if (rx_data && rx_type_q == MSG_DESC_DATA) begin
      if (rx_index_q[0]) begin
        host_q[255:128] <= rx_word_q;
      end else begin
        host_q[127:0] <= rx_word_q;
      end
    end
  end

  assign rx_done = rx_header & (rx_word_q[3:0] == MSG_WRITE_DONE);
  assign rx_done_tag = rx_word_q[37:34];
  assign rx_done_resp = rx_word_q[33:32];

  // Decide which word is taken this cycle
  always_comb begin
    rx_take = 1'b0;
    if (rx_header) begin
      rx_take = 1'b1;
    end else if (rx_data) begin
      if (rx_type_q == MSG_DESC_DATA) begin
        rx_take = 1'b1;
      end else if (rx_records) begin
        rx_take = (fg_state_q != FG_RECORD_RECEIVE) | ((receive_sub_q == 2'd3) & ~record_skip);
      end else begin
        rx_take = 1'b1;
      end
    end else if (rx_status) begin
      rx_take = 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // Send words into the spill FIFO; a message is never interleaved

  assign out_free = ~out_valid_q | spill_ready;
  assign bg_start = (tr_state_q == TR_SEND) & (send_index_q == 2'd0) & ~fg_open_q;
  assign bg_push = out_free & (tr_state_q == TR_SEND) & (bg_start | bg_open_q);
  assign fg_push_ok = out_free & ~bg_open_q & ~bg_start;

  always_comb begin
    case (send_index_q)
      2'd0: bg_word = {90'd0, {KIND_DESC, 1'b0, guard_q}, 2'd0, 6'd0, 6'd0, sp_conn_q, MSG_DESC_WRITE};
      2'd1: bg_word = guard_q ? guard_desc[127:0] : spill_desc_q[127:0];
      default: bg_word = guard_q ? guard_desc[255:128] : spill_desc_q[255:128];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n || dma_reset) begin
      out_valid_q <= 1'b0;
      bg_open_q <= 1'b0;
    end else begin
      if (bg_push || fg_push) begin
        out_valid_q <= 1'b1;
      end else if (spill_ready) begin
        out_valid_q <= 1'b0;
      end
      if (bg_push) begin
        bg_open_q <= send_index_q != 2'd2;
      end
    end
  end

  always_ff @(posedge data_clk) begin
    if (bg_push) begin
      out_data_q <= bg_word;
    end else if (fg_push) begin
      out_data_q <= fg_word;
    end
  end

  assign spill_valid = out_valid_q;
  assign spill_data = out_data_q;

  // ------------------------------------------------------------------
  // Track the spill in flight until its descriptor is written

  always_comb begin
    spill_desc = '0;
    spill_desc[DESC_E +: 32] = sp_expected_q;
    spill_desc[DESC_KNOWN] = sp_known_q;
    spill_desc[DESC_CONN +: 16] = sp_conn_q;
    for (int r = 0; r < NR; r++) begin
      if (sp_range_q[r].used && !sp_lost_q[r] && sp_count_q[r] != 6'd0) begin
        spill_desc[DESC_RANGE + RANGE_BITS*r +: 16] = sp_range_q[r].start - sp_expected_q[15:0];
        spill_desc[DESC_RANGE + RANGE_BITS*r + 16 +: 16] = sp_range_q[r].stop - sp_range_q[r].start;
        spill_desc[DESC_RANGE + RANGE_BITS*r + 32 +: 6] = sp_first_q[r];
        spill_desc[DESC_RANGE + RANGE_BITS*r + 38 +: 6] = sp_count_q[r];
      end
    end
  end

  // Empty descriptor written before the pages
  always_comb begin
    guard_desc = '0;
    guard_desc[DESC_E +: 32] = sp_expected_q;
    guard_desc[DESC_KNOWN] = sp_known_q;
    guard_desc[DESC_CONN +: 16] = sp_conn_q;
  end

  always_comb begin
    victim_stored = 1'b0;
    for (int r = 0; r < NR; r++) begin
      victim_stored = victim_stored | desc_rdata[DESC_RANGE + RANGE_BITS*r + RANGE_USED];
    end
  end

  always_comb begin
    lost_now = '0;
    lost_new_count = '0;
    for (int r = 0; r < NR; r++) begin
      lost_now[r] = sp_range_q[r].used & (sp_lost_q[r] | sp_count_q[r] == 6'd0) & ~sp_counted_q[r];
      lost_new_count = lost_new_count + 3'(lost_now[r]);
    end
  end

  assign issue_write = fg_push & ((fg_state_q == FG_SPILL_HEADER) | (fg_state_q == FG_RECORD_HEADER));
  assign acks_complete = data_done_q & (acked_q == issued_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tr_state_q <= TR_IDLE;
      issued_q <= '0;
      acked_q <= '0;
      send_index_q <= '0;
      tries_q <= '0;
      guard_q <= 1'b0;
      guard_failed_q <= 1'b0;
      sp_lost_q <= '0;
      sp_counted_q <= '0;
    end else if (fg_state_q == FG_VICTIM_CAPTURE) begin
      tr_state_q <= victim_stored ? TR_SEND : TR_ACKS;
      issued_q <= '0;
      acked_q <= '0;
      send_index_q <= '0;
      tries_q <= '0;
      guard_q <= victim_stored;
      guard_failed_q <= 1'b0;
      sp_lost_q <= '0;
      sp_counted_q <= '0;
    end else if (dma_reset && tr_state_q != TR_IDLE) begin
      // Unanswered page or record writes lose every range
      if (!acks_complete && !guard_q) begin
        for (int r = 0; r < NR; r++) begin
          sp_lost_q[r] <= sp_range_q[r].used;
        end
      end
      issued_q <= '0;
      acked_q <= '0;
      send_index_q <= '0;
      tries_q <= '0;
      tr_state_q <= TR_RESET;
    end else begin
      if (issue_write) begin
        issued_q <= issued_q + 7'd1;
      end
      if (rx_done && rx_done_tag[3:2] != KIND_DESC) begin
        acked_q <= acked_q + 7'd1;
        if (rx_done_resp[1]) begin
          for (int r = 0; r < NR; r++) begin
            if (rx_done_tag[3:2] == KIND_RECORDS || rx_done_tag[1:0] == 2'(r)) sp_lost_q[r] <= 1'b1;
          end
        end
      end
      if (fg_state_q == FG_SPILL_HEADER && spill_range_end && fg_lost) begin
        sp_lost_q[walk_range_q[1:0]] <= 1'b1;
      end
      case (tr_state_q)
        TR_ACKS, TR_RESET: begin
          if (guard_q) begin
            tr_state_q <= TR_SEND;
            send_index_q <= '0;
          end else if (acks_complete && !(rx_done && rx_done_tag[3:2] != KIND_DESC)) begin
            tr_state_q <= TR_SEND;
            send_index_q <= '0;
            sp_counted_q <= sp_counted_q | lost_now;
          end
        end
        TR_SEND: begin
          if (bg_push) begin
            send_index_q <= send_index_q + 2'd1;
            if (send_index_q == 2'd2) begin
              tr_state_q <= TR_DESC_ACK;
            end
          end
        end
        TR_DESC_ACK: begin
          if (rx_done && rx_done_tag[3:2] == KIND_DESC) begin
            if (rx_done_resp[1] && tries_q != 2'd2) begin
              tries_q <= tries_q + 2'd1;
              send_index_q <= '0;
              tr_state_q <= TR_SEND;
            end else if (guard_q) begin
              guard_q <= 1'b0;
              guard_failed_q <= rx_done_resp[1];
              tries_q <= '0;
              tr_state_q <= TR_ACKS;
              if (rx_done_resp[1]) begin
                for (int r = 0; r < NR; r++) begin
                  sp_lost_q[r] <= sp_range_q[r].used;
                end
              end
            end else begin
              tr_state_q <= TR_IDLE;
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Copy the descriptor while the spill waits for its answers
  assign spill_desc_load = rst_n & (fg_state_q != FG_VICTIM_CAPTURE) & ~(dma_reset & (tr_state_q != TR_IDLE))
                         & ((tr_state_q == TR_ACKS) | (tr_state_q == TR_RESET));

  always_ff @(posedge data_clk) begin
    if (spill_desc_load) begin
      spill_desc_q <= spill_desc;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_done_q <= 1'b0;
    end else if (fg_state_q == FG_VICTIM_CAPTURE) begin
      data_done_q <= 1'b0;
    end else if (fg_state_q == FG_SPILL_END) begin
      data_done_q <= 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // Serve a miss

  assign range_select = (fg_state_q == FG_PAGES) ? request_range_q[1:0] : fill_range_q[1:0];
  assign host_length = host_q[DESC_RANGE + RANGE_BITS*range_select + 16 +: 16];
  assign host_count = host_q[DESC_RANGE + RANGE_BITS*range_select + 38 +: 6];
  assign host_first = host_q[DESC_RANGE + RANGE_BITS*range_select + 32 +: 6];
  assign host_offset = host_q[DESC_RANGE + RANGE_BITS*range_select +: 16];
  assign host_stop = 17'(host_offset) + 17'(host_length);
  assign host_slot_end = 7'(host_first) + 7'(host_count);

  // Compare the connection ID while the descriptor arrives
  // The compare is registered because conn_q has a large fan-out.
  always_ff @(posedge data_clk) begin
    if (fg_state_q == FG_FILL_DESC) begin
      conn_match_q <= host_q[DESC_CONN +: 16] == conn_q;
    end
  end

  // Refuse a range that the slice could not have written
  // It must start after E and after the end of the range kept before it, end
  // inside the window, and lie in slots above that range's and below slot 63.
  // The record walk and the merge both rely on this order.
  assign range_sound = conn_match_q & (host_offset > fill_stop_q) & ~host_stop[16]
                     & (host_first >= fill_slot_q) & ~host_slot_end[6];
  assign range_keep = (host_length != 16'd0) & (host_count != 6'd0) & range_sound
                    & ({1'b0, free_count} >= {1'b0, page_reserve} + 8'(host_count));

  assign record_slot = {rx_index_q, receive_sub_q};
  assign record_skip = (fill_range_q != 3'(NR)) & ~(kept_q[fill_range_q[1:0]] & (request_done_q != host_count));
  assign expected_slot = host_first + request_done_q;
  assign spill_range_end = walk_page_q == sp_range_q[walk_range_q[1:0]].tail;
  assign fg_lost = dma_reset | (slot_q == 7'd63) | guard_failed_q;

  // Build the descriptor of the filled connection, ranges packed down
  always_comb begin
    int slot;
    chip_desc = '0;
    chip_desc[DESC_E +: 32] = host_q[DESC_E +: 32];
    chip_desc[DESC_KNOWN] = host_q[DESC_KNOWN] & conn_match_q;
    chip_desc[DESC_CONN +: 16] = conn_q;
    slot = 0;
    for (int r = 0; r < NR; r++) begin
      if (host_q[DESC_KNOWN] && kept_q[r]) begin
        // Select the slot by comparison, so every part-select base is a
        // constant. A variable base on the left-hand side becomes a negative
        // shift in a netlist read from this RTL, which the simulator gets wrong.
        for (int s = 0; s <= r; s++) begin
          if (slot == s) begin
            chip_desc[DESC_RANGE + RANGE_BITS*s + RANGE_START +: 16] = host_q[DESC_E +: 16] + host_q[DESC_RANGE + RANGE_BITS*r +: 16];
            chip_desc[DESC_RANGE + RANGE_BITS*s + RANGE_END +: 16] = host_q[DESC_E +: 16] + host_q[DESC_RANGE + RANGE_BITS*r +: 16]
                                                                   + host_q[DESC_RANGE + RANGE_BITS*r + 16 +: 16];
            chip_desc[DESC_RANGE + RANGE_BITS*s + RANGE_HEAD +: 6] = kept_head_q[r];
            chip_desc[DESC_RANGE + RANGE_BITS*s + RANGE_TAIL +: 6] = kept_tail_q[r];
            chip_desc[DESC_RANGE + RANGE_BITS*s + RANGE_USED] = 1'b1;
          end
        end
        slot = slot + 1;
      end
    end
  end

  // Read the victim's pages one 128-bit word a cycle
  assign read_issue_word = read_busy_q ? read_word_q + 4'd1 : 4'd0;

  always_comb begin
    fg_push = 1'b0;
    fg_word = '0;
    read_issue = 1'b0;
    case (fg_state_q)
      FG_SPILL_HEADER: begin
        fg_push = fg_push_ok & ~fg_lost & ~chain_busy;
        fg_word = {90'd0, {KIND_PAGE, walk_range_q[1:0]}, 2'd0, 6'd0, slot_q[5:0], sp_conn_q, MSG_PAGE_WRITE};
      end
      FG_SPILL_DATA: begin
        fg_push = fg_push_ok & read_busy_q;
        fg_word = bank_rdata[read_macro_q[1]][128*read_macro_q[0] +: 128];
        read_issue = ~read_busy_q | (fg_push_ok & read_word_q != 4'd15);
      end
      FG_RECORD_HEADER: begin
        fg_push = fg_push_ok;
        fg_word = {90'd0, {KIND_RECORDS, 2'd0}, 2'd0, 6'd0, RECORD_SLOT, sp_conn_q, MSG_PAGE_WRITE};
      end
      FG_RECORD_DATA: begin
        fg_push = fg_push_ok & record_full_q;
        fg_word = record_word_q;
      end
      FG_FILL_REQUEST: begin
        fg_push = fg_push_ok;
        fg_word = {90'd0, {KIND_DESC, 2'd0}, 2'd0, 6'd0, 6'd0, conn_q, MSG_DESC_READ};
      end
      FG_RECORD_REQUEST: begin
        fg_push = fg_push_ok;
        fg_word = {90'd0, {KIND_RECORDS, 2'd0}, 2'd0, 6'd0, RECORD_SLOT, conn_q, MSG_PAGE_READ};
      end
      FG_PAGES: begin
        fg_push = fg_push_ok & ~requests_done_q & (request_range_q != 3'(NR)) & kept_q[request_range_q[1:0]] & (request_done_q != host_count);
        fg_word = {90'd0, {KIND_PAGE, request_range_q[1:0]}, 2'd0, request_page_q, host_first + request_done_q, conn_q, MSG_PAGE_READ};
      end
      default: begin
      end
    endcase
  end

  // Start a miss only while the crossing runs. After a reset of either fast
  // domain the crossing is held for some cycles, and a spill or fill begun then
  // would be cut as if the dma reset had come during it.
  assign miss_start = back_idle & miss_victim_valid & ~dma_reset
                    & (tr_state_q == TR_IDLE || (!miss_victim_used && miss_conn != sp_conn_q));

  // Own the macros and the page manager from the cycle after the back is found idle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
    end else if (fg_state_q == FG_WAIT) begin
      active_q <= miss_start;
    end else if (fg_state_q == FG_RESOLVE || (fg_state_q == FG_FAIL && fill_range_q == 3'(NR))) begin
      active_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fg_state_q <= FG_IDLE;
      fg_open_q <= 1'b0;
    end else begin
      if (dma_reset) begin
        fg_open_q <= 1'b0;
      end else if (fg_push) begin
        fg_open_q <= (fg_state_q == FG_SPILL_HEADER) | (fg_state_q == FG_RECORD_HEADER)
                   | ((fg_state_q == FG_SPILL_DATA) & (read_word_q != 4'd15))
                   | ((fg_state_q == FG_RECORD_DATA) & (word_count_q != 5'd15));
      end
      case (fg_state_q)
        FG_IDLE: begin
          if (miss_pending) fg_state_q <= FG_WAIT;
        end
        FG_WAIT: begin
          if (miss_start) begin
            fg_state_q <= miss_victim_used ? FG_VICTIM_READ : FG_FILL_REQUEST;
          end
        end
        FG_VICTIM_READ: fg_state_q <= FG_VICTIM_CAPTURE;
        // Write no page slot before the host holds the victim with every range empty.
        // A core reset can then cut the spill anywhere without leaving a host
        // descriptor that names slots being overwritten.
        FG_VICTIM_CAPTURE: fg_state_q <= victim_stored ? FG_SPILL_GUARD : FG_SPILL_RANGE;
        FG_SPILL_GUARD: begin
          if (!guard_q) begin
            fg_state_q <= FG_SPILL_RANGE;
          end
        end
        FG_SPILL_RANGE: begin
          if (walk_range_q == 3'(NR)) begin
            fg_state_q <= (slot_q != 7'd0 && !dma_reset) ? FG_RECORD_HEADER : FG_SPILL_END;
          end else if (sp_range_q[walk_range_q[1:0]].used) begin
            fg_state_q <= FG_SPILL_HEADER;
          end
        end
        FG_SPILL_HEADER: begin
          if (fg_lost && !chain_busy) begin
            fg_state_q <= FG_SPILL_RANGE;
          end else if (fg_push) begin
            fg_state_q <= FG_SPILL_DATA;
          end
        end
        FG_SPILL_DATA: begin
          if (dma_reset) begin
            fg_state_q <= FG_SPILL_HEADER;
          end else if (fg_push && read_word_q == 4'd15) begin
            fg_state_q <= spill_range_end ? FG_SPILL_RANGE : FG_SPILL_HEADER;
          end
        end
        FG_RECORD_HEADER: begin
          if (dma_reset) begin
            fg_state_q <= FG_SPILL_END;
          end else if (fg_push) begin
            fg_state_q <= FG_RECORD_DATA;
          end
        end
        FG_RECORD_DATA: begin
          if (dma_reset || (fg_push && word_count_q == 5'd15)) begin
            fg_state_q <= FG_SPILL_END;
          end
        end
        FG_SPILL_END: fg_state_q <= FG_FILL_REQUEST;
        // A request not yet sent waits out a dma reset, since no fill is pending
        FG_FILL_REQUEST: begin
          if (fg_push && !dma_reset) begin
            fg_state_q <= FG_FILL_DESC;
          end
        end
        FG_FILL_DESC: begin
          if (dma_reset) begin
            fg_state_q <= FG_FAIL;
          end else if (rx_status && rx_type_q == MSG_DESC_DATA) begin
            if (rx_word_q[33]) begin
              fg_state_q <= FG_FAIL;
            end else if (!host_q[DESC_KNOWN]) begin
              fg_state_q <= FG_BUILD;
            end else begin
              fg_state_q <= FG_FILL_ALLOC;
            end
          end
        end
        FG_FILL_ALLOC: begin
          if (fill_range_q == 3'(NR)) begin
            fg_state_q <= (kept_q != '0) ? FG_RECORD_REQUEST : FG_BUILD;
          end
        end
        FG_RECORD_REQUEST: begin
          if (dma_reset) begin
            fg_state_q <= FG_FAIL;
          end else if (fg_push) begin
            fg_state_q <= FG_RECORD_RECEIVE;
          end
        end
        FG_RECORD_RECEIVE: begin
          if (dma_reset) begin
            fg_state_q <= FG_FAIL;
          end else if (rx_status && rx_type_q == MSG_PAGE_DATA) begin
            fg_state_q <= rx_word_q[33] ? FG_DISCARD : FG_PAGES;
          end
        end
        FG_PAGES: begin
          if (dma_reset) begin
            fg_state_q <= FG_FAIL;
          end else if (requests_done_q && received_q == total_q) begin
            fg_state_q <= FG_DISCARD;
          end
        end
        FG_DISCARD: begin
          if (fill_range_q == 3'(NR)) begin
            fg_state_q <= FG_BUILD;
          end
        end
        FG_BUILD: fg_state_q <= FG_FINISH;
        FG_FINISH: fg_state_q <= FG_TAG_WRITE;
        FG_TAG_WRITE: fg_state_q <= FG_RESOLVE;
        FG_RESOLVE: fg_state_q <= FG_IDLE;
        FG_FAIL: begin
          if (fill_range_q == 3'(NR)) begin
            fg_state_q <= FG_IDLE;
          end
        end
        default: fg_state_q <= FG_IDLE;
      endcase
    end
  end

  // Latch the miss and its victim
  always_ff @(posedge data_clk) begin
    if (fg_state_q == FG_WAIT) begin
      set_q <= miss_index[7:2];
      way_q <= miss_victim;
      conn_q <= miss_conn;
    end
  end

  // Take the victim's descriptor into the spill context
  always_ff @(posedge data_clk) begin
    if (fg_state_q == FG_VICTIM_CAPTURE) begin
      sp_conn_q <= desc_rdata[DESC_CONN +: 16];
      sp_expected_q <= desc_rdata[DESC_E +: 32];
      sp_known_q <= desc_rdata[DESC_KNOWN];
      for (int r = 0; r < NR; r++) begin
        sp_range_q[r] <= range_t'(desc_rdata[DESC_RANGE + RANGE_BITS*r +: $bits(range_t)]);
      end
    end
  end

  // Walk the victim's chains and write each page out
  assign record_next_range = (walk_left_q == 6'd0) & (walk_range_q != 3'(NR - 1)) & ({word_count_q[3:0], record_sub_q} < slot_q[5:0]);

  always_ff @(posedge clk) begin
    if (fg_state_q == FG_VICTIM_CAPTURE) begin
      walk_range_q <= '0;
      slot_q <= '0;
      read_busy_q <= 1'b0;
    end else begin
      case (fg_state_q)
        FG_SPILL_RANGE: begin
          if (walk_range_q != 3'(NR)) begin
            if (sp_range_q[walk_range_q[1:0]].used) begin
              walk_page_q <= sp_range_q[walk_range_q[1:0]].head;
            end else begin
              walk_range_q <= walk_range_q + 3'd1;
            end
          end
        end
        FG_SPILL_HEADER: begin
          read_busy_q <= 1'b0;
          if (fg_lost && !chain_busy) begin
            walk_range_q <= walk_range_q + 3'd1;
          end
        end
        FG_SPILL_DATA: begin
          if (read_issue) begin
            read_busy_q <= 1'b1;
            read_word_q <= read_issue_word;
            read_macro_q <= {walk_record[25] ^ read_issue_word[1], read_issue_word[0]};
          end else if (fg_push) begin
            read_busy_q <= 1'b0;
          end
          if (fg_push && read_word_q == 4'd15 && !dma_reset) begin
            slot_q <= slot_q + 7'd1;
            if (spill_range_end) begin
              walk_range_q <= walk_range_q + 3'd1;
            end else begin
              walk_page_q <= walk_link;
            end
          end
        end
        FG_RECORD_HEADER: begin
          walk_range_q <= '0;
          walk_page_q <= sp_range_q[0].head;
          walk_left_q <= sp_count_q[0];
          record_sub_q <= '0;
          record_full_q <= 1'b0;
          word_count_q <= '0;
        end
        FG_RECORD_DATA: begin
          if (record_full_q) begin
            if (fg_push) begin
              record_full_q <= 1'b0;
              word_count_q <= word_count_q + 5'd1;
            end
          end else if (record_next_range) begin
            walk_range_q <= walk_range_q + 3'd1;
            walk_page_q <= sp_range_q[2'((32'(walk_range_q[1:0]) + 1) % NR)].head;
            walk_left_q <= sp_count_q[2'((32'(walk_range_q[1:0]) + 1) % NR)];
          end else begin
            if ({word_count_q[3:0], record_sub_q} < slot_q[5:0]) begin
              walk_left_q <= walk_left_q - 6'd1;
              walk_page_q <= walk_link;
            end
            record_sub_q <= record_sub_q + 2'd1;
            record_full_q <= record_sub_q == 2'd3;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Count the spilled pages of each range and gather the records
  always_ff @(posedge data_clk) begin
    if (fg_state_q == FG_VICTIM_CAPTURE) begin
      for (int r = 0; r < NR; r++) begin
        sp_count_q[r] <= '0;
        sp_first_q[r] <= '0;
      end
    end else begin
      case (fg_state_q)
        FG_SPILL_RANGE: begin
          if (walk_range_q != 3'(NR) && sp_range_q[walk_range_q[1:0]].used) begin
            sp_first_q[walk_range_q[1:0]] <= slot_q[5:0];
          end
        end
        FG_SPILL_DATA: begin
          if (fg_push && read_word_q == 4'd15 && !dma_reset) begin
            sp_count_q[walk_range_q[1:0]] <= sp_count_q[walk_range_q[1:0]] + 6'd1;
          end
        end
        FG_RECORD_DATA: begin
          if (!record_full_q && !record_next_range) begin
            if ({word_count_q[3:0], record_sub_q} < slot_q[5:0]) begin
              record_word_q[record_sub_q] <= {7'd0, walk_record[24:16], walk_record[15:0]};
            end else begin
              record_word_q[record_sub_q] <= '0;
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Allocate pages for the ranges that fit above the reserve
  always_ff @(posedge clk) begin
    if (fg_state_q == FG_WAIT || fg_state_q == FG_FILL_DESC || (fg_state_q == FG_RECORD_RECEIVE && dma_reset)) begin
      fill_range_q <= '0;
      fill_left_q <= '0;
      kept_q <= '0;
      fill_lost_q <= '0;
      total_q <= '0;
      fill_stop_q <= '0;
      fill_slot_q <= '0;
    end else begin
      case (fg_state_q)
        FG_FILL_ALLOC: begin
          if (fill_range_q != 3'(NR)) begin
            if (fill_left_q == 6'd0) begin
              if (range_keep) begin
                kept_q[fill_range_q[1:0]] <= 1'b1;
                fill_left_q <= host_count;
                total_q <= total_q + 7'(host_count);
                fill_stop_q <= host_stop[15:0];
                fill_slot_q <= host_slot_end[5:0];
              end else begin
                fill_range_q <= fill_range_q + 3'd1;
              end
            end else begin
              fill_prev_q <= next_free;
              fill_left_q <= fill_left_q - 6'd1;
              if (fill_left_q == 6'd1) begin
                fill_range_q <= fill_range_q + 3'd1;
              end
            end
          end else begin
            fill_range_q <= '0;
          end
        end
        FG_RECORD_RECEIVE: begin
          if (rx_data && rx_records && record_skip) begin
            fill_range_q <= fill_range_q + 3'd1;
          end
          if (record_we && record_bad) begin
            fill_lost_q[fill_range_q[1:0]] <= 1'b1;
          end
          if (rx_status) begin
            fill_range_q <= '0;
            if (rx_word_q[33]) begin
              fill_lost_q <= kept_q;
            end
          end
        end
        FG_PAGES: begin
          if (rx_status && rx_type_q == MSG_PAGE_DATA && rx_word_q[33]) begin
            fill_lost_q[rx_tag_q[1:0]] <= 1'b1;
          end
          if (requests_done_q && received_q == total_q) begin
            fill_range_q <= '0;
          end
        end
        FG_DISCARD, FG_FAIL: begin
          if (fill_range_q != 3'(NR) && !chain_busy) begin
            fill_range_q <= fill_range_q + 3'd1;
            if (kept_q[fill_range_q[1:0]] && (fill_lost_q[fill_range_q[1:0]] || fg_state_q == FG_FAIL)) begin
              kept_q[fill_range_q[1:0]] <= 1'b0;
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Keep the ends of each new chain
  always_ff @(posedge data_clk) begin
    if (alloc) begin
      if (fill_left_q == host_count) begin
        kept_head_q[fill_range_q[1:0]] <= next_free;
      end
      if (fill_left_q == 6'd1) begin
        kept_tail_q[fill_range_q[1:0]] <= next_free;
      end
    end
  end

  // Write the page records as they arrive, walking the new chains in slot order
  always_ff @(posedge clk) begin
    if (fg_state_q == FG_RECORD_REQUEST) begin
      request_range_q <= '0;
      request_page_q <= kept_head_q[0];
      request_done_q <= '0;
      receive_sub_q <= '0;
    end else if (fg_state_q == FG_RECORD_RECEIVE && rx_data && rx_records) begin
      if (record_skip) begin
        request_page_q <= kept_head_q[2'((32'(fill_range_q[1:0]) + 1) % NR)];
        request_done_q <= '0;
      end else begin
        if (fill_range_q != 3'(NR) && record_slot == expected_slot) begin
          request_done_q <= request_done_q + 6'd1;
          request_page_q <= walk_link;
        end
        receive_sub_q <= receive_sub_q + 2'd1;
      end
    end else if (fg_state_q == FG_RECORD_RECEIVE && rx_status) begin
      request_range_q <= '0;
      request_page_q <= kept_head_q[0];
    end else if (fg_state_q == FG_PAGES && fg_push) begin
      if (request_done_q + 6'd1 == host_count) begin
        request_range_q <= request_range_q + 3'd1;
        request_page_q <= kept_head_q[2'((32'(request_range_q[1:0]) + 1) % NR)];
        request_done_q <= '0;
      end else begin
        request_done_q <= request_done_q + 6'd1;
        request_page_q <= walk_link;
      end
    end else if (fg_state_q == FG_PAGES && request_range_q != 3'(NR) && !kept_q[request_range_q[1:0]]) begin
      request_range_q <= request_range_q + 3'd1;
      request_page_q <= kept_head_q[2'((32'(request_range_q[1:0]) + 1) % NR)];
      request_done_q <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (fg_state_q == FG_RECORD_REQUEST) begin
      requests_done_q <= 1'b0;
      received_q <= '0;
    end else if (fg_state_q == FG_PAGES) begin
      if (request_range_q == 3'(NR) || (request_range_q == 3'(NR - 1) && fg_push && request_done_q + 6'd1 == host_count)) begin
        requests_done_q <= 1'b1;
      end
      if (rx_status && rx_type_q == MSG_PAGE_DATA) begin
        received_q <= received_q + 7'd1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Drive the macros and the page manager

  // Walk the new chains while refilling, else the spilled ones
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_walk_q <= 1'b0;
    end else if (fg_state_q == FG_RECORD_REQUEST) begin
      fill_walk_q <= 1'b1;
    end else if (fg_state_q == FG_IDLE) begin
      fill_walk_q <= 1'b0;
    end
  end

  assign walk_page = fill_walk_q ? request_page_q : walk_page_q;

  // descriptor macros
  assign desc_ce = (fg_state_q == FG_VICTIM_READ) | (fg_state_q == FG_FINISH);
  assign desc_we = fg_state_q == FG_FINISH;
  assign desc_addr = {set_q, way_q};
  assign desc_wdata = chip_desc_q;

  always_ff @(posedge data_clk) begin
    if (fg_state_q == FG_BUILD) begin
      chip_desc_q <= chip_desc;
    end
  end

  // allocation and links of the refilled chains
  assign alloc = (fg_state_q == FG_FILL_ALLOC) & (fill_range_q != 3'(NR)) & (fill_left_q != 6'd0);
  assign link_we = alloc & (fill_left_q != host_count);
  assign link_addr = fill_prev_q;
  assign link_data = next_free;

  // records of refilled pages; their packets end at every page
  assign record_we = (fg_state_q == FG_RECORD_RECEIVE) & rx_data & rx_records & (fill_range_q != 3'(NR))
                   & kept_q[fill_range_q[1:0]] & (request_done_q != host_count) & (record_slot == expected_slot);
  assign record_addr = request_page_q;
  assign rx_word_records = rx_word_q;
  assign record_count = rx_word_records[receive_sub_q][24:16];
  assign record_data = {1'b1, 1'b0, record_count, rx_word_records[receive_sub_q][15:0]};

  // Discard the range of a record whose byte count is not 1 to 256
  assign record_bad = (record_count == 9'd0) | (record_count > 9'd256);

  // pages freed as they are spilled, chains freed when lost
  assign free_page = (fg_state_q == FG_SPILL_DATA) & fg_push & (read_word_q == 4'd15) & ~dma_reset;
  assign free_addr = walk_page_q;

  always_comb begin
    chain_free = 1'b0;
    chain_head = walk_page_q;
    chain_tail = sp_range_q[walk_range_q[1:0]].tail;
    if (fg_state_q == FG_SPILL_HEADER) begin
      chain_free = fg_lost & ~chain_busy;
    end else if (fg_state_q == FG_DISCARD || fg_state_q == FG_FAIL) begin
      chain_head = kept_head_q[fill_range_q[1:0]];
      chain_tail = kept_tail_q[fill_range_q[1:0]];
      chain_free = (fill_range_q != 3'(NR)) & ~chain_busy & kept_q[fill_range_q[1:0]]
                 & (fill_lost_q[fill_range_q[1:0]] | (fg_state_q == FG_FAIL));
    end
  end

  // payload banks: spill reads and fill writes
  always_comb begin
    payload_ce = 1'b0;
    payload_we = 1'b0;
    payload_macro = {walk_record[25] ^ read_issue_word[1], read_issue_word[0]};
    payload_row = {walk_page_q, read_issue_word[3:2]};
    payload_wdata = rx_word_q;
    if (fg_state_q == FG_SPILL_DATA) begin
      payload_ce = read_issue | (read_busy_q & ~fg_push_ok);
      if (!read_issue) begin
        payload_macro = read_macro_q;
        payload_row = {walk_page_q, read_word_q[3:2]};
      end
    end else if (fg_state_q == FG_PAGES) begin
      payload_ce = rx_data & ~rx_records & (rx_type_q == MSG_PAGE_DATA);
      payload_we = 1'b1;
      payload_macro = {rx_index_q[1], rx_index_q[0]};
      payload_row = {rx_page_q, rx_index_q[3:2]};
    end
  end

  assign engine_active = active_q;

  // tag lookup
  assign engine_way = (fg_state_q == FG_WAIT) ? miss_victim : way_q;
  assign tag_write = fg_state_q == FG_TAG_WRITE;
  assign tag_conn = conn_q;
  assign miss_resolve = fg_state_q == FG_RESOLVE;
  assign miss_abort = (fg_state_q == FG_FAIL) & (fill_range_q == 3'(NR));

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

  // Page slots are written only after the empty descriptor was answered without error
  a_guard_first: assert property (@(posedge clk) disable iff (!rst_n || !check_enable)
    issue_write |-> !guard_q && !guard_failed_q && tr_state_q != TR_IDLE);

  // The data gate is open for the reset and for every load that counts
  a_data_gate_reset: assert property (@(posedge clk) disable iff (!check_reset_seen)
    !rst_n |-> data_gate_enable);
  a_data_gate_receive: assert property (@(posedge clk) disable iff (!rst_n || !check_enable)
    (rx_fill && (ahead_valid_q || fill_valid)) || (fill_valid && !ahead_valid_q) || rx_data |-> data_gate_enable);
  a_data_gate_send: assert property (@(posedge clk) disable iff (!rst_n || !check_enable)
    bg_push || fg_push || spill_desc_load |-> data_gate_enable);
  a_data_gate_miss: assert property (@(posedge clk) disable iff (!rst_n || !check_enable)
    fg_state_q inside {FG_WAIT, FG_VICTIM_CAPTURE, FG_SPILL_RANGE, FG_SPILL_DATA, FG_RECORD_DATA, FG_FILL_ALLOC, FG_BUILD}
    |-> data_gate_enable);

  // Kept ranges lie below the record slot, so each has all its records by the status word
  a_records_complete: assert property (@(posedge clk) disable iff (!rst_n || !check_enable)
    fg_state_q == FG_RECORD_RECEIVE && rx_status && rx_records |-> fill_range_q == 3'(NR) && request_done_q == 6'd0);
  a_page_slot: assert property (@(posedge clk) disable iff (!rst_n || !check_enable)
    fg_push && fg_state_q == FG_PAGES |-> expected_slot != RECORD_SLOT);

  // The victim is taken from the descriptor macros only in the cycle after their read
  a_victim_capture: assert property (@(posedge clk) disable iff (!rst_n || !check_enable)
    fg_state_q == FG_VICTIM_CAPTURE |-> $past(desc_ce && !desc_we));

  // counters
  assign count_spill = fg_state_q == FG_VICTIM_READ;
  always_comb begin
    count_lost = '0;
    if ((tr_state_q == TR_ACKS || tr_state_q == TR_RESET) && acks_complete && !(rx_done && rx_done_tag[3:2] != KIND_DESC) && !dma_reset) begin
      count_lost = 4'(lost_new_count);
    end
    if (fg_state_q == FG_FILL_ALLOC && fill_range_q != 3'(NR) && fill_left_q == 6'd0 && host_length != 16'd0 && !range_keep) begin
      count_lost = count_lost + 4'd1;
    end
    if (fg_state_q == FG_DISCARD && fill_range_q != 3'(NR) && !chain_busy && kept_q[fill_range_q[1:0]] && fill_lost_q[fill_range_q[1:0]]) begin
      count_lost = count_lost + 4'd1;
    end
  end

endmodule
