// Core clock domain of the slice

module rac_core #(
  parameter int NUM_RANGES = rac_pkg::NUM_RANGES
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // arrival stream
  input  logic         arrival_tvalid,
  output logic         arrival_tready,
  input  logic [255:0] arrival_tdata,
  input  logic [31:0]  arrival_tkeep,
  input  logic         arrival_tlast,
  input  logic [47:0]  arrival_tuser,

  // delivery stream
  output logic         delivery_tvalid,
  input  logic         delivery_tready,
  output logic [255:0] delivery_tdata,
  output logic [31:0]  delivery_tkeep,
  output logic         delivery_tlast,
  output logic [47:0]  delivery_tuser,

  // spill FIFO write side
  output logic         spill_valid,
  input  logic         spill_ready,
  output logic [127:0] spill_data,

  // fill FIFO read side
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [127:0] fill_data,

  input  logic         dma_reset,

  // register slave
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata
);

  localparam int NR = NUM_RANGES;

  // delay line
  logic [1:0]        front_adv;
  logic [2:0]        back_adv;
  logic [6:0]        stage_valid;
  logic [6:0]        stage_first;
  logic [6:0]        stage_last;
  logic [6:0][5:0]   stage_index;
  logic [5:0][47:0]  stage_user;
  logic [31:0]       stage6_keep;
  logic [255:0]      stage6_data;
  logic [6:0]        stage_header;
  logic              length_push;
  logic [31:0]       length_end;
  logic              segment_in;
  logic              out_pop;
  logic              back_ok_if_pop;
  logic              back_ok_if_keep;
  logic [5:0]        stage6_bytes;
  logic              dma_reset_q;
  logic              store_hold_d;
  logic              miss_hold_d;

  // lookup
  logic [3:0]        inflight_valid;
  logic [3:0][7:0]   inflight_index;
  logic              stage3_hit;
  logic              stage3_drop;
  logic [7:0]        stage3_index;
  logic              miss_pending;
  logic [1:0]        miss_victim;
  logic              miss_victim_valid;
  logic              miss_victim_used;
  logic              miss_count;

  // descriptor pipeline
  logic              pipe_idle;
  logic              segment_cut;
  logic              segment_store;
  logic              segment_in_order;
  logic              issue_busy;
  logic [10:0]       segment_trim;
  logic [31:0]       segment_expected;
  logic [31:0]       segment_seq;
  logic [15:0]       segment_conn;
  logic              segment_abort;
  logic              drain_push;
  logic              drain_close;
  logic [15:0]       drain_conn;
  logic [31:0]       drain_seq;
  logic [NR-1:0]     drain_used;
  logic [NR-1:0][5:0] drain_head;
  logic [NR-1:0][5:0] drain_tail;
  logic              join_load;
  logic [NR-1:0]     join_valid;
  logic [NR-1:0][5:0] join_from;
  logic [NR-1:0][5:0] join_to;
  logic              count_ooo;
  logic              count_dup;
  logic              count_drop;
  logic [255:0]      desc_rdata;

  // store stream
  logic              store_alloc;
  logic              store_link_we;
  logic [5:0]        store_link_addr;
  logic [5:0]        store_link_data;
  logic              store_record_we;
  logic [5:0]        store_record_addr;
  logic [26:0]       store_record_data;
  logic              store_chain_free;
  logic [5:0]        store_chain_head;
  logic [5:0]        store_chain_tail;
  logic [5:0]        segment_head;
  logic [5:0]        segment_tail;
  logic              segment_page_fail;
  logic              bank_we;
  logic              bank_select;
  logic [7:0]        bank_row;
  logic              fill_open;
  logic              fill_full;
  logic [5:0]        fill_page;
  logic              segment_push;

  // page manager
  logic [6:0]        page_reserve;
  logic [6:0]        reserve;
  logic [5:0]        next_free;
  logic              can_alloc;
  logic              page_ready;
  logic              page_ready_d;
  logic [6:0]        free_count;
  logic              join_busy;
  logic              chain_busy;
  logic [5:0]        walk_link;
  logic [26:0]       walk_record;

  // delivery
  logic [255:0]      stage7_data;
  logic [5:0]        drain_walk_page;
  logic              drain_free_page;
  logic [5:0]        drain_free_addr;
  logic              drain_active;
  logic              drain_busy;
  logic              queue_full_d;
  logic              drain_ce;
  logic              drain_bank;
  logic [7:0]        drain_row;
  logic              delivery_idle;
  logic [1:0][255:0] bank_rdata;

  // engine
  logic              back_idle;
  logic [1:0]        engine_way;
  logic              tag_write;
  logic [15:0]       tag_conn;
  logic              miss_resolve;
  logic              miss_abort;
  logic              engine_desc_ce;
  logic              engine_desc_we;
  logic [7:0]        engine_desc_addr;
  logic [255:0]      engine_desc_wdata;
  logic              engine_alloc;
  logic              engine_link_we;
  logic [5:0]        engine_link_addr;
  logic [5:0]        engine_link_data;
  logic              engine_record_we;
  logic [5:0]        engine_record_addr;
  logic [26:0]       engine_record_data;
  logic [5:0]        engine_walk_page;
  logic              engine_free_page;
  logic [5:0]        engine_free_addr;
  logic              engine_chain_free;
  logic [5:0]        engine_chain_head;
  logic [5:0]        engine_chain_tail;
  logic              engine_active;
  logic              payload_ce;
  logic              payload_we;
  logic [1:0]        payload_macro;
  logic [7:0]        payload_row;
  logic [127:0]      payload_wdata;
  logic              count_spill;
  logic [3:0]        count_lost;

  assign stage_header = stage_valid & stage_first;

  rac_arrival u_arrival (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (test_enable),
    .arrival_tvalid (arrival_tvalid),
    .arrival_tready (arrival_tready),
    .arrival_tdata  (arrival_tdata),
    .arrival_tkeep  (arrival_tkeep),
    .arrival_tlast  (arrival_tlast),
    .arrival_tuser  (arrival_tuser),
    .out_pop        (out_pop),
    .back_ok_if_pop (back_ok_if_pop),
    .back_ok_if_keep(back_ok_if_keep),
    .store_hold_d   (store_hold_d),
    .miss_hold_d    (miss_hold_d),
    .front_adv      (front_adv),
    .back_adv       (back_adv),
    .stage_valid    (stage_valid),
    .stage_first    (stage_first),
    .stage_last     (stage_last),
    .stage_index    (stage_index),
    .stage_user     (stage_user),
    .stage6_keep    (stage6_keep),
    .stage6_bytes   (stage6_bytes),
    .stage6_data    (stage6_data),
    .length_push    (length_push),
    .length_end     (length_end),
    .segment_in     (segment_in)
  );

  rac_tag_lookup u_lookup (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_enable       (test_enable),
    .front_adv         (front_adv[0]),
    .stage_header      (stage_header[3:0]),
    .stage0_conn       (stage_user[0][15:0]),
    .stage2_conn       (stage_user[2][15:0]),
    .inflight_valid    (inflight_valid),
    .inflight_index    (inflight_index),
    .stage3_hit        (stage3_hit),
    .stage3_drop       (stage3_drop),
    .stage3_index      (stage3_index),
    .miss_hold_d       (miss_hold_d),
    .miss_pending      (miss_pending),
    .miss_victim       (miss_victim),
    .miss_victim_valid (miss_victim_valid),
    .miss_victim_used  (miss_victim_used),
    .miss_count        (miss_count),
    .engine_way        (engine_way),
    .tag_write         (tag_write),
    .tag_conn          (tag_conn),
    .miss_resolve      (miss_resolve),
    .miss_abort        (miss_abort)
  );

  rac_desc_pipe #(
    .NUM_RANGES (NR)
  ) u_desc (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_enable       (test_enable),
    .front_adv         (front_adv[1]),
    .back_adv          (back_adv[0]),
    .stage_header      (stage_header[6:3]),
    .stage5_merge      (stage_valid[5] & stage_last[5] & ~stage_first[5]),
    .stage6_single     (stage_valid[6] & stage_first[6] & stage_last[6]),
    .stage5_user       (stage_user[5]),
    .stage3_hit        (stage3_hit),
    .stage3_drop       (stage3_drop),
    .stage3_index      (stage3_index),
    .length_push       (length_push),
    .length_end        (length_end),
    .drain_busy        (drain_busy),
    .issue_busy        (issue_busy),
    .segment_head      (segment_head),
    .segment_tail      (segment_tail),
    .segment_page_fail (segment_page_fail),
    .engine_ce         (engine_desc_ce),
    .engine_we         (engine_desc_we),
    .engine_addr       (engine_desc_addr),
    .engine_wdata      (engine_desc_wdata),
    .desc_rdata        (desc_rdata),
    .inflight_valid    (inflight_valid),
    .inflight_index    (inflight_index),
    .pipe_idle         (pipe_idle),
    .segment_cut       (segment_cut),
    .segment_store     (segment_store),
    .segment_in_order  (segment_in_order),
    .segment_trim      (segment_trim),
    .segment_expected  (segment_expected),
    .segment_seq       (segment_seq),
    .segment_conn      (segment_conn),
    .segment_abort     (segment_abort),
    .drain_push        (drain_push),
    .drain_close       (drain_close),
    .drain_conn        (drain_conn),
    .drain_seq         (drain_seq),
    .drain_used        (drain_used),
    .drain_head        (drain_head),
    .drain_tail        (drain_tail),
    .join_load         (join_load),
    .join_valid        (join_valid),
    .join_from         (join_from),
    .join_to           (join_to),
    .count_ooo         (count_ooo),
    .count_dup         (count_dup),
    .count_drop        (count_drop)
  );

  rac_store u_store (
    .clk               (clk),
    .rst_n             (rst_n),
    .back_adv          (back_adv[1]),
    .stage5_valid      (stage_valid[5]),
    .stage5_first      (stage_first[5]),
    .stage5_last       (stage_last[5]),
    .stage5_index      (stage_index[5]),
    .stage6_valid      (stage_valid[6]),
    .stage6_first      (stage_first[6]),
    .stage6_last       (stage_last[6]),
    .stage6_index      (stage_index[6]),
    .stage6_keep       (stage6_keep),
    .segment_store     (segment_store),
    .segment_in_order  (segment_in_order),
    .segment_seq       (segment_seq),
    .segment_abort     (segment_abort),
    .issue_busy        (issue_busy),
    .next_free         (next_free),
    .can_alloc         (can_alloc),
    .page_ready        (page_ready),
    .page_ready_d      (page_ready_d),
    .alloc             (store_alloc),
    .link_we           (store_link_we),
    .link_addr         (store_link_addr),
    .link_data         (store_link_data),
    .record_we         (store_record_we),
    .record_addr       (store_record_addr),
    .record_data       (store_record_data),
    .chain_free        (store_chain_free),
    .chain_head        (store_chain_head),
    .chain_tail        (store_chain_tail),
    .segment_head      (segment_head),
    .segment_tail      (segment_tail),
    .segment_page_fail (segment_page_fail),
    .bank_we           (bank_we),
    .bank_select       (bank_select),
    .bank_row          (bank_row),
    .fill_open         (fill_open),
    .fill_full         (fill_full),
    .fill_page         (fill_page),
    .segment_push      (segment_push),
    .queue_full_d      (queue_full_d),
    .store_hold_d      (store_hold_d)
  );

  // Take a reserve of 0 as 1, so that stored in-order data always finds a page that a drain frees
  assign reserve = (page_reserve == 7'd0) ? 7'd1 : page_reserve;

  // Share the page manager's ports; the engine owns them while the back is idle
  rac_page_mgr #(
    .NUM_RANGES (NR)
  ) u_pages (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .page_reserve (reserve),
    .next_free    (next_free),
    .can_alloc    (can_alloc),
    .page_ready   (page_ready),
    .page_ready_d (page_ready_d),
    .free_count   (free_count),
    .alloc        (store_alloc | engine_alloc),
    .link_we      (engine_active ? engine_link_we : store_link_we),
    .link_addr    (engine_active ? engine_link_addr : store_link_addr),
    .link_data    (engine_active ? engine_link_data : store_link_data),
    .join_load    (join_load),
    .join_valid   (join_valid),
    .join_from    (join_from),
    .join_to      (join_to),
    .join_busy    (join_busy),
    .record_we    (engine_active ? engine_record_we : store_record_we),
    .record_addr  (engine_active ? engine_record_addr : store_record_addr),
    .record_data  (engine_active ? engine_record_data : store_record_data),
    .walk_page    (engine_active ? engine_walk_page : drain_walk_page),
    .walk_link    (walk_link),
    .walk_record  (walk_record),
    .free_page    (engine_active ? engine_free_page : drain_free_page),
    .free_addr    (engine_active ? engine_free_addr : drain_free_addr),
    .chain_free   (engine_active ? engine_chain_free : store_chain_free),
    .chain_head   (engine_active ? engine_chain_head : store_chain_head),
    .chain_tail   (engine_active ? engine_chain_tail : store_chain_tail),
    .chain_busy   (chain_busy)
  );

  rac_payload u_payload (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .store_we      (bank_we),
    .store_bank    (bank_select),
    .store_row     (bank_row),
    .store_data    (stage7_data),
    .drain_active  (drain_active),
    .drain_ce      (drain_ce),
    .drain_bank    (drain_bank),
    .drain_row     (drain_row),
    .engine_active (engine_active),
    .engine_ce     (payload_ce),
    .engine_we     (payload_we),
    .engine_macro  (payload_macro),
    .engine_row    (payload_row),
    .engine_wdata  (payload_wdata),
    .bank_rdata    (bank_rdata)
  );

  rac_delivery #(
    .NUM_RANGES (NR)
  ) u_delivery (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (test_enable),
    .delivery_tvalid  (delivery_tvalid),
    .delivery_tready  (delivery_tready),
    .delivery_tdata   (delivery_tdata),
    .delivery_tkeep   (delivery_tkeep),
    .delivery_tlast   (delivery_tlast),
    .delivery_tuser   (delivery_tuser),
    .back_adv         (back_adv[2]),
    .stage6_valid     (stage_valid[6]),
    .stage6_first     (stage_first[6]),
    .stage6_last      (stage_last[6]),
    .stage6_keep      (stage6_keep),
    .stage6_bytes     (stage6_bytes),
    .stage6_data      (stage6_data),
    .segment_cut      (segment_cut),
    .segment_trim     (segment_trim),
    .segment_expected (segment_expected),
    .segment_conn     (segment_conn),
    .stage7_data      (stage7_data),
    .segment_push     (segment_push),
    .segment_head     (segment_head),
    .drain_push       (drain_push),
    .drain_close      (drain_close),
    .drain_conn       (drain_conn),
    .drain_seq        (drain_seq),
    .drain_used       (drain_used),
    .drain_head       (drain_head),
    .drain_tail       (drain_tail),
    .drain_busy       (drain_busy),
    .queue_full_d     (queue_full_d),
    .fill_open        (fill_open),
    .fill_full        (fill_full),
    .fill_page        (fill_page),
    .fill_link_we     (store_link_we),
    .fill_link_data   (store_link_data),
    .join_busy        (join_busy),
    .walk_page        (drain_walk_page),
    .walk_link        (walk_link),
    .walk_record      (walk_record),
    .free_page        (drain_free_page),
    .free_addr        (drain_free_addr),
    .store_we         (bank_we),
    .store_bank       (bank_select),
    .drain_active     (drain_active),
    .drain_ce         (drain_ce),
    .drain_bank       (drain_bank),
    .drain_row        (drain_row),
    .bank_rdata       (bank_rdata),
    .out_pop          (out_pop),
    .back_ok_if_pop   (back_ok_if_pop),
    .back_ok_if_keep  (back_ok_if_keep),
    .delivery_idle    (delivery_idle)
  );

  // The engine starts once every older segment has left the back stages
  assign back_idle = ~stage_valid[4] & ~stage_valid[5] & ~stage_valid[6] & pipe_idle & delivery_idle
                   & ~join_busy & ~chain_busy & ~bank_we;

  // Register the synchronized dma reset once more, to keep it off the engine's long paths
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dma_reset_q <= 1'b0;
    end else begin
      dma_reset_q <= dma_reset;
    end
  end

  rac_spill_fill_core #(
    .NUM_RANGES (NR)
  ) u_engine (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_enable       (test_enable),
    .dma_reset         (dma_reset_q),
    .miss_pending      (miss_pending),
    .miss_index        (stage3_index),
    .miss_conn         (stage_user[3][15:0]),
    .miss_victim       (miss_victim),
    .miss_victim_valid (miss_victim_valid),
    .miss_victim_used  (miss_victim_used),
    .back_idle         (back_idle),
    .engine_way        (engine_way),
    .tag_write         (tag_write),
    .tag_conn          (tag_conn),
    .miss_resolve      (miss_resolve),
    .miss_abort        (miss_abort),
    .desc_ce           (engine_desc_ce),
    .desc_we           (engine_desc_we),
    .desc_addr         (engine_desc_addr),
    .desc_wdata        (engine_desc_wdata),
    .desc_rdata        (desc_rdata),
    .page_reserve      (reserve),
    .free_count        (free_count),
    .next_free         (next_free),
    .alloc             (engine_alloc),
    .link_we           (engine_link_we),
    .link_addr         (engine_link_addr),
    .link_data         (engine_link_data),
    .record_we         (engine_record_we),
    .record_addr       (engine_record_addr),
    .record_data       (engine_record_data),
    .walk_page         (engine_walk_page),
    .walk_link         (walk_link),
    .walk_record       (walk_record),
    .free_page         (engine_free_page),
    .free_addr         (engine_free_addr),
    .chain_free        (engine_chain_free),
    .chain_head        (engine_chain_head),
    .chain_tail        (engine_chain_tail),
    .chain_busy        (chain_busy),
    .engine_active     (engine_active),
    .payload_ce        (payload_ce),
    .payload_we        (payload_we),
    .payload_macro     (payload_macro),
    .payload_row       (payload_row),
    .payload_wdata     (payload_wdata),
    .bank_rdata        (bank_rdata),
    .spill_valid       (spill_valid),
    .spill_ready       (spill_ready),
    .spill_data        (spill_data),
    .fill_valid        (fill_valid),
    .fill_ready        (fill_ready),
    .fill_data         (fill_data),
    .count_spill       (count_spill),
    .count_lost        (count_lost)
  );

  rac_core_regs u_regs (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .page_reserve (page_reserve),
    .count_in     (segment_in),
    .count_ooo    (count_ooo),
    .count_dup    (count_dup),
    .count_drop   (count_drop),
    .count_miss   (miss_count),
    .count_spill  (count_spill),
    .count_lost   (count_lost)
  );

endmodule
