diff -ruN a/rtl/rac_core_regs.sv b/rtl/rac_core_regs.sv
--- a/rtl/rac_core_regs.sv
+++ b/rtl/rac_core_regs.sv
@@ -41,6 +41,7 @@
   logic [3:0]  lost_event_q;
   logic        access;
   logic [31:0] read_value;
+  logic [6:0]  clear;
 
   // clock gates
   logic        access_enable;
@@ -87,9 +88,12 @@
     .gated_clk   (access_clk)
   );
 
+  // Keep the read data in reset while the acknowledge is high, because the bridge may be capturing it
   always_ff @(posedge access_clk) begin
     if (!rst_n) begin
-      rdata_q <= '0;
+      if (!ack_q) begin
+        rdata_q <= '0;
+      end
       reserve_q <= PAGE_RESERVE_RESET;
     end else if (access) begin
       rdata_q <= reg_we ? 32'd0 : read_value;
@@ -99,6 +103,25 @@
     end
   end
 
+  // Decode a counter clear from the held command
+  // The bridge sends only this domain's addresses, so bits 6:2 tell them apart. The clear enters the
+  // counters' data alone: their gates open on the access, never on the address from clk_cfg.
+  always_comb begin
+    clear = '0;
+    if (access && reg_we) begin
+      case (reg_addr[6:2])
+        REG_SEG_IN[6:2]: clear[5] = 1'b1;
+        REG_SEG_OOO[6:2]: clear[4] = 1'b1;
+        REG_SEG_DUP[6:2]: clear[3] = 1'b1;
+        REG_SEG_DROP[6:2]: clear[2] = 1'b1;
+        REG_MISSES[6:2]: clear[1] = 1'b1;
+        REG_SPILLS[6:2]: clear[0] = 1'b1;
+        REG_RANGES_LOST[6:2]: clear[6] = 1'b1;
+        default: ;
+      endcase
+    end
+  end
+
   assign reg_ack = ack_q;
   assign reg_rdata = rdata_q;
   assign page_reserve = reserve_q;
@@ -114,9 +137,9 @@
     end
   end
 
-  // Clock each counter only in the cycle after its event
-  assign count_enable[5:0] = event_q | {6{~rst_n}};
-  assign count_enable[6] = (lost_event_q != 4'd0) | ~rst_n;
+  // Clock each counter in the cycle after its event and in every access
+  assign count_enable[5:0] = event_q | {6{~rst_n}} | {6{access}};
+  assign count_enable[6] = (lost_event_q != 4'd0) | ~rst_n | access;
 
   rac_clock_gate u_seg_in_gate (
     .clk         (clk),
@@ -170,6 +193,8 @@
   always_ff @(posedge count_clk[5]) begin
     if (!rst_n) begin
       seg_in_q <= '0;
+    end else if (clear[5]) begin
+      seg_in_q <= 32'(event_q[5]);
     end else begin
       seg_in_q <= seg_in_q + 32'(event_q[5]);
     end
@@ -178,6 +203,8 @@
   always_ff @(posedge count_clk[4]) begin
     if (!rst_n) begin
       seg_ooo_q <= '0;
+    end else if (clear[4]) begin
+      seg_ooo_q <= 32'(event_q[4]);
     end else begin
       seg_ooo_q <= seg_ooo_q + 32'(event_q[4]);
     end
@@ -186,6 +213,8 @@
   always_ff @(posedge count_clk[3]) begin
     if (!rst_n) begin
       seg_dup_q <= '0;
+    end else if (clear[3]) begin
+      seg_dup_q <= 32'(event_q[3]);
     end else begin
       seg_dup_q <= seg_dup_q + 32'(event_q[3]);
     end
@@ -194,6 +223,8 @@
   always_ff @(posedge count_clk[2]) begin
     if (!rst_n) begin
       seg_drop_q <= '0;
+    end else if (clear[2]) begin
+      seg_drop_q <= 32'(event_q[2]);
     end else begin
       seg_drop_q <= seg_drop_q + 32'(event_q[2]);
     end
@@ -202,6 +233,8 @@
   always_ff @(posedge count_clk[1]) begin
     if (!rst_n) begin
       misses_q <= '0;
+    end else if (clear[1]) begin
+      misses_q <= 32'(event_q[1]);
     end else begin
       misses_q <= misses_q + 32'(event_q[1]);
     end
@@ -210,6 +243,8 @@
   always_ff @(posedge count_clk[0]) begin
     if (!rst_n) begin
       spills_q <= '0;
+    end else if (clear[0]) begin
+      spills_q <= 32'(event_q[0]);
     end else begin
       spills_q <= spills_q + 32'(event_q[0]);
     end
@@ -218,6 +253,8 @@
   always_ff @(posedge count_clk[6]) begin
     if (!rst_n) begin
       lost_q <= '0;
+    end else if (clear[6]) begin
+      lost_q <= 32'(lost_event_q);
     end else begin
       lost_q <= lost_q + 32'(lost_event_q);
     end
@@ -241,10 +278,18 @@
     access || !rst_n |-> access_enable);
   a_lost_gate: assert property (@(posedge clk) disable iff (!check_reset_seen)
     lost_event_q != 4'd0 || !rst_n |-> count_enable[6]);
+  a_lost_clear_gate: assert property (@(posedge clk) disable iff (!check_reset_seen)
+    clear[6] |-> count_enable[6]);
+
+  // The read data holds while the acknowledge is high, in reset too, since the bridge captures it across clocks
+  a_rdata_held: assert property (@(posedge clk) disable iff (!check_reset_seen)
+    ack_q && $past(ack_q) |-> $stable(rdata_q));
 
   for (genvar c = 0; c < 6; c++) begin : g_count_check
     a_count_gate: assert property (@(posedge clk) disable iff (!check_reset_seen)
       event_q[c] || !rst_n |-> count_enable[c]);
+    a_clear_gate: assert property (@(posedge clk) disable iff (!check_reset_seen)
+      clear[c] |-> count_enable[c]);
   end
 
 endmodule
diff -ruN a/rtl/rac_delivery.sv b/rtl/rac_delivery.sv
--- a/rtl/rac_delivery.sv
+++ b/rtl/rac_delivery.sv
@@ -731,8 +731,9 @@
     !(segment_push && drain_push));
   a_close_newest: assert property (@(posedge clk) disable iff (!rst_n || !check_enable)
     drain_close |-> queue_count_q != 3'd0 && queue_segment_q[queue_newest] && queue_pending_q[queue_newest]);
+  // A segment far behind E passes as a cut-through segment behind queued commands, but delivers no beat
   a_prefetch_alone: assert property (@(posedge clk) disable iff (!rst_n || !check_enable)
-    prefetch |-> !cut_busy && queue_segment_q[load_index]);
+    prefetch |-> !out7_d && !(valid7_q && out7_q) && queue_segment_q[load_index]);
   a_skid_room: assert property (@(posedge clk) disable iff (!rst_n || !check_enable)
     (push_cut || push_drain) |-> skid_count != 2'd2 || pop);
 
diff -ruN a/rtl/rac_desc_pipe.sv b/rtl/rac_desc_pipe.sv
--- a/rtl/rac_desc_pipe.sv
+++ b/rtl/rac_desc_pipe.sv
@@ -118,6 +118,7 @@
   logic [15:0]  expected_high_inc_q;
   logic         in_order_q;
   logic         behind_q;
+  logic         stored_behind;
   logic         window_q;
   logic [15:0]  start_rel_q;
   logic [10:0]  trim_q;
@@ -607,7 +608,11 @@
   end
 
   // An in-order segment issued while a drain is queued or running is stored behind it
-  assign issue_busy = drain_busy | drain_push | (open_q & ~drop_q & in_order_q & behind_q);
+  // A segment that starts 2,047 bytes or more before E also ends before it, so it is never stored. It passes as a
+  // cut-through segment, whose saturated trim keeps none of its bytes, because the page walk trims with 16-bit
+  // sequence numbers and would take a segment 64 KB behind E for one a few bytes behind it.
+  assign stored_behind = behind_q & (trim_q != 11'h7FF);
+  assign issue_busy = drain_busy | drain_push | (open_q & ~drop_q & in_order_q & stored_behind);
 
   // Report the merge
   always_ff @(posedge clk) begin
@@ -620,8 +625,8 @@
       count_drop <= 1'b0;
       abort_q <= 1'b0;
     end else begin
-      drain_push <= back_adv & merge_now & ~drop_q & in_order_q & ~behind_q & ~in_order_dup & (reached_count != 3'd0);
-      drain_close <= back_adv & merge_now & ~drop_q & in_order_q & behind_q;
+      drain_push <= back_adv & merge_now & ~drop_q & in_order_q & ~stored_behind & ~in_order_dup & (reached_count != 3'd0);
+      drain_close <= back_adv & merge_now & ~drop_q & in_order_q & stored_behind;
       join_load <= back_adv & merge_now & ~drop_q & ~in_order_q & ooo_keep & any_touch;
       count_ooo <= back_adv & merge_now & ~drop_q & ~in_order_q & ooo_keep;
       count_dup <= back_adv & merge_now & ~drop_q & (in_order_q ? in_order_dup : (~ooo_drop_window & any_inside));
@@ -661,9 +666,9 @@
   assign inflight_index = {last_index_q, index_q, index5_q, index4_q};
   assign pipe_idle = ~stage_header[4] & ~stage_header[5] & ~open_q & ~last_pending_q;
 
-  assign segment_cut = ~drop_q & in_order_q & ~behind_q;
-  assign segment_store = ~drop_q & (in_order_q ? behind_q : ~window_q);
-  assign segment_in_order = ~drop_q & in_order_q & behind_q;
+  assign segment_cut = ~drop_q & in_order_q & ~stored_behind;
+  assign segment_store = ~drop_q & (in_order_q ? stored_behind : ~window_q);
+  assign segment_in_order = ~drop_q & in_order_q & stored_behind;
   assign segment_trim = trim_q;
   assign segment_expected = expected_q;
   assign segment_seq = seq_q;
diff -ruN a/rtl/rac_dma.sv b/rtl/rac_dma.sv
--- a/rtl/rac_dma.sv
+++ b/rtl/rac_dma.sv
@@ -100,6 +100,7 @@
   logic [19:0]  last_error_q;
   logic         reg_access;
   logic [31:0]  reg_value;
+  logic         clear_errors;
 
   // message parser
   logic         header_valid_q;
@@ -224,15 +225,16 @@
 
   // Gate the register groups
   // Every gate is open for the whole reset, and each register keeps its own
-  // load enable behind it. The transaction gate opens on the header and
-  // address flags rather than on the commits, whose room check is too slow
-  // for a gate's enable.
-  assign register_gate_enable = ~rst_n | reg_access;
+  // load enable behind it. The register gate is the exception: it stays closed
+  // in reset while the acknowledge is high, so that the read data holds still.
+  // The transaction gate opens on the header and address flags rather than on
+  // the commits, whose room check is too slow for a gate's enable.
+  assign register_gate_enable = (~rst_n & ~reg_ack) | reg_access;
   assign header_gate_enable = ~rst_n | header_take;
   assign desc_data_gate_enable = ~rst_n | desc_want;
   assign transaction_gate_enable = ~rst_n | header_valid_q | address_valid_q;
   assign fill_data_gate_enable = ~rst_n | push_now;
-  assign error_gate_enable = ~rst_n | write_answered | read_error | read_error_q | write_error_q;
+  assign error_gate_enable = ~rst_n | reg_access | write_answered | read_error | read_error_q | write_error_q;
 
   rac_clock_gate u_register_gate (
     .clk         (clk),
@@ -284,6 +286,10 @@
   // and the address path across the crossing stays short.
   assign reg_access = reg_req & ~reg_ack;
 
+  // Decode the clear of the error count
+  // It enters the counters' data alone, since the error gate opens on every register access.
+  assign clear_errors = reg_access & reg_we & (reg_addr[6:2] == REG_AXI_ERRORS[6:2]);
+
   always_comb begin
     case (reg_addr[6:2])
       REG_DESC_BASE_LO[6:2]: reg_value = {desc_base_q[31:5], 5'd0};
@@ -300,9 +306,12 @@
     reg_ack <= reg_req;
   end
 
+  // Keep the read data in reset while the acknowledge is high, because the bridge may be capturing it
   always_ff @(posedge register_clk) begin
     if (!rst_n) begin
-      reg_rdata <= 32'd0;
+      if (!reg_ack) begin
+        reg_rdata <= 32'd0;
+      end
     end else if (reg_access) begin
       reg_rdata <= reg_value;
     end
@@ -764,11 +773,17 @@
       axi_errors_q <= 32'd0;
       last_error_q <= 20'd0;
     end else begin
-      axi_errors_q <= {(errors_low_sum[16] ? errors_high_inc : axi_errors_q[31:16]), errors_low_sum[15:0]};
+      if (clear_errors) begin
+        axi_errors_q <= {30'd0, error_add_q};
+      end else begin
+        axi_errors_q <= {(errors_low_sum[16] ? errors_high_inc : axi_errors_q[31:16]), errors_low_sum[15:0]};
+      end
       if (read_error_q) begin
         last_error_q <= read_error_kind_q;
       end else if (write_error_q) begin
         last_error_q <= write_error_kind_q;
+      end else if (clear_errors) begin
+        last_error_q <= 20'd0;
       end
     end
   end
@@ -789,11 +804,15 @@
     check_enable <= check_reset_seen & rst_n;
   end
 
-  // Every register gate is open for the whole reset
+  // Every register gate is open for the whole reset, the register gate while the acknowledge is low
   a_gates_reset: assert property (@(posedge clk) disable iff (!check_reset_seen)
-    !rst_n |-> register_gate_enable && header_gate_enable && desc_data_gate_enable
+    !rst_n |-> (register_gate_enable || reg_ack) && header_gate_enable && desc_data_gate_enable
                && transaction_gate_enable && fill_data_gate_enable && error_gate_enable);
 
+  // The read data holds while the acknowledge is high, in reset too, since the bridge captures it across clocks
+  a_rdata_held: assert property (@(posedge clk) disable iff (!check_reset_seen)
+    reg_ack && $past(reg_ack) |-> $stable(reg_rdata));
+
   // Each gate is open for every load that counts
   a_register_gate: assert property (@(posedge clk) disable iff (!rst_n || !check_enable)
     reg_access |-> register_gate_enable);
@@ -807,7 +826,7 @@
     push_now |-> fill_data_gate_enable);
   a_error_gate: assert property (@(posedge clk) disable iff (!rst_n || !check_enable)
     write_answered || read_error || write_error || read_error_q || write_error_q || error_add_q != 2'd0
-    |-> error_gate_enable);
+    || clear_errors |-> error_gate_enable);
 
   // An R beat comes only while a read is open
   a_read_open: assert property (@(posedge clk) disable iff (!rst_n || !check_enable)
diff -ruN a/rtl/rac_regs.sv b/rtl/rac_regs.sv
--- a/rtl/rac_regs.sv
+++ b/rtl/rac_regs.sv
@@ -34,7 +34,7 @@
 
   import rac_pkg::*;
 
-  localparam logic [31:0] ID_VALUE = 32'h5241_4301;
+  localparam logic [31:0] ID_VALUE = 32'h5241_4302;
 
   typedef enum logic [1:0] {
     PORT_IDLE,
diff -ruN a/rtl/rac_reset_sync.sv b/rtl/rac_reset_sync.sv
--- a/rtl/rac_reset_sync.sv
+++ b/rtl/rac_reset_sync.sv
@@ -4,7 +4,8 @@
   input  logic clk,
   input  logic rst_in_n,
   input  logic test_mode,
-  output logic rst_out_n
+  output logic rst_out_n,
+  output logic handshake_open
 );
 
   logic stage1_qn;
@@ -32,6 +33,11 @@
     .QN    (stage2_qn)
   );
 
+  // Open the handshake outputs once both stages have released
+  // A pulse shorter than two clock periods can end before the domain's registers take the reset at the second
+  // edge, so the port reset alone would reopen the handshakes on the state from before the reset.
+  assign handshake_open = test_mode | (~stage1_qn & stage2_qn);
+
   // Bypass in test mode
   // Kit cells build the select without a consensus term, so case analysis on
   // test_mode cuts the port reset off from the domain in functional mode.
diff -ruN a/rtl/rac_slice.sv b/rtl/rac_slice.sv
--- a/rtl/rac_slice.sv
+++ b/rtl/rac_slice.sv
@@ -86,6 +86,8 @@
 
   logic core_rst_n;
   logic dma_rst_n;
+  logic core_handshake_open;
+  logic dma_handshake_open;
   logic cfg_rst_n;
 
   logic core_arrival_tready;
@@ -163,21 +165,24 @@
     .clk       (clk_core),
     .rst_in_n  (rst_core_n),
     .test_mode (test_mode),
-    .rst_out_n (core_rst_n)
+    .rst_out_n (core_rst_n),
+    .handshake_open (core_handshake_open)
   );
 
   rac_reset_sync u_rst_dma (
     .clk       (clk_dma),
     .rst_in_n  (rst_dma_n),
     .test_mode (test_mode),
-    .rst_out_n (dma_rst_n)
+    .rst_out_n (dma_rst_n),
+    .handshake_open (dma_handshake_open)
   );
 
   rac_reset_sync u_rst_cfg (
     .clk       (clk_cfg_mux),
     .rst_in_n  (rst_cfg_n),
     .test_mode (test_mode),
-    .rst_out_n (cfg_rst_n)
+    .rst_out_n (cfg_rst_n),
+    .handshake_open ()
   );
 
   // core domain
@@ -336,18 +341,19 @@
   );
 
   // Force the stream and host handshake outputs low with the port resets
-  // The port reset, not the synchronized one, gates them, so that no transfer
-  // completes at the edge on which a domain's logic is cleared. cfg_ack needs
+  // The port reset gates them at once, so that no transfer completes at the edge
+  // on which a domain's logic is cleared, and they stay low until the domain's
+  // synchronizer has released, even after a pulse shorter than a period. cfg_ack needs
   // no gate, because the access it reports is done before it rises, and a gate
   // would put rst_cfg_n on a path to a port with a 4.0 ns output budget, which
   // the 1.0 ns bound on reset paths cannot hold.
-  assign arrival_tready = core_arrival_tready & rst_core_n;
-  assign delivery_tvalid = core_delivery_tvalid & rst_core_n;
-  assign host_awvalid = dma_awvalid & rst_dma_n;
-  assign host_wvalid = dma_wvalid & rst_dma_n;
-  assign host_bready = dma_bready & rst_dma_n;
-  assign host_arvalid = dma_arvalid & rst_dma_n;
-  assign host_rready = dma_rready & rst_dma_n;
+  assign arrival_tready = core_arrival_tready & rst_core_n & core_handshake_open;
+  assign delivery_tvalid = core_delivery_tvalid & rst_core_n & core_handshake_open;
+  assign host_awvalid = dma_awvalid & rst_dma_n & dma_handshake_open;
+  assign host_wvalid = dma_wvalid & rst_dma_n & dma_handshake_open;
+  assign host_bready = dma_bready & rst_dma_n & dma_handshake_open;
+  assign host_arvalid = dma_arvalid & rst_dma_n & dma_handshake_open;
+  assign host_rready = dma_rready & rst_dma_n & dma_handshake_open;
   assign cfg_ack = regs_cfg_ack;
 
   // scan chains are stitched after placement
diff -ruN a/rtl/rac_spill_fill_core.sv b/rtl/rac_spill_fill_core.sv
--- a/rtl/rac_spill_fill_core.sv
+++ b/rtl/rac_spill_fill_core.sv
@@ -943,11 +943,14 @@
   end
 
   // Allocate pages for the ranges that fit above the reserve
+  // A dma reset in the record read keeps the kept ranges, whose chains the fail state then frees.
   always_ff @(posedge clk) begin
     if (fg_state_q == FG_WAIT || fg_state_q == FG_FILL_DESC || (fg_state_q == FG_RECORD_RECEIVE && dma_reset)) begin
       fill_range_q <= '0;
       fill_left_q <= '0;
-      kept_q <= '0;
+      if (fg_state_q != FG_RECORD_RECEIVE) begin
+        kept_q <= '0;
+      end
       fill_lost_q <= '0;
       total_q <= '0;
       fill_stop_q <= '0;
