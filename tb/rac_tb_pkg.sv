// Testbench classes of the reassembly cache slice

package rac_tb_pkg;
  import rac_model_pkg::*;

  localparam int KIND_NONE = 0;
  localparam int KIND_DESC = 1;
  localparam int KIND_PAGE = 2;
  localparam int KIND_RECORDS = 3;

  localparam int ERROR_DESC_WRITE = 1;
  localparam int ERROR_PAGE_WRITE = 2;
  localparam int ERROR_DESC_READ = 3;
  localparam int ERROR_PAGE_READ = 4;

  localparam int ROLE_NONE = 0;
  localparam int ROLE_EMPTY = 1;
  localparam int ROLE_FINAL = 2;

  localparam int MAX_MESSAGES = 40;

  // Host memory in 16-byte words, zero where never written
  class rac_host_mem;
    logic [127:0] words[longint unsigned];

    function logic [127:0] read(longint unsigned addr);
      longint unsigned key = addr >> 4;
      if (words.exists(key)) return words[key];
      return '0;
    endfunction

    function void write(longint unsigned addr, logic [127:0] data, logic [15:0] strobe);
      logic [127:0] word = read(addr);
      for (int b = 0; b < 16; b++) begin
        if (strobe[b]) word[8*b +: 8] = data[8*b +: 8];
      end
      words[addr >> 4] = word;
    endfunction

    function logic [255:0] read32(longint unsigned addr);
      return {read(addr + 16), read(addr)};
    endfunction

    function void clear();
      words.delete();
    endfunction
  endclass

  // One arrival segment
  class rac_segment;
    int unsigned conn;
    int unsigned first;
    int unsigned length;
    int          gap;
    bit          opens_window;
    bit          closes_window;

    function new(int unsigned conn, int unsigned first, int unsigned length, int gap = 0);
      this.conn = conn;
      this.first = first;
      this.length = length;
      this.gap = gap;
    endfunction

    function int beats();
      return (length + 31) / 32;
    endfunction
  endclass

  // One register access
  class rac_cfg_request;
    bit          write;
    logic [15:0] addr;
    logic [31:0] wdata;
    logic [31:0] rdata;
    bit          remote;
    bit          cut_by_reset;
    bit          started;
    bit          done;
    int          cycles;

    function new(bit write, logic [15:0] addr, logic [31:0] wdata, bit remote);
      this.write = write;
      this.addr = addr;
      this.wdata = wdata;
      this.remote = remote;
    endfunction
  endclass

  // One AXI burst seen on the host port
  class rac_burst;
    longint unsigned addr;
    int              beats;
    int              kind;
    int unsigned     conn;
    int              slot;
    logic [3:0]      id;
    logic [127:0]    data[$];
    logic [15:0]     strobe[$];
    logic [1:0]      worst;
    bit              orphan;
    bit              cut;
    bit              error_injected;
    int              role;
  endclass

  // Delivery and host bookkeeping of one connection
  class rac_track;
    int unsigned id;
    bit          pointer_known;
    int unsigned pointer;
    bit          delivered_any;
    int unsigned delivered_end;
    bit          sent_any;
    int unsigned origin;
    int unsigned sent_end;
    int unsigned seg_first[$];
    int unsigned seg_length[$];
    longint unsigned seg_cycle[$];

    bit          spill_active;
    bit          spill_counted;
    int          pages_written[$];
    bit          records_written;
    bit          empty_done;
    bit          empty_given_up;
    bit          may_hold_pages;
    bit          may_hold_none;
    bit          maybe_done;
    bit          maybe_stale;
    longint unsigned maybe_since;
    int          empty_attempts;
    int          final_attempts;
    logic [255:0] empty_image;
    logic [255:0] final_image;
    bit          loss_allowed;
    bit          dma_reset_in_spill;
    bit          loss_from_dma_reset;
    bit          spilled_since_fill;
    longint unsigned spill_started;
    longint unsigned last_accept;
    longint unsigned last_host_event;

    bit          fill_active;
    bit          fill_desc_done;
    logic [255:0] fill_desc;
    bit          records_read;
    int          reads_left;
    int          ranges_discarded_mask;

    function new(int unsigned id);
      this.id = id;
    endfunction

    function void record_sent(int unsigned first, int unsigned length, longint unsigned cycle);
      int unsigned last_end = first + length;
      if (!sent_any) begin
        sent_any = 1;
        origin = first;
        sent_end = last_end;
      end else if (seq_diff(last_end, sent_end) > 0) begin
        sent_end = last_end;
      end
      seg_first.push_back(first);
      seg_length.push_back(length);
      seg_cycle.push_back(cycle);
      if (seg_first.size() > 400) begin
        void'(seg_first.pop_front());
        void'(seg_length.pop_front());
        void'(seg_cycle.pop_front());
      end
    endfunction
  endclass

  // Checks and expected values of the whole bench
  class rac_env;
    rac_model    model;
    rac_host_mem mem;
    rac_track    tracks[int unsigned];
    int          num_ranges;

    int          errors;
    int          messages;
    longint unsigned now_core;

    longint unsigned desc_base;
    longint unsigned page_base;

    // delivery packet state
    bit          in_packet;
    logic [47:0] packet_user;
    int unsigned packet_conn;
    int unsigned candidate_first[$];
    int unsigned candidate_length[$];
    longint unsigned delivered_beats;
    int unsigned order_checked;

    // host port state
    rac_burst    writes_waiting_data[$];
    rac_burst    writes_waiting_response[$];
    logic [127:0] loose_data[$];
    logic [15:0] loose_strobe[$];
    bit          loose_last[$];
    rac_burst    reads_waiting[$];
    bit          core_reset_cut;

    // reads in issue order, slot -1 for a descriptor and 63 for page records
    int unsigned read_log_conn[$];
    int          read_log_slot[$];
    int          open_spills;

    // expected counters of the host side
    int unsigned misses;
    int unsigned spills;
    int unsigned axi_errors;
    logic [31:0] last_error = '0;
    int unsigned slack_misses;
    int unsigned slack_spills;

    // outcome counts for the report
    int unsigned outcome_count[outcome_e];
    int unsigned spill_log[$];
    int unsigned spills_with_pages;
    int unsigned spills_without_pages;
    int unsigned spills_told_late;
    int unsigned fill_log[$];

    function new(int num_ranges);
      this.num_ranges = num_ranges;
      model = new(num_ranges);
      mem = new();
    endfunction

    function void fail(string text);
      errors++;
      if (messages < MAX_MESSAGES) $display("ERROR [core cycle %0d] %s", now_core, text);
      messages++;
    endfunction

    function rac_track track(int unsigned id);
      if (!tracks.exists(id)) tracks[id] = new(id);
      return tracks[id];
    endfunction

    // Point the delivery check at the model's next expected byte
    function void sync_pointer(int unsigned id);
      rac_conn state = model.conn(id);
      rac_track item = track(id);
      item.pointer_known = state.known;
      item.pointer = state.expected;
    endfunction

    // ------------------------------------------------------------------
    // arrival

    function outcome_e arrival_first_beat(rac_segment segment);
      rac_track item = track(segment.conn);
      rac_conn state = model.conn(segment.conn);
      bit was_known = state.known;
      outcome_e outcome;
      item.record_sent(segment.first, segment.length, now_core);
      item.last_accept = now_core;
      if (!was_known) begin
        item.pointer_known = 1;
        item.pointer = segment.first;
      end
      outcome = model.accept(segment.conn, segment.first, segment.length, now_core);
      outcome_count[outcome]++;
      return outcome;
    endfunction

    // ------------------------------------------------------------------
    // delivery

    // In-order segments leave in the order of arrival, each with the stored ranges it reaches
    // right behind it, whatever the connection
    function void check_order(int unsigned conn);
      while (model.order_conn.size() > 0 && tracks.exists(model.order_conn[0]) &&
             seq_diff(tracks[model.order_conn[0]].pointer, model.order_end[0]) >= 0) begin
        void'(model.order_conn.pop_front());
        void'(model.order_end.pop_front());
      end
      if (!model.order_valid || model.order_conn.size() == 0) return;
      order_checked++;
      if (model.order_conn[0] == conn) return;
      fail($sformatf("connection %0d delivered while connection %0d, issued earlier, is delivered only to %0d of %0d",
                     conn, model.order_conn[0], tracks[model.order_conn[0]].pointer, model.order_end[0]));
      model.order_stop();
    endfunction

    function void delivery_abandon();
      in_packet = 0;
      candidate_first.delete();
      candidate_length.delete();
    endfunction

    function void delivery_beat(logic [255:0] data, logic [31:0] keep, logic last, logic [47:0] user);
      int low = -1;
      int high = -1;
      int unsigned conn;
      int unsigned seq;
      rac_track item;
      rac_conn state;
      int kept;
      int bad_bytes = 0;
      int first_bad = -1;
      int unsigned keep_first[$];
      int unsigned keep_length[$];

      delivered_beats++;
      if (keep == 0) begin
        fail("delivery beat with tkeep zero");
        if (last) delivery_abandon();
        return;
      end
      for (int lane = 0; lane < 32; lane++) begin
        if (keep[lane]) begin
          if (low < 0) low = lane;
          high = lane;
        end
      end
      kept = high - low + 1;
      if ($countones(keep) != kept)
        fail($sformatf("delivery tkeep %h is not one run of bytes", keep));

      conn = user[15:0];
      if (!in_packet) begin
        check_order(conn);
        packet_user = user;
        packet_conn = conn;
        seq = user[47:16];
        if (!tracks.exists(conn)) begin
          fail($sformatf("delivery for connection %0d, which never arrived", conn));
          if (last) delivery_abandon(); else in_packet = 1;
          return;
        end
        item = tracks[conn];
        if (!item.pointer_known) begin
          fail($sformatf("connection %0d delivered sequence %0d while it has no expected start", conn, seq));
          item.pointer_known = 1;
          item.pointer = seq;
        end else if (seq != item.pointer) begin
          string origin = "";
          string kind = "missing";
          if (seq_diff(seq, item.pointer) < 0) kind = "repeated";
          // name the newest segment that held the first missing byte
          for (int s = item.seg_first.size() - 1; s >= 0; s--) begin
            if (seq_diff(seq, item.pointer) > 0 && item.seg_first[s] == item.pointer) begin
              origin = $sformatf(", the segment of %0d bytes there was accepted at core cycle %0d",
                                 item.seg_length[s], item.seg_cycle[s]);
              break;
            end
          end
          fail($sformatf("connection %0d packet starts at sequence %0d, expected %0d (%0d bytes %s%s)",
                         conn, seq, item.pointer, seq_diff(seq, item.pointer) < 0 ? -seq_diff(seq, item.pointer) : seq_diff(seq, item.pointer),
                         kind, origin));
          item.pointer = seq;
        end
        candidate_first.delete();
        candidate_length.delete();
        foreach (item.seg_first[s]) begin
          int unsigned offset = item.pointer - item.seg_first[s];
          if (offset < item.seg_length[s] && offset % 32 == low) begin
            candidate_first.push_back(item.seg_first[s]);
            candidate_length.push_back(item.seg_length[s]);
          end
        end
        in_packet = 1;
      end else begin
        item = tracks[packet_conn];
        if (user != packet_user)
          fail($sformatf("delivery tuser changed within a packet (%h then %h)", packet_user, user));
        if (low != 0)
          fail($sformatf("connection %0d: null bytes at the start of a beat that does not start its packet (keep %h)", packet_conn, keep));
      end

      conn = packet_conn;
      state = model.conn(conn);
      if (!last && high != 31)
        fail($sformatf("connection %0d: beat without tlast ends at lane %0d (keep %h)", conn, high, keep));

      // bytes against the payload of this connection
      for (int lane = low; lane <= high; lane++) begin
        if (data[8*lane +: 8] !== payload_byte(conn, item.pointer + (lane - low))) begin
          bad_bytes++;
          if (first_bad < 0) first_bad = lane;
        end
      end
      if (bad_bytes > 0)
        fail($sformatf("connection %0d: %0d of %0d bytes wrong from sequence %0d (lane %0d has %h, expected %h)",
                       conn, bad_bytes, kept, item.pointer + (first_bad - low), first_bad,
                       data[8*first_bad +: 8], payload_byte(conn, item.pointer + (first_bad - low))));

      // the packet must come from one arrived segment, in its lanes
      foreach (candidate_first[c]) begin
        int unsigned offset = item.pointer - candidate_first[c];
        if (offset % 32 == low && offset + kept <= candidate_length[c]) begin
          keep_first.push_back(candidate_first[c]);
          keep_length.push_back(candidate_length[c]);
        end
      end
      candidate_first = keep_first;
      candidate_length = keep_length;
      if (candidate_first.size() == 0 && bad_bytes == 0)
        fail($sformatf("connection %0d: bytes from sequence %0d in lanes %0d-%0d fit no arrived segment",
                       conn, item.pointer, low, high));

      item.pointer += kept;
      if (!item.delivered_any || seq_diff(item.pointer, item.delivered_end) > 0) item.delivered_end = item.pointer;
      item.delivered_any = 1;
      model.delivered(conn, item.pointer);

      // never ahead of what the model delivers
      if (!state.unsure && state.known && seq_diff(item.pointer, state.expected) > 0)
        fail($sformatf("connection %0d delivered up to %0d, beyond the model's expected sequence %0d",
                       conn, item.pointer, state.expected));
      if (seq_diff(item.pointer, item.sent_end) > 0)
        fail($sformatf("connection %0d delivered up to %0d, beyond every byte sent (%0d)", conn, item.pointer, item.sent_end));

      if (last) begin
        bit ends_well = 0;
        foreach (candidate_first[c]) begin
          int unsigned offset = item.pointer - candidate_first[c];
          if (offset == candidate_length[c] || offset % PAGE_BYTES == 0) ends_well = 1;
        end
        if (!ends_well && candidate_first.size() > 0)
          fail($sformatf("connection %0d: tlast at sequence %0d is neither the end of its segment nor a page end",
                         conn, item.pointer));
        delivery_abandon();
      end
    endfunction

    // ------------------------------------------------------------------
    // host port

    function void classify(longint unsigned addr, int beats, output int kind, output int unsigned conn, output int slot);
      kind = KIND_NONE;
      conn = 0;
      slot = 0;
      if (addr >= desc_base && addr < desc_base + 64'h20_0000) begin
        kind = KIND_DESC;
        conn = (addr - desc_base) / 32;
        if ((addr - desc_base) % 32 != 0 || beats != 2) kind = KIND_NONE;
      end else if (addr >= page_base && addr < page_base + 64'h4000_0000) begin
        conn = (addr - page_base) / 16384;
        slot = ((addr - page_base) % 16384) / 256;
        kind = slot == 63 ? KIND_RECORDS : KIND_PAGE;
        if ((addr - page_base) % 256 != 0 || beats != 16) kind = KIND_NONE;
      end
    endfunction

    function void check_burst(string channel, longint unsigned addr, logic [7:0] len, logic [2:0] size,
                              logic [1:0] burst, logic [3:0] id, logic [3:0] id_expected);
      if (burst !== 2'd1) fail($sformatf("%s burst type %0d at %h", channel, burst, addr));
      if (size !== 3'd4) fail($sformatf("%s size %0d at %h", channel, size, addr));
      if (id !== id_expected) fail($sformatf("%s ID %0d at %h", channel, id, addr));
      if (addr % 16 != 0) fail($sformatf("%s address %h not 16-byte aligned", channel, addr));
      if ((addr % 4096) + (len + 1) * 16 > 4096) fail($sformatf("%s at %h, %0d beats, crosses 4 KB", channel, addr, len + 1));
    endfunction

    // First cycle of a write address: the order of a spill's writes
    function void aw_first_valid(longint unsigned addr, logic [7:0] len);
      int kind;
      int unsigned conn;
      int slot;
      int open_writes = 0;
      rac_track item;
      classify(addr, len + 1, kind, conn, slot);
      if (kind == KIND_NONE || core_reset_cut) return;
      item = track(conn);

      // no page slot is overwritten while the host copy may name it
      if (kind == KIND_PAGE || kind == KIND_RECORDS) begin
        if (names_pages(mem.read32(desc_base + 64'(conn) * 32)))
          fail($sformatf("slot %0d of connection %0d written while its host descriptor names pages", slot, conn));
        if (item.spill_active && item.empty_given_up)
          fail($sformatf("slot %0d of connection %0d written after its descriptor with every range empty failed three times",
                         slot, conn));
        else if (!(item.spill_active && (item.empty_done || item.loss_from_dma_reset)))
          fail($sformatf("slot %0d of connection %0d written before its descriptor with every range empty has its response",
                         slot, conn));
        return;
      end

      // a descriptor goes out only after every earlier write of its spill has its response
      foreach (writes_waiting_response[w]) begin
        if (!writes_waiting_response[w].orphan && writes_waiting_response[w].kind != KIND_NONE &&
            writes_waiting_response[w].conn == conn)
          open_writes++;
      end
      if (open_writes != 0)
        fail($sformatf("descriptor write of connection %0d issued with %0d earlier writes of its spill unanswered",
                       conn, open_writes));
      if (item.spill_active && item.pages_written.size() > 0 && !item.records_written)
        fail($sformatf("descriptor write of connection %0d before its page records", conn));
    endfunction

    // Bookkeeping of one spill, from its first write to its final descriptor
    function void spill_count(rac_track owner, bit counted);
      if (owner.spill_counted == counted) return;
      owner.spill_counted = counted;
      if (counted) open_spills++;
      else open_spills--;
    endfunction

    function void spill_start(rac_track owner);
      owner.spill_active = 1;
      spill_count(owner, 1);
      owner.pages_written.delete();
      owner.records_written = 0;
      owner.empty_done = 0;
      owner.empty_given_up = 0;
      owner.may_hold_pages = 1;
      owner.may_hold_none = 1;
      owner.maybe_done = 0;
      owner.maybe_stale = 0;
      owner.empty_attempts = 0;
      owner.final_attempts = 0;
      owner.loss_allowed = 0;
      owner.dma_reset_in_spill = 0;
      owner.loss_from_dma_reset = 0;
      owner.spill_started = now_core;
    endfunction

    // A segment accepted after the spill began missed, so it comes after the spilled state
    function bit undo_after_spill(rac_track owner);
      rac_conn state = model.conn(owner.id);
      if (owner.last_accept <= owner.spill_started || state.unsure) return 0;
      model.undo_last(owner.id);
      return 1;
    endfunction

    function void spill_end(rac_track owner);
      if (owner.pages_written.size() > 0) spills_with_pages++;
      else spills_without_pages++;
      owner.spill_active = 0;
      owner.maybe_done = 0;
      spill_count(owner, 0);
      owner.spilled_since_fill = 1;
      model.conn(owner.id).spilling = 0;
    endfunction

    // The final descriptor has its response: the host copy is the new state
    function void spill_written(rac_track owner, logic [255:0] descriptor);
      rac_conn state = model.conn(owner.id);
      int missing;
      bit redo;
      spill_end(owner);
      check_host_copy(owner.id, 1);
      if (state.unsure) return;
      missing = model.spill_match(owner.id, descriptor, !owner.loss_allowed);
      if (missing > 0 && owner.loss_allowed) begin
        redo = undo_after_spill(owner);
        missing = model.spill_match(owner.id, descriptor, 0);
        // a dma reset takes ranges out without saying whether they count
        if (owner.loss_from_dma_reset) model.slack_ranges_lost += missing > 0 ? missing : MAX_RANGES;
        else model.ranges_lost += missing > 0 ? missing : 0;
        model.load(owner.id, descriptor);
        if (redo) model.redo_last(owner.id);
      end
    endfunction

    // Every attempt failed: the host copy stays as it was
    function void spill_stale(rac_track owner);
      rac_conn state = model.conn(owner.id);
      bit redo = undo_after_spill(owner);
      if (!state.unsure) begin
        if (owner.empty_given_up) model.ranges_lost += state.ranges.size();
        else model.slack_ranges_lost += state.ranges.size();
      end
      spill_end(owner);
      model.load(owner.id, mem.read32(desc_base + 64'(owner.id) * 32));
      sync_pointer(owner.id);
      if (redo) model.redo_last(owner.id);
    endfunction

    // A spill that may have ended with its descriptor with every range empty ends there
    function void settle_maybe_done(rac_track owner);
      if (!owner.maybe_done) return;
      spills_told_late++;
      if (owner.maybe_stale) spill_stale(owner);
      else spill_written(owner, owner.empty_image);
    endfunction

    function bit has_ranges(logic [255:0] descriptor);
      for (int r = 0; r < MAX_RANGES; r++) begin
        if (descriptor[64 + 48*r + 16 +: 16] != 0) return 1;
      end
      return 0;
    endfunction

    function void aw_handshake(longint unsigned addr, logic [7:0] len, logic [2:0] size, logic [1:0] burst, logic [3:0] id);
      rac_burst item = new();
      rac_track owner;
      check_burst("write", addr, len, size, burst, id, 4'd0);
      item.addr = addr;
      item.beats = len + 1;
      classify(addr, item.beats, item.kind, item.conn, item.slot);
      if (item.kind == KIND_NONE)
        fail($sformatf("write of %0d beats at %h is outside the descriptor table and page area", item.beats, addr));
      writes_waiting_data.push_back(item);
      writes_waiting_response.push_back(item);

      // a burst the core reset cut short finishes with zero strobes
      if (core_reset_cut) begin
        item.cut = 1;
        item.orphan = 1;
      end

      // spill bookkeeping
      if (item.kind != KIND_NONE && !item.orphan) begin
        owner = track(item.conn);
        if (!owner.spill_active && owner.spilled_since_fill) begin
          // the descriptor closes a spill: a write after its response opens no new one
          fail($sformatf("write of %0d beats at %h for connection %0d after the descriptor that ended its spill",
                         item.beats, addr, item.conn));
          spill_start(owner);
          owner.loss_allowed = 1;
        end else if (!owner.spill_active) begin
          rac_conn state = model.conn(item.conn);
          if (!state.resident && !core_reset_cut)
            fail($sformatf("spill of connection %0d, which is not resident", item.conn));
          spill_start(owner);
          owner.last_host_event = now_core;
          state.resident = 0;
          state.spilling = 1;
          spills++;
          spill_log.push_back(item.conn);
        end
        if (owner.maybe_done) begin
          // a write after the descriptor with every range empty: the spill goes on
          owner.maybe_done = 0;
          spill_count(owner, 1);
        end
        if (item.kind == KIND_PAGE) begin
          if (item.slot > 62) fail($sformatf("page write of connection %0d to slot %0d", item.conn, item.slot));
          foreach (owner.pages_written[p]) begin
            if (owner.pages_written[p] == item.slot)
              fail($sformatf("connection %0d slot %0d written twice in one spill", item.conn, item.slot));
          end
          owner.pages_written.push_back(item.slot);
          if (owner.records_written)
            fail($sformatf("page write of connection %0d after its page records", item.conn));
        end
        if (item.kind == KIND_RECORDS) begin
          if (owner.pages_written.size() == 0)
            fail($sformatf("page records of connection %0d written with no page", item.conn));
          owner.records_written = 1;
        end
      end
      take_loose_data();
    endfunction

    function void w_beat(logic [127:0] data, logic [15:0] strobe, logic last);
      loose_data.push_back(data);
      loose_strobe.push_back(strobe);
      loose_last.push_back(last);
      take_loose_data();
    endfunction

    // Join write data beats to their addresses
    function void take_loose_data();
      while (loose_data.size() > 0 && writes_waiting_data.size() > 0) begin
        rac_burst item = writes_waiting_data[0];
        logic [15:0] strobe = loose_strobe.pop_front();
        logic last = loose_last.pop_front();
        item.data.push_back(loose_data.pop_front());
        item.strobe.push_back(strobe);
        // a started descriptor write always completes with its data
        if (strobe !== 16'hFFFF && item.kind == KIND_DESC) begin
          string when = "";
          if (item.cut) when = " after a core reset";
          fail($sformatf("descriptor write at %h beat %0d has strobe %h%s", item.addr, item.data.size() - 1, strobe, when));
        end else if (strobe !== 16'hFFFF && !(strobe === 16'h0000 && item.cut)) begin
          fail($sformatf("write at %h beat %0d has strobe %h", item.addr, item.data.size() - 1, strobe));
        end
        if (last !== (item.data.size() == item.beats))
          fail($sformatf("write at %h: wlast %0d on beat %0d of %0d", item.addr, last, item.data.size() - 1, item.beats));
        if (item.data.size() == item.beats) begin
          void'(writes_waiting_data.pop_front());
          write_data_done(item);
        end
      end
    endfunction

    // A descriptor with every range empty and no page before it opens a spill with pages, or is a
    // spill's only write; which one it is shows in the model's recent states or in what follows
    function void write_data_done(rac_burst item);
      rac_track owner;
      rac_conn state;
      logic [255:0] descriptor;
      bit with_ranges;
      bit without_ranges;
      if (item.kind != KIND_DESC) return;
      owner = track(item.conn);
      state = model.conn(item.conn);
      descriptor = {item.data[1], item.data[0]};

      // a descriptor write that the core reset found started completes with a state of the connection
      if (item.cut) begin
        check_descriptor(item.conn, descriptor, 0);
        if (!state.unsure && model.spill_match(item.conn, descriptor, 1) < 0)
          fail($sformatf("descriptor of connection %0d completed across a core reset (E %0d) matches no recent state",
                         item.conn, descriptor[31:0]));
        return;
      end
      if (item.orphan) return;

      if (!has_ranges(descriptor) && owner.pages_written.size() == 0 && !owner.records_written &&
          !owner.empty_done && !owner.empty_given_up) begin
        item.role = ROLE_EMPTY;
        owner.empty_attempts++;
        if (owner.empty_attempts > 3)
          fail($sformatf("descriptor of connection %0d with every range empty written %0d times in one spill",
                         item.conn, owner.empty_attempts));
        if (owner.empty_attempts == 1 || owner.dma_reset_in_spill) begin
          owner.empty_image = descriptor;
          owner.dma_reset_in_spill = 0;
        end else if (descriptor !== owner.empty_image) begin
          fail($sformatf("descriptor of connection %0d with every range empty rewritten with other contents", item.conn));
        end
        check_descriptor(item.conn, descriptor, 0);
        if (state.unsure || owner.loss_from_dma_reset) begin
          owner.may_hold_pages = 1;
          owner.may_hold_none = 1;
        end else begin
          model.expected_match(item.conn, descriptor[31:0], with_ranges, without_ranges);
          owner.may_hold_pages = with_ranges;
          owner.may_hold_none = without_ranges;
          if (!with_ranges && !without_ranges)
            fail($sformatf("descriptor of connection %0d with every range empty has E %0d, which no recent state has (model E %0d)",
                           item.conn, descriptor[31:0], state.expected));
        end
        return;
      end

      item.role = ROLE_FINAL;
      if (owner.empty_done && owner.pages_written.size() == 0 && !owner.records_written && !owner.loss_from_dma_reset)
        fail($sformatf("descriptor of connection %0d written again after its descriptor with every range empty, with no page between",
                       item.conn));
      if (owner.empty_given_up && has_ranges(descriptor))
        fail($sformatf("descriptor of connection %0d names ranges after its descriptor with every range empty failed three times",
                       item.conn));
      owner.final_attempts++;
      if (owner.final_attempts > 3)
        fail($sformatf("descriptor of connection %0d written %0d times in one spill", item.conn, owner.final_attempts));
      if (owner.final_attempts == 1 || owner.dma_reset_in_spill) begin
        owner.final_image = descriptor;
        owner.dma_reset_in_spill = 0;
      end else if (descriptor !== owner.final_image) begin
        fail($sformatf("descriptor of connection %0d rewritten with other contents", item.conn));
      end
      check_descriptor(item.conn, descriptor, 1);
    endfunction

    // Fields of a descriptor, and the spilled state against the model
    function void check_descriptor(int unsigned conn, logic [255:0] descriptor, bit from_spill);
      bit [63:0] used_slots = '0;
      rac_conn state = model.conn(conn);
      rac_track owner = track(conn);
      int missing;
      if (descriptor[32] !== 1'b1) fail($sformatf("descriptor of connection %0d written with valid clear", conn));
      if (descriptor[47:33] !== '0) fail($sformatf("descriptor of connection %0d has reserved bits 47:33 set", conn));
      if (descriptor[63:48] !== 16'(conn))
        fail($sformatf("descriptor of connection %0d names connection %0d", conn, descriptor[63:48]));
      for (int r = 0; r < MAX_RANGES; r++) begin
        logic [15:0] offset = descriptor[64 + 48*r +: 16];
        logic [15:0] length = descriptor[64 + 48*r + 16 +: 16];
        logic [5:0]  slot = descriptor[64 + 48*r + 32 +: 6];
        logic [5:0]  count = descriptor[64 + 48*r + 38 +: 6];
        if (descriptor[64 + 48*r + 44 +: 4] !== '0)
          fail($sformatf("descriptor of connection %0d range %0d has reserved bits set", conn, r));
        if (length == 0) continue;
        if (r >= num_ranges)
          fail($sformatf("descriptor of connection %0d uses range %0d with NUM_RANGES %0d", conn, r, num_ranges));
        if (offset == 0 || int'(offset) + int'(length) > WINDOW_BYTES)
          fail($sformatf("descriptor of connection %0d range %0d at offset %0d length %0d", conn, r, offset, length));
        if (count == 0 || int'(slot) + int'(count) > 63)
          fail($sformatf("descriptor of connection %0d range %0d slots %0d count %0d", conn, r, slot, count));
        for (int s = slot; s < int'(slot) + int'(count) && s < 64; s++) begin
          if (used_slots[s]) fail($sformatf("descriptor of connection %0d names slot %0d twice", conn, s));
          used_slots[s] = 1;
        end
        if (from_spill) begin
          for (int s = slot; s < int'(slot) + int'(count) && s < 63; s++) begin
            bit found = 0;
            foreach (owner.pages_written[p]) if (owner.pages_written[p] == s) found = 1;
            if (!found && !owner.loss_allowed)
              fail($sformatf("descriptor of connection %0d names slot %0d, not written in this spill", conn, s));
          end
        end
      end
      if (!from_spill || state.unsure) return;
      missing = model.spill_match(conn, descriptor, !owner.loss_allowed);
      if (missing < 0) begin
        fail($sformatf("descriptor of connection %0d (E %0d) matches no recent state of the model (E %0d, %0d ranges)",
                       conn, descriptor[31:0], state.expected, state.ranges.size()));
      end else if (missing > 0 && !owner.loss_allowed) begin
        fail($sformatf("descriptor of connection %0d leaves out %0d ranges with no error", conn, missing));
      end
    endfunction

    function void b_handshake(logic [3:0] id, logic [1:0] resp);
      rac_burst item;
      rac_track owner;
      logic [255:0] descriptor;
      if (id !== 4'd0) fail($sformatf("write response with ID %0d", id));
      if (writes_waiting_response.size() == 0) begin
        fail("write response with no write open");
        return;
      end
      item = writes_waiting_response.pop_front();
      if (item.data.size() != item.beats && !item.orphan)
        fail($sformatf("write response at %h before all its data", item.addr));
      if (resp[1]) begin
        axi_errors++;
        last_error = {12'd0, 4'(item.kind == KIND_DESC ? ERROR_DESC_WRITE : ERROR_PAGE_WRITE), 16'(item.conn)};
      end
      if (item.orphan || item.kind == KIND_NONE) return;
      owner = track(item.conn);
      if (item.kind != KIND_DESC) begin
        if (resp[1]) owner.loss_allowed = 1;
        return;
      end
      if (item.cut) return;
      descriptor = {item.data[1], item.data[0]};

      // descriptor with every range empty
      if (item.role == ROLE_EMPTY) begin
        if (!resp[1]) begin
          owner.empty_done = 1;
          check_host_copy(item.conn, 1);
          if (!owner.may_hold_none) return;
          if (!owner.may_hold_pages) begin
            spill_written(owner, descriptor);
            return;
          end
          owner.maybe_done = 1;
          owner.maybe_stale = 0;
          owner.maybe_since = now_core;
          spill_count(owner, 0);
        end else if (owner.empty_attempts >= 3) begin
          // no page is written and every range is discarded
          owner.empty_given_up = 1;
          owner.loss_allowed = 1;
          if (!owner.may_hold_none) return;
          if (!owner.may_hold_pages) begin
            spill_stale(owner);
            return;
          end
          owner.maybe_done = 1;
          owner.maybe_stale = 1;
          owner.maybe_since = now_core;
          spill_count(owner, 0);
        end
        return;
      end

      // final descriptor
      if (!resp[1]) spill_written(owner, descriptor);
      else if (owner.final_attempts >= 3) spill_stale(owner);
    endfunction

    function void ar_handshake(longint unsigned addr, logic [7:0] len, logic [2:0] size, logic [1:0] burst, logic [3:0] id);
      rac_burst item = new();
      rac_track owner;
      rac_conn state;
      check_burst("read", addr, len, size, burst, id, 4'd1);
      item.addr = addr;
      item.beats = len + 1;
      classify(addr, item.beats, item.kind, item.conn, item.slot);
      item.worst = 2'd0;
      reads_waiting.push_back(item);
      if (core_reset_cut) begin
        item.orphan = 1;
        return;
      end
      if (item.kind == KIND_NONE) begin
        fail($sformatf("read of %0d beats at %h is outside the descriptor table and page area", item.beats, addr));
        return;
      end
      owner = track(item.conn);
      state = model.conn(item.conn);
      read_log_conn.push_back(item.conn);
      read_log_slot.push_back(item.kind == KIND_DESC ? -1 : item.slot);
      case (item.kind)
        KIND_DESC: begin
          if (state.resident && !core_reset_cut)
            fail($sformatf("fill of connection %0d, which is already resident", item.conn));
          settle_maybe_done(owner);
          if (owner.spill_active)
            fail($sformatf("fill of connection %0d before its spill has its descriptor response", item.conn));
          state.resident = 1;
          state.filling = 1;
          owner.spilled_since_fill = 0;
          owner.last_host_event = now_core;
          fill_log.push_back(item.conn);
          owner.fill_active = 1;
          owner.fill_desc_done = 0;
          owner.records_read = 0;
          owner.ranges_discarded_mask = 0;
          misses++;
        end
        KIND_RECORDS: begin
          if (!owner.fill_active || !owner.fill_desc_done)
            fail($sformatf("page record read of connection %0d outside a fill", item.conn));
          else if (!names_pages(owner.fill_desc))
            fail($sformatf("page record read of connection %0d whose descriptor names no page", item.conn));
          if (owner.records_read)
            fail($sformatf("page records of connection %0d read twice in one fill", item.conn));
          owner.records_read = 1;
        end
        KIND_PAGE: begin
          if (!owner.fill_active || !owner.records_read)
            fail($sformatf("page read of connection %0d slot %0d before its page records", item.conn, item.slot));
          else if (range_of_slot(owner.fill_desc, item.slot) < 0)
            fail($sformatf("page read of connection %0d slot %0d, which its descriptor does not name", item.conn, item.slot));
        end
      endcase
    endfunction

    function bit names_pages(logic [255:0] descriptor);
      if (!descriptor[32]) return 0;
      for (int r = 0; r < MAX_RANGES; r++) begin
        if (descriptor[64 + 48*r + 16 +: 16] != 0) return 1;
      end
      return 0;
    endfunction

    function int range_of_slot(logic [255:0] descriptor, int slot);
      for (int r = 0; r < MAX_RANGES; r++) begin
        int first = descriptor[64 + 48*r + 32 +: 6];
        int count = descriptor[64 + 48*r + 38 +: 6];
        if (descriptor[64 + 48*r + 16 +: 16] != 0 && slot >= first && slot < first + count) return r;
      end
      return -1;
    endfunction

    function void r_beat(logic [127:0] data, logic [3:0] id, logic [1:0] resp, logic last);
      rac_burst item;
      if (id !== 4'd1) fail($sformatf("read data with ID %0d", id));
      if (reads_waiting.size() == 0) begin
        fail("read data with no read open");
        return;
      end
      item = reads_waiting[0];
      item.data.push_back(data);
      if (resp > item.worst) item.worst = resp;
      if (last !== (item.data.size() == item.beats))
        fail($sformatf("read at %h: rlast %0d on beat %0d of %0d", item.addr, last, item.data.size() - 1, item.beats));
      if (item.data.size() == item.beats) begin
        void'(reads_waiting.pop_front());
        read_done(item);
      end
    endfunction

    function void read_done(rac_burst item);
      rac_track owner;
      rac_conn state;
      if (item.worst[1]) begin
        axi_errors++;
        last_error = {12'd0, 4'(item.kind == KIND_DESC ? ERROR_DESC_READ : ERROR_PAGE_READ), 16'(item.conn)};
      end
      if (item.orphan || item.kind == KIND_NONE) return;
      owner = track(item.conn);
      state = model.conn(item.conn);
      case (item.kind)
        KIND_DESC: begin
          if (item.worst[1]) begin
            // the segment that missed is dropped and the tag stays invalid
            state.resident = 0;
            state.filling = 0;
            owner.fill_active = 0;
            model.drop_last(item.conn);
            return;
          end
          owner.fill_desc = {item.data[1], item.data[0]};
          owner.fill_desc_done = 1;
          owner.reads_left = 0;
          if (names_pages(owner.fill_desc)) begin
            owner.reads_left = 1;
            for (int r = 0; r < MAX_RANGES; r++) begin
              if (owner.fill_desc[64 + 48*r + 16 +: 16] != 0) owner.reads_left += owner.fill_desc[64 + 48*r + 38 +: 6];
            end
          end
          if (owner.reads_left == 0) owner.fill_active = 0;
          if (state.unsure) model.slack_ranges_lost += MAX_RANGES;
          else if (names_pages(owner.fill_desc)) fill_pages_outcome(item.conn);
        end
        KIND_RECORDS: begin
          owner.reads_left--;
          if (item.worst[1]) discard_ranges(item.conn, -1);
        end
        KIND_PAGE: begin
          owner.reads_left--;
          if (item.worst[1]) discard_ranges(item.conn, range_of_slot(owner.fill_desc, item.slot));
        end
      endcase
      if (owner.reads_left <= 0 && owner.fill_desc_done) owner.fill_active = 0;
    endfunction

    // Pages of a fill come back only above the reserve, a range whole or not at all
    function void fill_pages_outcome(int unsigned conn);
      rac_track owner = track(conn);
      int need = 0;
      int smallest = TOTAL_PAGES;
      int free_low = TOTAL_PAGES - model.used_high(now_core, conn);
      int free_high = TOTAL_PAGES - model.used_low(conn);
      for (int r = 0; r < MAX_RANGES; r++) begin
        int pages = owner.fill_desc[64 + 48*r + 38 +: 6];
        if (owner.fill_desc[64 + 48*r + 16 +: 16] == 0) continue;
        need += pages;
        if (pages < smallest) smallest = pages;
      end
      if (free_low - need >= model.reserve()) return;
      if (smallest > free_high - model.reserve()) begin
        discard_ranges(conn, -1);
        return;
      end
      model.make_unsure(conn);
    endfunction

    // Ranges of a fill lost, -1 for all
    function void discard_ranges(int unsigned conn, int which);
      rac_track owner = track(conn);
      rac_conn state = model.conn(conn);
      int unsigned firsts[$];
      for (int r = 0; r < MAX_RANGES; r++) begin
        if (owner.fill_desc[64 + 48*r + 16 +: 16] == 0) continue;
        if (which >= 0 && which != r) continue;
        if (owner.ranges_discarded_mask[r]) continue;
        owner.ranges_discarded_mask[r] = 1;
        firsts.push_back(owner.fill_desc[31:0] + owner.fill_desc[64 + 48*r +: 16]);
      end
      if (state.unsure || firsts.size() == 0) return;
      model.discard_and_replay(conn, firsts);
      sync_pointer_if_unknown(conn);
    endfunction

    function void sync_pointer_if_unknown(int unsigned conn);
      rac_track item = track(conn);
      rac_conn state = model.conn(conn);
      if (!item.pointer_known && state.known) begin
        item.pointer_known = 1;
        item.pointer = state.expected;
      end
    endfunction

    // A valid host copy must agree with its page records and pages
    function void check_host_copy(int unsigned conn, bit report);
      logic [255:0] descriptor = mem.read32(desc_base + 64'(conn) * 32);
      longint unsigned area = page_base + 64'(conn) * 16384;
      int unsigned expected;
      if (!descriptor[32]) return;
      expected = descriptor[31:0];
      for (int r = 0; r < MAX_RANGES; r++) begin
        int unsigned offset = descriptor[64 + 48*r +: 16];
        int unsigned length = descriptor[64 + 48*r + 16 +: 16];
        int first_slot = descriptor[64 + 48*r + 32 +: 6];
        int count = descriptor[64 + 48*r + 38 +: 6];
        int unsigned covered;
        int unsigned previous_start;
        if (length == 0) continue;
        covered = offset;
        previous_start = offset;
        for (int s = first_slot; s < first_slot + count && s < 63; s++) begin
          logic [127:0] word = mem.read(area + 63 * 256 + (s / 4) * 16);
          logic [31:0] record = word[32 * (s % 4) +: 32];
          int unsigned page_offset = 16'(record[15:0] - expected[15:0]);
          int unsigned bytes = record[24:16];
          int bad = 0;
          if (record[31:25] != 0 || bytes == 0 || bytes > 256) begin
            fail($sformatf("host copy of connection %0d: record of slot %0d is %h", conn, s, record));
            continue;
          end
          if (page_offset < previous_start)
            fail($sformatf("host copy of connection %0d: slot %0d starts at offset %0d, before the slot ahead of it",
                           conn, s, page_offset));
          if (page_offset > covered)
            fail($sformatf("host copy of connection %0d: range %0d has a hole at offset %0d", conn, r, covered));
          if (page_offset + bytes > offset + length)
            fail($sformatf("host copy of connection %0d: slot %0d runs past range %0d", conn, s, r));
          if (page_offset + bytes > covered) covered = page_offset + bytes;
          previous_start = page_offset;
          for (int b = 0; b < int'(bytes); b++) begin
            logic [127:0] data = mem.read(area + s * 256 + (b / 16) * 16);
            if (data[8 * (b % 16) +: 8] !== payload_byte(conn, expected + page_offset + b)) bad++;
          end
          if (bad > 0) fail($sformatf("host copy of connection %0d: slot %0d has %0d wrong bytes", conn, s, bad));
        end
        if (covered != offset + length)
          fail($sformatf("host copy of connection %0d: range %0d pages cover offsets %0d to %0d of %0d to %0d",
                         conn, r, offset, covered, offset, offset + length));
      end
    endfunction

    // ------------------------------------------------------------------
    // resets

    function void core_reset_asserted();
      delivery_abandon();
      model.clear_pending();
      model.order_stop();
      foreach (model.conns[id]) begin
        model.conns[id].resident = 0;
        model.conns[id].filling = 0;
        model.conns[id].spilling = 0;
      end
      foreach (tracks[id]) begin
        tracks[id].spill_active = 0;
        tracks[id].spill_counted = 0;
        tracks[id].maybe_done = 0;
        tracks[id].pages_written.delete();
        tracks[id].records_written = 0;
        tracks[id].fill_active = 0;
        tracks[id].spilled_since_fill = 0;
      end
      open_spills = 0;
      foreach (writes_waiting_response[w]) begin
        writes_waiting_response[w].orphan = 1;
        writes_waiting_response[w].cut = 1;
      end
      foreach (reads_waiting[r]) reads_waiting[r].orphan = 1;
      core_reset_cut = 1;
      model.clear_counters();
      misses = 0;
      spills = 0;
      slack_misses = 1;
      slack_spills = 1;
    endfunction

    // Every connection restarts from its host copy
    function void reload_from_host();
      foreach (tracks[id]) begin
        logic [255:0] descriptor = mem.read32(desc_base + 64'(id) * 32);
        check_host_copy(id, 1);
        model.load(id, descriptor);
        sync_pointer(id);
      end
    endfunction

    function void dma_reset_asserted();
      model.order_stop();
      writes_waiting_data.delete();
      writes_waiting_response.delete();
      loose_data.delete();
      loose_strobe.delete();
      loose_last.delete();
      foreach (reads_waiting[r]) begin
        rac_burst item = reads_waiting[r];
        if (item.kind == KIND_DESC && !item.orphan) begin
          rac_conn state = model.conn(item.conn);
          rac_track owner = track(item.conn);
          state.resident = 0;
          state.filling = 0;
          owner.fill_active = 0;
          model.drop_last(item.conn);
        end
      end
      reads_waiting.delete();
      foreach (tracks[id]) begin
        rac_conn state = model.conn(id);
        // a miss whose fill had not reached the port is dropped with its segment
        if (!state.resident && !state.unsure && state.known && tracks[id].last_accept > tracks[id].last_host_event) begin
          model.make_unsure(id);
          model.seg_in--;
          model.slack_in++;
          slack_misses++;
        end
        if (tracks[id].fill_active) begin
          // the arrival waits for the pages too, so a fill with page reads left is still pending
          tracks[id].fill_active = 0;
          state.resident = 0;
          state.filling = 0;
          if (state.unsure || tracks[id].ranges_discarded_mask != 0) model.make_unsure(id);
          else model.drop_last(id);
        end
        // the spill is written again, from either of its descriptors
        if (tracks[id].spill_active) begin
          tracks[id].loss_allowed = 1;
          tracks[id].dma_reset_in_spill = 1;
          tracks[id].loss_from_dma_reset = 1;
          tracks[id].pages_written.delete();
          tracks[id].records_written = 0;
          tracks[id].empty_done = 0;
          tracks[id].empty_attempts = 0;
          tracks[id].final_attempts = 0;
        end
      end
      axi_errors = 0;
      last_error = 0;
      slack_misses++;
    endfunction

    // ------------------------------------------------------------------
    // counters read over the register port

    // At least the sure count, at most that plus the open outcomes
    function void counter_expect(string name, logic [31:0] value, int unsigned expected, int unsigned slack,
                                 bit both_ways = 0);
      int difference = int'(value - expected);
      if (difference > int'(slack) || (difference < 0 && (!both_ways || -difference > int'(slack))))
        fail($sformatf("%s reads %0d, model expects %0d%s", name, value, expected,
                       slack > 0 ? $sformatf(" (%0d open)", slack) : ""));
      $display("  %s %0d (model %0d, open %0d)", name, value, expected, slack);
    endfunction

    // At a quiet point a count within its open outcomes becomes the new sure count
    function void settle_counter(logic [31:0] value, inout int unsigned expected, inout int unsigned slack);
      int difference = int'(value - expected);
      if (difference >= -int'(slack) && difference <= int'(slack)) begin
        expected = value;
        slack = 0;
      end
    endfunction

    function void check_counters(rac_cfg_request reads[$]);
      counter_expect("SEG_IN", reads[0].rdata, model.seg_in, model.slack_in);
      counter_expect("SEG_OOO", reads[1].rdata, model.seg_ooo, model.slack_ooo);
      counter_expect("SEG_DUP", reads[2].rdata, model.seg_dup, model.slack_dup);
      counter_expect("SEG_DROP", reads[3].rdata, model.seg_drop, model.slack_drop);
      counter_expect("MISSES", reads[4].rdata, misses, slack_misses, 1);
      counter_expect("SPILLS", reads[5].rdata, spills, slack_spills, 1);
      counter_expect("RANGES_LOST", reads[6].rdata, model.ranges_lost, model.slack_ranges_lost);
      settle_counter(reads[0].rdata, model.seg_in, model.slack_in);
      settle_counter(reads[1].rdata, model.seg_ooo, model.slack_ooo);
      settle_counter(reads[2].rdata, model.seg_dup, model.slack_dup);
      settle_counter(reads[3].rdata, model.seg_drop, model.slack_drop);
      settle_counter(reads[4].rdata, misses, slack_misses);
      settle_counter(reads[5].rdata, spills, slack_spills);
      settle_counter(reads[6].rdata, model.ranges_lost, model.slack_ranges_lost);
      counter_expect("AXI_ERRORS", reads[7].rdata, axi_errors, 0);
      if (reads[8].rdata !== last_error) fail($sformatf("LAST_ERROR reads %h, expected %h", reads[8].rdata, last_error));
      $display("  LAST_ERROR %h (expected %h)", reads[8].rdata, last_error);
    endfunction

    // ------------------------------------------------------------------
    // quiet points

    function void quiet_point();
      core_reset_cut = 0;
      model.clear_pending();
      model.order_restart();
      if (in_packet) fail("delivery packet still open at a quiet point");
      if (reads_waiting.size() != 0 || writes_waiting_response.size() != 0)
        fail("host transactions still open at a quiet point");
      foreach (model.conns[id]) model.conns[id].filling = 0;
      foreach (tracks[id]) begin
        rac_conn state = model.conn(id);
        rac_track item = tracks[id];
        // pages that follow the descriptor with every range empty come within a few cycles
        if (item.maybe_done && now_core - item.maybe_since > 200) settle_maybe_done(item);
        if (item.spill_active && !item.maybe_done)
          fail($sformatf("connection %0d spill has no descriptor response at a quiet point", id));
        if (!state.known || !item.sent_any) continue;
        if (state.unsure) begin
          if (!item.pointer_known || seq_diff(item.pointer, item.sent_end) > 0)
            fail($sformatf("connection %0d delivered to %0d, past its last byte sent %0d", id, item.pointer, item.sent_end));
        end else if (!item.pointer_known || item.pointer != state.expected) begin
          fail($sformatf("connection %0d delivered up to %0d at a quiet point, model expects %0d",
                         id, item.pointer, state.expected));
          item.pointer_known = 1;
          item.pointer = state.expected;
        end
      end
    endfunction
  endclass

endpackage
