// Reassembly cache reference model

package rac_model_pkg;

  localparam int TOTAL_PAGES = 64;
  localparam int PAGE_BYTES = 256;
  localparam int WINDOW_BYTES = 65535;
  localparam int MAX_RANGES = 4;
  localparam int HISTORY_DEPTH = 8;

  typedef enum int {
    OUTCOME_IN_ORDER,
    OUTCOME_STORED,
    OUTCOME_DUPLICATE,
    OUTCOME_DROPPED,
    OUTCOME_UNSURE
  } outcome_e;

  typedef struct {
    int unsigned first;
    int unsigned length;
    int          pages;
  } range_t;

  // Payload byte of a connection at a sequence number
  function automatic logic [7:0] payload_byte(int unsigned conn, int unsigned seq);
    logic [31:0] hash;
    hash = (seq * 32'h9E37_79B1) ^ (conn * 32'h85EB_CA77) ^ 32'h27D4_EB2F;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2C1B_3C6D;
    hash = hash ^ (hash >> 12);
    return hash[7:0];
  endfunction

  // Arrival beat of a segment, bytes past its end zero
  function automatic logic [255:0] segment_beat(int unsigned conn, int unsigned first, int beat, int length);
    logic [255:0] data;
    data = '0;
    for (int lane = 0; lane < 32; lane++) begin
      if (beat * 32 + lane < length)
        data[8*lane +: 8] = payload_byte(conn, first + beat * 32 + lane);
    end
    return data;
  endfunction

  function automatic int pages_for(int unsigned length);
    return (length + PAGE_BYTES - 1) / PAGE_BYTES;
  endfunction

  // Signed distance a - b modulo 2^32
  function automatic int seq_diff(int unsigned a, int unsigned b);
    return int'(a - b);
  endfunction

  // Canonical image of a connection state: E, then ranges sorted by offset
  function automatic logic [255:0] canonical_state(int unsigned expected, range_t ranges[$]);
    logic [255:0] image;
    range_t sorted[$];
    sorted = ranges;
    sorted.sort() with (item.first - expected);
    image = '0;
    image[31:0] = expected;
    foreach (sorted[r]) begin
      image[64 + 48*r +: 16] = 16'(sorted[r].first - expected);
      image[64 + 48*r + 16 +: 16] = 16'(sorted[r].length);
      image[64 + 48*r + 32 +: 8] = 8'(sorted[r].pages);
    end
    return image;
  endfunction

  // One connection
  class rac_conn;
    int unsigned id;
    bit          known;
    int unsigned expected;
    range_t      ranges[$];
    bit          unsure;
    int          unsure_pages;
    bit          resident;
    bit          filling;
    bit          spilling;
    logic [255:0] history[$];
    int unsigned before_expected;
    range_t      before_ranges[$];
    bit          before_known;
    outcome_e    last_outcome;
    int unsigned last_first;
    int unsigned last_length;
    longint unsigned last_now;

    function new(int unsigned id);
      this.id = id;
    endfunction

    function int pages();
      int total = 0;
      foreach (ranges[r]) total += ranges[r].pages;
      return total;
    endfunction

    function int pages_high();
      return pages() + unsure_pages;
    endfunction

    function int pages_low();
      return unsure ? 0 : pages();
    endfunction

    function void remember();
      if (unsure) return;
      history.push_back(canonical_state(expected, ranges));
      if (history.size() > HISTORY_DEPTH) void'(history.pop_front());
    endfunction
  endclass

  // Slice model
  class rac_model;
    int num_ranges;
    int page_reserve = 6;

    // In-order data that may sit in pages until its bytes are delivered: a stored in-order
    // segment and the ranges that it reaches, released when the connection's delivery passes
    // the end. The pages are freed a little ahead of delivery, so this is an upper bound.
    int unsigned pending_conn[$];
    int unsigned pending_end[$];
    int pending_pages[$];

    // In-order deliveries in issue order: each connection and the sequence number that its
    // delivery reaches. Outcomes that the specification leaves open stop the check until the
    // next quiet point.
    int unsigned order_conn[$];
    int unsigned order_end[$];
    bit order_valid = 1;

    rac_conn conns[int unsigned];

    // counters and the slack that unsure outcomes leave
    int unsigned seg_in;
    int unsigned seg_ooo;
    int unsigned seg_dup;
    int unsigned seg_drop;
    int unsigned ranges_lost;
    int unsigned slack_in;
    int unsigned slack_ooo;
    int unsigned slack_dup;
    int unsigned slack_drop;
    int unsigned slack_ranges_lost;

    function new(int num_ranges);
      this.num_ranges = num_ranges;
    endfunction

    function rac_conn conn(int unsigned id);
      if (!conns.exists(id)) conns[id] = new(id);
      return conns[id];
    endfunction

    // A PAGE_RESERVE of 0 acts as 1
    function int reserve();
      return page_reserve == 0 ? 1 : page_reserve;
    endfunction

    // Pages held on chip, upper and lower bound
    function int used_high(longint unsigned now, int unsigned except_id);
      int total = 0;
      foreach (conns[id]) begin
        if (id != except_id && (conns[id].resident || conns[id].spilling))
          total += conns[id].pages_high();
      end
      foreach (pending_pages[p]) total += pending_pages[p];
      return total;
    endfunction

    // Release the in-order pages of a connection whose delivery has reached a sequence number
    function void delivered(int unsigned id, int unsigned pointer);
      for (int p = pending_conn.size() - 1; p >= 0; p--) begin
        if (pending_conn[p] == id && seq_diff(pointer, pending_end[p]) >= 0) begin
          pending_conn.delete(p);
          pending_end.delete(p);
          pending_pages.delete(p);
        end
      end
    endfunction

    function void clear_pending();
      pending_conn.delete();
      pending_end.delete();
      pending_pages.delete();
    endfunction

    function void order_stop();
      order_valid = 0;
      order_conn.delete();
      order_end.delete();
    endfunction

    function void order_restart();
      order_valid = 1;
      order_conn.delete();
      order_end.delete();
    endfunction

    function int used_low(int unsigned except_id);
      int total = 0;
      foreach (conns[id]) begin
        if (id != except_id && conns[id].resident && !conns[id].filling)
          total += conns[id].pages_low();
      end
      return total;
    endfunction

    function void clear_counters();
      seg_in = 0;
      seg_ooo = 0;
      seg_dup = 0;
      seg_drop = 0;
      ranges_lost = 0;
      slack_in = 0;
      slack_ooo = 0;
      slack_dup = 0;
      slack_drop = 0;
      slack_ranges_lost = 0;
    endfunction

    // Classify one accepted segment and update the state
    function outcome_e accept(int unsigned id, int unsigned first, int unsigned length, longint unsigned now);
      rac_conn state;
      int unsigned last_end;
      int start_offset;
      int end_offset;
      int touching[$];
      int free_low;
      int free_high;
      int need;
      range_t merged;

      state = conn(id);
      seg_in++;
      last_end = first + length;
      state.last_first = first;
      state.last_length = length;
      state.last_now = now;

      state.before_known = state.known;
      state.before_expected = state.expected;
      state.before_ranges = state.ranges;

      if (!state.known) begin
        state.known = 1;
        state.expected = first;
      end

      if (state.unsure) begin
        order_stop();
        state.last_outcome = OUTCOME_UNSURE;
        slack_ooo++;
        slack_dup++;
        slack_drop++;
        if (seq_diff(first, state.expected) > 0) state.unsure_pages += pages_for(length);
        return OUTCOME_UNSURE;
      end

      start_offset = seq_diff(first, state.expected);
      end_offset = seq_diff(last_end, state.expected);

      // duplicate of delivered bytes
      if (end_offset <= 0) begin
        seg_dup++;
        state.last_outcome = OUTCOME_DUPLICATE;
        state.remember();
        return OUTCOME_DUPLICATE;
      end

      // In order, then every stored range it reaches. Behind a busy output the segment is stored
      // whole from a new page, so it may hold its pages until it is delivered.
      if (start_offset <= 0) begin
        int held_pages = pages_for(length);
        bit reached;
        state.expected = last_end;
        do begin
          reached = 0;
          foreach (state.ranges[r]) begin
            if (seq_diff(state.ranges[r].first, state.expected) <= 0) begin
              if (seq_diff(state.ranges[r].first + state.ranges[r].length, state.expected) > 0)
                state.expected = state.ranges[r].first + state.ranges[r].length;
              held_pages += state.ranges[r].pages;
              state.ranges.delete(r);
              reached = 1;
              break;
            end
          end
        end while (reached);
        pending_conn.push_back(id);
        pending_end.push_back(state.expected);
        pending_pages.push_back(held_pages);
        if (order_valid) begin
          order_conn.push_back(id);
          order_end.push_back(state.expected);
        end
        state.last_outcome = OUTCOME_IN_ORDER;
        state.remember();
        return OUTCOME_IN_ORDER;
      end

      // outside the window
      if (end_offset > WINDOW_BYTES) begin
        seg_drop++;
        state.last_outcome = OUTCOME_DROPPED;
        state.remember();
        return OUTCOME_DROPPED;
      end

      // wholly inside a stored range
      foreach (state.ranges[r]) begin
        int range_start = seq_diff(state.ranges[r].first, state.expected);
        int range_end = range_start + int'(state.ranges[r].length);
        if (range_start <= start_offset && end_offset <= range_end) begin
          seg_dup++;
          state.last_outcome = OUTCOME_DUPLICATE;
          state.remember();
          return OUTCOME_DUPLICATE;
        end
        if (start_offset <= range_end && range_start <= end_offset) touching.push_back(r);
      end

      // a new range while every range is in use
      if (touching.size() == 0 && state.ranges.size() >= num_ranges) begin
        seg_drop++;
        state.last_outcome = OUTCOME_DROPPED;
        state.remember();
        return OUTCOME_DROPPED;
      end

      // a page for every 256 bytes above the reserve
      need = pages_for(length);
      free_low = TOTAL_PAGES - used_high(now, id) - state.pages_high();
      free_high = TOTAL_PAGES - used_low(id) - state.pages_low();
      if (free_high - need < reserve()) begin
        seg_drop++;
        state.last_outcome = OUTCOME_DROPPED;
        state.remember();
        return OUTCOME_DROPPED;
      end
      if (free_low - need < reserve()) begin
        order_stop();
        state.unsure = 1;
        state.unsure_pages += need;
        slack_ooo++;
        slack_drop++;
        state.last_outcome = OUTCOME_UNSURE;
        return OUTCOME_UNSURE;
      end

      merged.first = first;
      merged.length = length;
      merged.pages = need;
      for (int t = touching.size() - 1; t >= 0; t--) begin
        range_t old = state.ranges[touching[t]];
        int old_start = seq_diff(old.first, state.expected);
        int old_end = old_start + int'(old.length);
        int new_start = seq_diff(merged.first, state.expected);
        int new_end = new_start + int'(merged.length);
        if (old_start < new_start) new_start = old_start;
        if (old_end > new_end) new_end = old_end;
        merged.first = state.expected + new_start;
        merged.length = new_end - new_start;
        merged.pages += old.pages;
        state.ranges.delete(touching[t]);
      end
      state.ranges.push_back(merged);
      seg_ooo++;
      state.last_outcome = OUTCOME_STORED;
      state.remember();
      return OUTCOME_STORED;
    endfunction

    // Take back the last segment of a connection, state and counters
    function void undo_last(int unsigned id);
      rac_conn state = conn(id);
      order_stop();
      state.known = state.before_known;
      state.expected = state.before_expected;
      state.ranges = state.before_ranges;
      case (state.last_outcome)
        OUTCOME_STORED: seg_ooo--;
        OUTCOME_DUPLICATE: seg_dup--;
        OUTCOME_DROPPED: seg_drop--;
        default: ;
      endcase
      seg_in--;
    endfunction

    // Take the last segment of a connection again, on top of what came before it
    function void redo_last(int unsigned id);
      rac_conn state = conn(id);
      void'(accept(id, state.last_first, state.last_length, state.last_now));
    endfunction

    // Undo the last segment of a connection, whose fill failed
    function void drop_last(int unsigned id);
      undo_last(id);
      slack_in++;
      slack_drop++;
    endfunction

    // Ranges lost on a fill: the segment that missed is taken again without them
    function void discard_and_replay(int unsigned id, int unsigned firsts[$]);
      rac_conn state = conn(id);
      int removed = 0;
      undo_last(id);
      foreach (firsts[f]) begin
        foreach (state.ranges[r]) begin
          if (state.ranges[r].first == firsts[f]) begin
            state.ranges.delete(r);
            removed++;
            break;
          end
        end
      end
      ranges_lost += removed;
      void'(accept(id, state.last_first, state.last_length, state.last_now));
    endfunction

    // Mark a connection whose stored ranges the specification leaves open
    function void make_unsure(int unsigned id);
      rac_conn state = conn(id);
      order_stop();
      if (state.unsure) return;
      state.unsure = 1;
      state.unsure_pages += state.pages();
      slack_ranges_lost += state.ranges.size();
    endfunction

    // Exact again after every byte up to expected was delivered
    function void settle(int unsigned id, int unsigned expected);
      rac_conn state = conn(id);
      state.known = 1;
      state.expected = expected;
      state.ranges.delete();
      state.unsure = 0;
      state.unsure_pages = 0;
      state.history.delete();
      state.remember();
    endfunction

    // State from a host descriptor
    function void load(int unsigned id, logic [255:0] descriptor);
      rac_conn state = conn(id);
      order_stop();
      state.ranges.delete();
      state.unsure = 0;
      state.unsure_pages = 0;
      state.history.delete();
      state.known = descriptor[32];
      state.expected = descriptor[31:0];
      if (!state.known) return;
      for (int r = 0; r < MAX_RANGES; r++) begin
        range_t item;
        item.length = descriptor[64 + 48*r + 16 +: 16];
        if (item.length == 0) continue;
        item.first = state.expected + descriptor[64 + 48*r +: 16];
        item.pages = descriptor[64 + 48*r + 38 +: 6];
        state.ranges.push_back(item);
      end
      state.remember();
    endfunction

    // Ranges that a fill keeps of a host descriptor that the slice may never have written. The
    // reads after the descriptor go to slots: 63 for the records first, then each page. Ranges
    // with a bad record byte count are read, then discarded.
    function logic [255:0] host_fill(int unsigned id, logic [255:0] descriptor, logic [31:0] records[64],
                                     int free_pages, output int lost, output int slots[$]);
      logic [255:0] kept = '0;
      bit [3:0] keep_mask = '0;
      int sequence_bound = 0;
      int slot_bound = 0;
      lost = 0;
      slots.delete();

      // valid bit and connection ID
      if (!descriptor[32]) return kept;
      if (descriptor[63:48] != 16'(id)) begin
        for (int r = 0; r < num_ranges; r++) if (descriptor[64 + 48*r + 16 +: 16] != 0) lost++;
        return kept;
      end
      kept[63:0] = descriptor[63:0];

      // range decision, each range against the last kept one
      for (int r = 0; r < num_ranges; r++) begin
        int offset = descriptor[64 + 48*r +: 16];
        int length = descriptor[64 + 48*r + 16 +: 16];
        int first = descriptor[64 + 48*r + 32 +: 6];
        int count = descriptor[64 + 48*r + 38 +: 6];
        if (length == 0) continue;
        if (count == 0 || offset <= sequence_bound || offset + length > WINDOW_BYTES || first < slot_bound ||
            first + count > 63 || free_pages - count < reserve()) begin
          lost++;
          continue;
        end
        keep_mask[r] = 1;
        sequence_bound = offset + length;
        slot_bound = first + count;
        free_pages -= count;
      end
      if (keep_mask != 0) slots.push_back(63);
      for (int r = 0; r < num_ranges; r++) begin
        int first = descriptor[64 + 48*r + 32 +: 6];
        int count = descriptor[64 + 48*r + 38 +: 6];
        if (!keep_mask[r]) continue;
        for (int s = first; s < first + count; s++) slots.push_back(s);
      end

      // byte counts of the records, once the pages are back
      for (int r = 0; r < num_ranges; r++) begin
        int first = descriptor[64 + 48*r + 32 +: 6];
        int count = descriptor[64 + 48*r + 38 +: 6];
        bit sound = 1;
        if (!keep_mask[r]) continue;
        for (int s = first; s < first + count; s++) begin
          if (records[s][24:16] == 0 || records[s][24:16] > PAGE_BYTES) sound = 0;
        end
        if (sound) kept[64 + 48*r +: 48] = descriptor[64 + 48*r +: 48];
        else lost++;
      end
      return kept;
    endfunction

    // A fill of a host descriptor: the connection holds what the checks keep
    function void fill_from_host(int unsigned id, logic [255:0] descriptor, logic [31:0] records[64],
                                 int free_pages, output int lost, output int slots[$]);
      logic [255:0] kept = host_fill(id, descriptor, records, free_pages, lost, slots);
      ranges_lost += lost;
      load(id, kept);
    endfunction

    // Ranges of a descriptor, in canonical form
    function logic [255:0] descriptor_state(logic [255:0] descriptor);
      range_t items[$];
      for (int r = 0; r < MAX_RANGES; r++) begin
        range_t item;
        item.length = descriptor[64 + 48*r + 16 +: 16];
        if (item.length == 0) continue;
        item.first = descriptor[31:0] + descriptor[64 + 48*r +: 16];
        item.pages = descriptor[64 + 48*r + 38 +: 6];
        items.push_back(item);
      end
      return canonical_state(descriptor[31:0], items);
    endfunction

    // A written descriptor against the newest state it fits: ranges it leaves out, -1 if none fits.
    // With any_equal, a match with any recent state counts first.
    function int spill_match(int unsigned id, logic [255:0] descriptor, bit any_equal);
      rac_conn state = conn(id);
      logic [255:0] written = descriptor_state(descriptor);
      if (any_equal) foreach (state.history[h]) if (state.history[h] == written) return 0;
      for (int h = state.history.size() - 1; h >= 0; h--) begin
        logic [255:0] expected_image = state.history[h];
        int missing = 0;
        bit subset = 1;
        if (expected_image[31:0] != written[31:0]) continue;
        for (int w = 0; w < MAX_RANGES; w++) begin
          bit found = 0;
          if (written[64 + 48*w + 16 +: 16] == 0) continue;
          for (int e = 0; e < MAX_RANGES; e++) begin
            if (expected_image[64 + 48*e +: 48] == written[64 + 48*w +: 48]) found = 1;
          end
          if (!found) subset = 0;
        end
        if (!subset) continue;
        for (int e = 0; e < MAX_RANGES; e++) begin
          bit found = 0;
          if (expected_image[64 + 48*e + 16 +: 16] == 0) continue;
          for (int w = 0; w < MAX_RANGES; w++) begin
            if (expected_image[64 + 48*e +: 48] == written[64 + 48*w +: 48]) found = 1;
          end
          if (!found) missing++;
        end
        return missing;
      end
      return -1;
    endfunction

    // Recent states with a given E, with and without stored ranges
    function void expected_match(int unsigned id, int unsigned expected, output bit with_ranges, output bit without_ranges);
      rac_conn state = conn(id);
      with_ranges = 0;
      without_ranges = 0;
      foreach (state.history[h]) begin
        if (state.history[h][31:0] != expected) continue;
        if (state.history[h][255:64] != '0) with_ranges = 1;
        else without_ranges = 1;
      end
    endfunction
  endclass

endpackage
