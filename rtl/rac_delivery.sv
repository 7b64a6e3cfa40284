// In-order delivery

module rac_delivery #(
  parameter int NUM_RANGES = rac_pkg::NUM_RANGES
) (
  input  logic                        clk,
  input  logic                        rst_n,

  // delivery stream
  output logic                        delivery_tvalid,
  input  logic                        delivery_tready,
  output logic [255:0]                delivery_tdata,
  output logic [31:0]                 delivery_tkeep,
  output logic                        delivery_tlast,
  output logic [47:0]                 delivery_tuser,

  // beat in stage 6 and its segment
  input  logic                        back_adv,
  input  logic                        stage6_valid,
  input  logic                        stage6_first,
  input  logic                        stage6_last,
  input  logic [31:0]                 stage6_keep,
  input  logic [5:0]                  stage6_bytes,
  input  logic [255:0]                stage6_data,
  input  logic                        stage6_drain,
  input  logic                        mark_drain6,
  input  logic                        segment_cut,
  input  logic [10:0]                 segment_trim,
  input  logic [31:0]                 segment_expected,
  input  logic [15:0]                 segment_conn,
  output logic [255:0]                stage7_data,

  // drain commands from the merge
  input  logic                        drain_push,
  input  logic [15:0]                 drain_conn,
  input  logic [31:0]                 drain_seq,
  input  logic [NUM_RANGES-1:0]       drain_used,
  input  logic [NUM_RANGES-1:0][5:0]  drain_head,
  input  logic [NUM_RANGES-1:0][5:0]  drain_tail,

  // page walk and free
  input  logic                        join_busy,
  output logic [5:0]                  walk_page,
  input  logic [5:0]                  walk_link,
  input  logic [26:0]                 walk_record,
  output logic                        free_page,
  output logic [5:0]                  free_addr,

  // bank reads
  input  logic                        store_we,
  output logic                        drain_active,
  output logic                        drain_ce,
  output logic                        drain_bank,
  output logic [7:0]                  drain_row,
  input  logic [1:0][255:0]           bank_rdata,

  // flow control for the next cycle; delivery_tready picks between the two rooms
  output logic                        out_pop,
  output logic                        room_if_pop,
  output logic                        room_if_keep,
  output logic                        drain_hold_d,
  output logic                        delivery_idle
);

  localparam int NR = NUM_RANGES;
  localparam int QUEUE_DEPTH = 4;

  // stage 7
  logic         valid7_q;
  logic         out7_q;
  logic         drain7_q;
  logic [255:0] data7_q;
  logic [31:0]  keep7_q;
  logic         last7_q;
  logic [47:0]  user7_q;
  logic [10:0]  remain_q;
  logic [10:0]  remain_in;
  logic [31:0]  keep_out;

  // drain command queue
  logic [QUEUE_DEPTH-1:0][15:0]         queue_conn_q;
  logic [QUEUE_DEPTH-1:0][31:0]         queue_seq_q;
  logic [QUEUE_DEPTH-1:0][NR-1:0]       queue_used_q;
  logic [QUEUE_DEPTH-1:0][NR-1:0][5:0]  queue_head_q;
  logic [QUEUE_DEPTH-1:0][NR-1:0][5:0]  queue_tail_q;
  logic [1:0]   queue_rd_q;
  logic [1:0]   queue_wr_q;
  logic [2:0]   queue_count_q;
  logic         drain_trigger;
  logic         drain_pending_q;
  logic         drain_start;

  // walk
  logic         active_q;
  logic [15:0]  conn_q;
  logic [15:0]  next_seq_q;
  logic [31:0]  start_seq_q;
  logic [31:0]  full_seq;
  logic [15:0]  drained;
  logic         in_packet_q;
  logic [31:0]  packet_seq_q;
  logic [NR-1:0]      used_q;
  logic [NR-1:0][5:0] head_q;
  logic [NR-1:0][5:0] tail_q;
  logic         cur_valid_q;
  logic [5:0]   cur_page_q;
  logic [1:0]   cur_range_q;
  logic         plan_valid_q;
  logic [5:0]   plan_page_q;
  logic [26:0]  plan_record_q;
  logic         fetch;
  logic         tail_hit;
  logic         more_ranges;

  // page plan
  logic [15:0]  plan_seq;
  logic [8:0]   plan_count;
  logic         plan_bank;
  logic         plan_last;
  logic [15:0]  trim;
  logic [8:0]   final_byte;
  logic         plan_keeps;
  logic         plan_take;

  // beat job
  logic         job_valid_q;
  logic [5:0]   job_page_q;
  logic         job_bank_q;
  logic [2:0]   job_beat_q;
  logic [2:0]   job_first_beat_q;
  logic [2:0]   job_final_beat_q;
  logic [4:0]   job_first_lane_q;
  logic [4:0]   job_final_lane_q;
  logic         job_last_q;
  logic [47:0]  job_user_q;
  logic         job_done;
  logic         issue;
  logic [31:0]  issue_keep;

  // bank read and capture
  logic         drain_adv_q;
  logic         read_valid_q;
  logic         read_bank_q;
  logic [7:0]   read_row_q;
  logic [31:0]  read_keep_q;
  logic         read_last_q;
  logic [47:0]  read_user_q;
  logic         beat_valid_q;
  logic [255:0] beat_data_q;
  logic [31:0]  beat_keep_q;
  logic         beat_last_q;
  logic [47:0]  beat_user_q;
  logic         drain_empty;

  // skid buffer
  logic              out_valid_q;
  logic [255:0]      out_data_q;
  logic [31:0]       out_keep_q;
  logic              out_last_q;
  logic [47:0]       out_user_q;
  logic              hold_valid_q;
  logic [255:0]      hold_data_q;
  logic [31:0]       hold_keep_q;
  logic              hold_last_q;
  logic [47:0]       hold_user_q;
  logic [255:0]      push_data;
  logic [31:0]       push_keep;
  logic              push_last;
  logic [47:0]       push_user;
  logic [1:0]        skid_count;
  logic              out_load;
  logic              push_cut;
  logic              push_drain;
  logic              pop;
  logic              out_room_d;

  // Trim bytes already delivered from the front of a cut-through segment
  assign remain_in = stage6_first ? segment_trim : remain_q;

  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      keep_out[lane] = stage6_keep[lane] & (remain_in <= 11'(lane));
    end
  end

  always_ff @(posedge clk) begin
    if (back_adv && stage6_valid) begin
      remain_q <= (remain_in > 11'd32) ? remain_in - 11'd32 : 11'd0;
    end
  end

  // Register stage 7
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid7_q <= 1'b0;
      out7_q <= 1'b0;
      drain7_q <= 1'b0;
    end else if (back_adv) begin
      valid7_q <= stage6_valid;
      out7_q <= stage6_valid & segment_cut & (remain_in < 11'(stage6_bytes));
      drain7_q <= stage6_valid & (stage6_drain | mark_drain6);
    end
  end

  always_ff @(posedge clk) begin
    if (back_adv) begin
      data7_q <= stage6_data;
      keep7_q <= keep_out;
      last7_q <= stage6_last;
      user7_q <= {segment_expected, segment_conn};
    end
  end

  assign stage7_data = data7_q;

  // Queue drain commands; one starts once its segment's last beat has left stage 7
  assign drain_trigger = back_adv & valid7_q & drain7_q;
  assign drain_start = drain_pending_q & (queue_count_q != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_pending_q <= 1'b0;
    end else if (drain_trigger) begin
      drain_pending_q <= 1'b1;
    end else if (drain_start) begin
      drain_pending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_rd_q <= '0;
      queue_wr_q <= '0;
      queue_count_q <= '0;
    end else begin
      if (drain_push) begin
        queue_wr_q <= queue_wr_q + 2'd1;
      end
      if (drain_start) begin
        queue_rd_q <= queue_rd_q + 2'd1;
      end
      queue_count_q <= queue_count_q + 3'(drain_push) - 3'(drain_start);
    end
  end

  always_ff @(posedge clk) begin
    if (drain_push) begin
      queue_conn_q[queue_wr_q] <= drain_conn;
      queue_seq_q[queue_wr_q] <= drain_seq;
      queue_used_q[queue_wr_q] <= drain_used;
      queue_head_q[queue_wr_q] <= drain_head;
      queue_tail_q[queue_wr_q] <= drain_tail;
    end
  end

  // Walk the reached ranges page by page
  assign tail_hit = cur_page_q == tail_q[cur_range_q];
  assign more_ranges = (cur_range_q != 2'(NR - 1)) && used_q[2'((32'(cur_range_q) + 1) % NR)];
  assign fetch = cur_valid_q & ~join_busy & (~plan_valid_q | plan_take);
  assign walk_page = cur_page_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      cur_valid_q <= 1'b0;
      plan_valid_q <= 1'b0;
    end else if (drain_start) begin
      active_q <= 1'b1;
      cur_valid_q <= 1'b1;
    end else begin
      if (active_q && drain_empty) begin
        active_q <= 1'b0;
      end
      if (fetch) begin
        cur_valid_q <= ~tail_hit | more_ranges;
        plan_valid_q <= 1'b1;
      end else if (plan_take) begin
        plan_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (drain_start) begin
      conn_q <= queue_conn_q[queue_rd_q];
      used_q <= queue_used_q[queue_rd_q];
      head_q <= queue_head_q[queue_rd_q];
      tail_q <= queue_tail_q[queue_rd_q];
      cur_page_q <= queue_head_q[queue_rd_q][0];
      cur_range_q <= 2'd0;
    end else if (fetch) begin
      plan_page_q <= cur_page_q;
      plan_record_q <= walk_record;
      if (tail_hit) begin
        cur_range_q <= cur_range_q + 2'd1;
        cur_page_q <= head_q[2'((32'(cur_range_q) + 1) % NR)];
      end else begin
        cur_page_q <= walk_link;
      end
    end
  end

  // Plan a page: trim what was already delivered, free it, and hand its beats on
  assign plan_seq = plan_record_q[15:0];
  assign plan_count = plan_record_q[24:16];
  assign plan_bank = plan_record_q[25];
  assign plan_last = plan_record_q[26];
  // Walk with the low 16 bits of the next sequence number; the full number is rebuilt from the drain's start
  assign trim = next_seq_q - plan_seq;
  assign final_byte = plan_count - 9'd1;
  assign plan_keeps = trim < 16'(plan_count);
  assign plan_take = plan_valid_q & (~job_valid_q | job_done);
  assign drained = next_seq_q - start_seq_q[15:0];
  assign full_seq = start_seq_q + {16'd0, drained};

  assign free_page = plan_take;
  assign free_addr = plan_page_q;

  always_ff @(posedge clk) begin
    if (drain_start) begin
      start_seq_q <= queue_seq_q[queue_rd_q];
      next_seq_q <= queue_seq_q[queue_rd_q][15:0];
      in_packet_q <= 1'b0;
    end else if (plan_take && plan_keeps) begin
      next_seq_q <= plan_seq + 16'(plan_count);
      in_packet_q <= ~plan_last;
      if (!in_packet_q) begin
        packet_seq_q <= full_seq;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid_q <= 1'b0;
    end else if (plan_take) begin
      job_valid_q <= plan_keeps;
    end else if (job_done) begin
      job_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (plan_take) begin
      job_page_q <= plan_page_q;
      job_bank_q <= plan_bank;
      job_beat_q <= trim[7:5];
      job_first_beat_q <= trim[7:5];
      job_final_beat_q <= final_byte[7:5];
      job_first_lane_q <= trim[4:0];
      job_final_lane_q <= final_byte[4:0];
      job_last_q <= plan_last;
      job_user_q <= {in_packet_q ? packet_seq_q : full_seq, conn_q};
    end else if (issue) begin
      job_beat_q <= job_beat_q + 3'd1;
    end
  end

  // Issue one beat a cycle while the output has room
  assign issue = job_valid_q & drain_adv_q & ~store_we;
  assign job_done = issue & (job_beat_q == job_final_beat_q);

  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      issue_keep[lane] = ((job_beat_q != job_first_beat_q) || (5'(lane) >= job_first_lane_q))
                       && ((job_beat_q != job_final_beat_q) || (5'(lane) <= job_final_lane_q));
    end
  end

  // Address the bank, and read again while the drain holds
  always_comb begin
    if (drain_adv_q) begin
      drain_ce = issue;
      drain_bank = job_bank_q ^ job_beat_q[0];
      drain_row = {job_page_q, job_beat_q[2:1]};
    end else begin
      drain_ce = read_valid_q;
      drain_bank = read_bank_q;
      drain_row = read_row_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_adv_q <= 1'b0;
      read_valid_q <= 1'b0;
      beat_valid_q <= 1'b0;
    end else begin
      drain_adv_q <= out_room_d;
      if (drain_adv_q) begin
        read_valid_q <= issue;
        beat_valid_q <= read_valid_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (drain_adv_q) begin
      read_bank_q <= drain_bank;
      read_row_q <= drain_row;
      read_keep_q <= issue_keep;
      read_last_q <= job_last_q & (job_beat_q == job_final_beat_q);
      read_user_q <= job_user_q;
      beat_data_q <= bank_rdata[read_bank_q];
      beat_keep_q <= read_keep_q;
      beat_last_q <= read_last_q;
      beat_user_q <= read_user_q;
    end
  end

  assign drain_empty = ~cur_valid_q & ~plan_valid_q & ~job_valid_q & ~read_valid_q & ~beat_valid_q;
  assign drain_active = active_q;

  // Two-beat skid buffer: an output register that drives the ports and one register behind it
  assign push_cut = back_adv & valid7_q & out7_q;
  assign push_drain = drain_adv_q & beat_valid_q;
  assign pop = out_valid_q & delivery_tready;
  assign skid_count = {1'b0, out_valid_q} + {1'b0, hold_valid_q};
  assign out_load = ~out_valid_q | pop;

  always_comb begin
    if (push_drain) begin
      push_data = beat_data_q;
      push_keep = beat_keep_q;
      push_last = beat_last_q;
      push_user = beat_user_q;
    end else begin
      push_data = data7_q;
      push_keep = keep7_q;
      push_last = last7_q;
      push_user = user7_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      hold_valid_q <= 1'b0;
    end else begin
      if (out_load) begin
        out_valid_q <= hold_valid_q | push_cut | push_drain;
        hold_valid_q <= hold_valid_q & (push_cut | push_drain);
      end else if (push_cut || push_drain) begin
        hold_valid_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      if (hold_valid_q) begin
        out_data_q <= hold_data_q;
        out_keep_q <= hold_keep_q;
        out_last_q <= hold_last_q;
        out_user_q <= hold_user_q;
      end else begin
        out_data_q <= push_data;
        out_keep_q <= push_keep;
        out_last_q <= push_last;
        out_user_q <= push_user;
      end
    end
  end

  always_ff @(posedge clk) begin
    if ((push_cut || push_drain) && (hold_valid_q || !out_load)) begin
      hold_data_q <= push_data;
      hold_keep_q <= push_keep;
      hold_last_q <= push_last;
      hold_user_q <= push_user;
    end
  end

  assign delivery_tvalid = out_valid_q;
  assign delivery_tdata = out_data_q;
  assign delivery_tkeep = out_keep_q;
  assign delivery_tlast = out_last_q;
  assign delivery_tuser = out_user_q;

  assign out_pop = pop;
  assign room_if_pop = (skid_count + 2'(push_cut | push_drain)) <= 2'd2;
  assign room_if_keep = (skid_count + 2'(push_cut | push_drain)) <= 2'd1;
  assign out_room_d = pop ? room_if_pop : room_if_keep;

  // Hold the back while a drain owns the output
  assign drain_hold_d = drain_trigger | drain_pending_q | (active_q & ~drain_empty);
  assign delivery_idle = ~active_q & ~drain_pending_q & (queue_count_q == 3'd0) & ~valid7_q;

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

  // One source writes the output at a time, and drain commands never overflow
  a_one_push: assert property (@(posedge clk) disable iff (!rst_n || !check_enable)
    !(push_cut && push_drain));
  a_queue_room: assert property (@(posedge clk) disable iff (!rst_n || !check_enable)
    drain_push |-> queue_count_q != 3'(QUEUE_DEPTH) || drain_start);
  a_skid_room: assert property (@(posedge clk) disable iff (!rst_n || !check_enable)
    (push_cut || push_drain) |-> skid_count != 2'd2 || pop);

endmodule
