// Reference model, frame builder and egress checker for the gse_dedup testbench.
`timescale 1ns/1ps

package gd_ref_pkg;

  localparam int CARRIERS = 16;
  localparam int WINDOW = 512 / CARRIERS;
  localparam int TAG_CARRIERS = 32;  // values of the tag's carrier field

  typedef bit [7:0] byte_queue_t[$];

  typedef enum int {MUST_FULL, MUST_TRUNC, MAY, NEVER} policy_t;

  typedef enum int {
    BAD_PADDING, BAD_LONG, BAD_SHORT, BAD_OVERSIZE, BAD_NO_DATA, BAD_NO_SOP, BAD_DOUBLE_SOP,
    BAD_CONFIG_B, BAD_CONFIG_LENGTH, BAD_UNIT
  } bad_kind_t;

  // one rx cycle of a path
  typedef struct packed {
    logic [31:0] data;
    logic valid;
    logic sop;
    logic eop;
    logic [1:0] empty;
    logic reset_n;
    int fragment;
  } rx_word_t;

  // RANDOM SOURCE
  class gd_random;
    bit [31:0] state;

    function new(int seed);
      state = 32'(seed) ^ 32'h9E37_79B9;
      if (state == 0) state = 32'h1234_5679;
      repeat (8) void'(next());
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  typedef class gd_pdu;

  // FRAGMENT
  class gd_fragment;
    int id;
    int carrier;
    int seq;
    int index;
    bit s;
    bit e;
    bit [1:0] label_type;
    bit head_setter;
    bit lost;
    byte_queue_t data;
    gd_pdu pdu;
    bit planned[2];
    bit sent[2];
    real sent_time[2];

    function bit [15:0] counter();
      return seq[15:0];
    endfunction

    function real first_sent();
      real t;
      t = 1.0e18;
      if (sent[0] && sent_time[0] < t) t = sent_time[0];
      if (sent[1] && sent_time[1] < t) t = sent_time[1];
      return t;
    endfunction

    function bit any_sent();
      return sent[0] || sent[1];
    endfunction
  endclass

  // PDU
  class gd_pdu;
    int key;
    int carrier;
    int first_seq;
    int last_seq;
    bit fragmented;
    bit crc_bad;
    gd_fragment fragments[$];
    policy_t policy;
    int trunc_count;
    bit delivered;
    int delivered_fragments;
    longint delivered_cycle;
    real delivered_time;
    int delivered_order;
    int repeats;  // deliveries allowed beyond the first, after a resync

    function int total_bytes();
      int total;
      total = 0;
      foreach (fragments[i]) total += fragments[i].data.size();
      return total;
    endfunction

    function int words();
      return (total_bytes() + 7) / 8;
    endfunction

    function real first_sent();
      real t;
      t = 1.0e18;
      foreach (fragments[i]) if (fragments[i].first_sent() < t) t = fragments[i].first_sent();
      return t;
    endfunction

    function real last_sent();
      real t;
      t = 0.0;
      foreach (fragments[i]) begin
        if (!fragments[i].any_sent()) return 1.0e18;
        if (fragments[i].first_sent() > t) t = fragments[i].first_sent();
      end
      return t;
    endfunction

    function real latest_copy();
      real t;
      t = 0.0;
      foreach (fragments[i]) begin
        if (fragments[i].sent[0] && fragments[i].sent_time[0] > t) t = fragments[i].sent_time[0];
        if (fragments[i].sent[1] && fragments[i].sent_time[1] > t) t = fragments[i].sent_time[1];
      end
      return t;
    endfunction

    function string name();
      return $sformatf("carrier %0d counter %0d (key %0d, %0d fragments)", carrier, first_seq % 65536, key,
                       fragments.size());
    endfunction
  endclass

  // CRC-32 OF GSE
  function automatic bit [31:0] crc32(byte_queue_t bytes, int count);
    bit [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < count; i++) begin
      crc ^= {bytes[i], 24'h0};
      for (int b = 0; b < 8; b++) crc = crc[31] ? ((crc << 1) ^ 32'h04C1_1DB7) : (crc << 1);
    end
    return crc;
  endfunction

  // MODEL
  class gd_ref_model;
    gd_random random;
    gd_pdu pdus[int];
    gd_pdu short_pdus[int];  // by their first two bytes
    gd_pdu by_carrier[TAG_CARRIERS][$];
    gd_fragment fragments[int];
    int next_seq[TAG_CARRIERS];
    bit fresh[TAG_CARRIERS];
    int next_key;
    int next_fragment;
    rx_word_t path_q[2][$];
    real marker_time[int];
    int next_marker;

    // egress state
    bit open;
    byte_queue_t open_bytes;
    longint cycle;
    int words_total;
    int pdus_total;
    int errors_total;
    bit log_words;
    longint word_cycles[$];
    bit has_last[TAG_CARRIERS];
    int last_seq[TAG_CARRIERS];
    bit reorder[TAG_CARRIERS];
    real reorder_until[TAG_CARRIERS];
    gd_pdu delivered_list[$];
    int order_errors;
    int failures;
    int verbose;

    function new(int seed);
      random = new(seed);
      next_key = 1000 + (seed % 1000) * 1000;
      next_fragment = 0;
      next_marker = 2;
      open = 0;
      cycle = 0;
      words_total = 0;
      pdus_total = 0;
      errors_total = 0;
      log_words = 0;
      order_errors = 0;
      failures = 0;
      verbose = 0;
      for (int c = 0; c < TAG_CARRIERS; c++) begin
        next_seq[c] = random.range(0, 65535);
        fresh[c] = 1;
        has_last[c] = 0;
        last_seq[c] = 0;
        reorder[c] = 0;
        reorder_until[c] = 0.0;
      end
    endfunction

    function void fail(string text);
      failures++;
      $display("BENCH FAIL %0t cycle %0d: %s", $realtime, cycle, text);
    endfunction

    // PDU BUILDER
    function gd_pdu new_pdu(int carrier, int count, bit full_size = 0, bit crc_bad = 0, bit no_end = 0, int length = 0);
      gd_pdu pdu;
      int lengths[$];
      byte_queue_t bytes;
      int total;
      int position;
      bit [31:0] crc;
      pdu = new();
      pdu.key = next_key++;
      pdu.carrier = carrier;
      pdu.first_seq = next_seq[carrier];
      pdu.last_seq = pdu.first_seq + count - 1;
      pdu.fragmented = count > 1 || no_end;
      pdu.crc_bad = crc_bad && pdu.fragmented;
      pdu.policy = no_end ? MUST_TRUNC : MUST_FULL;
      pdu.trunc_count = count;
      pdu.delivered = 0;
      pdu.delivered_fragments = 0;
      pdu.repeats = 0;
      next_seq[carrier] += count;

      // fragment sizes
      for (int i = 0; i < count; i++) begin
        if (length > 0) lengths.push_back(length);
        else if (!pdu.fragmented) lengths.push_back(full_size ? 62 : random.range(8, 62));
        else if (full_size) lengths.push_back(61);
        else if (i == 0) lengths.push_back(random.range(10, 61));
        else if (i == count - 1) lengths.push_back(random.range(4, 61));
        else lengths.push_back(random.range(1, 61));
      end
      if (pdu.fragmented && count == 1 && lengths[0] < 14) lengths[0] = 14;
      total = 0;
      foreach (lengths[i]) total += lengths[i];

      // data field bytes
      // A packet of under 8 bytes has no room for the key, so its first two bytes hold the carrier and the
      // low 11 bits of the counter instead.
      if (!pdu.fragmented && total < 8) begin
        bytes.push_back({5'(carrier), 3'(pdu.first_seq >> 8)});
        bytes.push_back(8'(pdu.first_seq));
        while (bytes.size() < total) bytes.push_back(8'(random.next()));
        short_pdus[{bytes[0], bytes[1]}] = pdu;
      end else if (pdu.fragmented) begin
        bytes.push_back(8'((total - 2) >> 8));
        bytes.push_back(8'(total - 2));
        bytes.push_back(8'h08);
        bytes.push_back(8'h00);
      end else begin
        bytes.push_back(8'h86);
        bytes.push_back(8'hDD);
      end
      if (pdu.fragmented || total >= 8) begin
        bytes.push_back(8'(carrier));
        bytes.push_back(8'h5A);
        bytes.push_back(8'(pdu.key >> 24));
        bytes.push_back(8'(pdu.key >> 16));
        bytes.push_back(8'(pdu.key >> 8));
        bytes.push_back(8'(pdu.key));
        while (bytes.size() < total - (pdu.fragmented ? 4 : 0)) bytes.push_back(8'(random.next()));
      end
      if (pdu.fragmented) begin
        crc = crc32(bytes, bytes.size());
        bytes.push_back(crc[31:24]);
        bytes.push_back(crc[23:16]);
        bytes.push_back(crc[15:8]);
        bytes.push_back(crc[7:0]);
        if (pdu.crc_bad) begin
          position = random.range(10, total - 1);
          bytes[position] = bytes[position] ^ 8'(1 << random.range(0, 7));
        end
      end

      // fragments
      position = 0;
      for (int i = 0; i < count; i++) begin
        gd_fragment fragment;
        fragment = new();
        fragment.id = next_fragment++;
        fragment.carrier = carrier;
        fragment.seq = pdu.first_seq + i;
        fragment.index = i;
        fragment.s = i == 0;
        fragment.e = i == count - 1 && !no_end;
        fragment.label_type = 2'(random.range(0, 3));
        if (!fragment.s && !fragment.e && fragment.label_type == 0) fragment.label_type = 2'(random.range(1, 3));
        fragment.head_setter = i == 0 && fresh[carrier];
        fragment.lost = 0;
        for (int b = 0; b < lengths[i]; b++) fragment.data.push_back(bytes[position + b]);
        position += lengths[i];
        fragment.pdu = pdu;
        fragment.planned[0] = 0;
        fragment.planned[1] = 0;
        fragment.sent[0] = 0;
        fragment.sent[1] = 0;
        fragment.sent_time[0] = 0.0;
        fragment.sent_time[1] = 0.0;
        fragments[fragment.id] = fragment;
        pdu.fragments.push_back(fragment);
      end
      fresh[carrier] = 0;
      pdus[pdu.key] = pdu;
      by_carrier[carrier].push_back(pdu);
      return pdu;
    endfunction

    // a fragment that neither path ever carries
    function void lose(gd_fragment fragment);
      fragment.planned[0] = 0;
      fragment.planned[1] = 0;
      fragment.head_setter = 0;
      fragment.lost = 1;
      if (fragment.pdu.policy == MUST_FULL || fragment.pdu.policy == MAY) fragment.pdu.policy = NEVER;
    endfunction

    // GAP SKIP
    // The skip of a carrier whose head stands at counter head, judged on the fragments whose first copy
    // left before cut. A counter seen WINDOW to 32767 beyond the head was dropped as ahead, and the newest
    // of them is the ahead counter. With one, the head moves to the counter after it and every slot is
    // passed. Without one, the present run at the head is freed and the head moves to the first counter
    // seen after the gap, or to the gap when there is none. Every PDU with a fragment that the head passes
    // is lost, its later fragments too, which arrive as orphan tails. Returns the new head.
    function int gap_skip(int carrier, int head, real cut);
      bit seen[int];
      int ahead;
      int missing;
      int step;
      ahead = -1;
      foreach (by_carrier[carrier][i]) foreach (by_carrier[carrier][i].fragments[f]) begin
        gd_fragment fragment;
        int distance;
        fragment = by_carrier[carrier][i].fragments[f];
        if (!fragment.any_sent() || fragment.first_sent() >= cut) continue;
        distance = (fragment.seq - head) & 32'hFFFF;
        if (distance < WINDOW) seen[distance] = 1;
        else if (distance < 32768 && distance > ahead) ahead = distance;
      end
      if (ahead >= 0) begin
        step = ahead + 1;
      end else begin
        missing = 0;
        while (seen.exists(missing)) missing++;
        step = missing;
        for (int distance = WINDOW - 1; distance > missing; distance--) if (seen.exists(distance)) step = distance;
      end
      foreach (by_carrier[carrier][i]) begin
        gd_pdu pdu;
        pdu = by_carrier[carrier][i];
        foreach (pdu.fragments[f])
          if (((pdu.fragments[f].seq - head) & 32'hFFFF) < step && (pdu.policy == MUST_FULL || pdu.policy == MAY))
            pdu.policy = NEVER;
      end
      if (verbose > 0)
        $display("%0t carrier %0d skips from counter %0d to %0d (%s)", $realtime, carrier, head % 65536,
                 (head + step) % 65536, ahead >= 0 ? "past the ahead counter" : "first filled slot");
      return head + step;
    endfunction

    // FRAME WORDS
    function void push_bytes(int path, byte_queue_t bytes, int fragment_id, bit with_sop = 1, bit with_eop = 1);
      int words;
      rx_word_t word;
      words = (bytes.size() + 3) / 4;
      for (int w = 0; w < words; w++) begin
        bit [31:0] data;
        data = 0;
        for (int b = 0; b < 4; b++) if (w * 4 + b < bytes.size()) data[31 - 8 * b -: 8] = bytes[w * 4 + b];
        word.data = data;
        word.valid = 1;
        word.sop = w == 0 && with_sop;
        word.eop = w == words - 1 && with_eop;
        word.empty = word.eop ? 2'(words * 4 - bytes.size()) : 2'd0;
        word.reset_n = 1;
        word.fragment = (w == words - 1 && with_eop) ? fragment_id : -1;
        path_q[path].push_back(word);
      end
    endfunction

    function byte_queue_t frame_bytes(gd_fragment fragment, bit poison = 0);
      byte_queue_t bytes;
      bit [11:0] gse_length;
      bit whole;
      whole = fragment.s && fragment.e;
      gse_length = 12'(fragment.data.size() + (whole ? 0 : 1));
      bytes.push_back({fragment.carrier[4:0], 1'b0, 2'b00});
      bytes.push_back(8'h00);
      bytes.push_back(fragment.seq[15:8]);
      bytes.push_back(fragment.seq[7:0]);
      bytes.push_back({fragment.s, fragment.e, fragment.label_type, gse_length[11:8]});
      bytes.push_back(gse_length[7:0]);
      if (!whole) bytes.push_back(8'(fragment.pdu.key));
      foreach (fragment.data[i]) bytes.push_back(poison ? ~fragment.data[i] : fragment.data[i]);
      return bytes;
    endfunction

    function int frame_words(gd_fragment fragment);
      return (6 + fragment.data.size() + ((fragment.s && fragment.e) ? 0 : 1) + 3) / 4;
    endfunction

    function void push_fragment(int path, gd_fragment fragment);
      fragment.planned[path] = 1;
      push_bytes(path, frame_bytes(fragment), fragment.id);
    endfunction

    // a well-formed frame with the fragment's tag and other bytes
    function void push_poison(int path, gd_fragment fragment);
      push_bytes(path, frame_bytes(fragment, 1), -1);
    endfunction

    function void push_idle(int path, int cycles, bit reset_n = 1);
      rx_word_t word;
      for (int i = 0; i < cycles; i++) begin
        word.data = random.next();
        word.valid = 0;
        word.sop = 0;
        word.eop = 0;
        word.empty = 0;
        word.reset_n = reset_n;
        word.fragment = -1;
        path_q[path].push_back(word);
      end
    endfunction

    function int push_config(int path, bit [31:0] writes[$], int extra_bytes = 0);
      byte_queue_t bytes;
      int marker;
      marker = next_marker++;
      bytes.push_back(8'h04);
      bytes.push_back(8'h00);
      bytes.push_back(8'h00);
      bytes.push_back(8'h00);
      foreach (writes[i]) for (int b = 0; b < 4; b++) bytes.push_back(writes[i][31 - 8 * b -: 8]);
      for (int i = 0; i < extra_bytes; i++) bytes.push_back(8'h00);
      push_bytes(path, bytes, -marker);
      return marker;
    endfunction

    // malformed frames carry the tag of a real fragment so that an accepted one shows at egress
    function void push_bad(int path, bad_kind_t kind, gd_fragment fragment);
      byte_queue_t bytes;
      bytes = frame_bytes(fragment, 1);
      case (kind)
        BAD_PADDING: begin
          bytes[4] = {4'b0000, bytes[4][3:0]};
          push_bytes(path, bytes, -1);
        end
        BAD_LONG: begin
          repeat (4) bytes.push_back(8'hEE);
          push_bytes(path, bytes, -1);
        end
        BAD_SHORT: begin
          void'(bytes.pop_back());
          push_bytes(path, bytes, -1);
        end
        BAD_OVERSIZE: begin
          bytes[4] = {1'b1, 1'b0, 2'b00, 4'h0};
          bytes[5] = 8'd63;
          while (bytes.size() < 6 + 63) bytes.push_back(8'h77);
          while (bytes.size() > 6 + 63) void'(bytes.pop_back());
          push_bytes(path, bytes, -1);
        end
        BAD_NO_DATA: begin
          bytes[4] = {1'b0, 1'b1, 2'b01, 4'h0};
          bytes[5] = 8'd1;
          while (bytes.size() > 7) void'(bytes.pop_back());
          push_bytes(path, bytes, -1);
        end
        BAD_UNIT: begin
          while (bytes.size() < 4 * 20 - 2) bytes.push_back(8'hEE);
          push_bytes(path, bytes, -1);
        end
        BAD_NO_SOP: push_bytes(path, bytes, -1, 0, 1);
        BAD_DOUBLE_SOP: begin
          while (bytes.size() > 24) void'(bytes.pop_back());
          push_bytes(path, bytes, -1, 1, 0);
        end
        BAD_CONFIG_B: void'(push_config(path, '{32'h0200_0000, 32'h0300_0000}));
        BAD_CONFIG_LENGTH: void'(push_config(path, '{32'h0200_0000, 32'h0300_0000}, 1));
        default: ;
      endcase
    endfunction

    // TRAFFIC ORDER
    // fragments of several PDUs, each carrier in counter order, carriers taken in turn or at random
    function void interleave(gd_pdu list[$], ref gd_fragment out[$], input bit random_order = 0);
      gd_fragment per_carrier[TAG_CARRIERS][$];
      int remaining;
      int span;
      remaining = 0;
      span = CARRIERS;
      foreach (list[i]) foreach (list[i].fragments[f]) begin
        per_carrier[list[i].carrier].push_back(list[i].fragments[f]);
        remaining++;
        if (list[i].carrier >= CARRIERS) span = TAG_CARRIERS;
      end
      while (remaining > 0) begin
        if (random_order) begin
          int c;
          c = random.range(0, span - 1);
          while (per_carrier[c].size() == 0) c = (c + 1) % span;
          out.push_back(per_carrier[c].pop_front());
          remaining--;
        end else begin
          for (int c = 0; c < TAG_CARRIERS; c++) if (per_carrier[c].size() > 0) begin
            out.push_back(per_carrier[c].pop_front());
            remaining--;
          end
        end
      end
    endfunction

    // copies on the paths in mask, path B lagging by lag words (A when negative), the skew wandering
    // within skew_max words, single-path losses, and idle cycles between frames
    function void dispatch(gd_fragment list[$], int mask = 3, int lag = 0, int skew_max = 0, int loss_percent = 0,
                           int idle_max = 0);
      if (mask == 3) begin
        if (path_q[0].size() < path_q[1].size()) push_idle(0, path_q[1].size() - path_q[0].size());
        if (path_q[1].size() < path_q[0].size()) push_idle(1, path_q[0].size() - path_q[1].size());
        if (lag > 0) push_idle(1, lag);
        if (lag < 0) push_idle(0, -lag);
      end
      foreach (list[i]) begin
        gd_fragment fragment;
        bit send[2];
        int gap[2];
        int skew;
        fragment = list[i];
        send[0] = mask[0] && !fragment.lost;
        send[1] = mask[1] && !fragment.lost;
        if (mask == 3 && !fragment.head_setter && random.chance(loss_percent)) send[random.range(0, 1)] = 0;
        gap[0] = idle_max > 0 ? random.range(0, idle_max) : 0;
        gap[1] = idle_max > 0 ? random.range(0, idle_max) : 0;
        if (mask == 3 && skew_max > 0) begin
          skew = (path_q[0].size() + gap[0]) - (path_q[1].size() + gap[1]);
          if (skew > skew_max) gap[1] += skew - skew_max;
          if (skew < -skew_max) gap[0] += -skew_max - skew;
        end
        for (int p = 0; p < 2; p++) if (mask[p]) begin
          push_idle(p, gap[p]);
          if (send[p]) push_fragment(p, fragment);
          else push_idle(p, frame_words(fragment));
        end
      end
    endfunction

    // drop queued words of a path; fragments that it would have carried are no longer planned there
    function void discard(int path);
      for (int i = 0; i < path_q[path].size(); i++) if (path_q[path][i].fragment >= 0) begin
        gd_fragment fragment;
        fragment = fragments[path_q[path][i].fragment];
        fragment.planned[path] = 0;
      end
      path_q[path].delete();
      foreach (pdus[key]) if (pdus[key].policy == MUST_FULL) begin
        foreach (pdus[key].fragments[i]) begin
          gd_fragment fragment;
          fragment = pdus[key].fragments[i];
          if (!fragment.planned[0] && !fragment.planned[1] && !fragment.any_sent()) pdus[key].policy = MAY;
        end
      end
    endfunction

    // record a frame leaving the driver
    function void sent(int path, int fragment_id);
      gd_fragment fragment;
      if (fragment_id <= -2) begin
        marker_time[-fragment_id] = $realtime;
        if (verbose > 0) $display("%0t configuration frame %0d sent on path %s", $realtime, -fragment_id, path ? "B" : "A");
      end
      if (fragment_id < 0) return;
      fragment = fragments[fragment_id];
      fragment.sent[path] = 1;
      fragment.sent_time[path] = $realtime;
    endfunction

    // POLICIES FROM EVENTS
    // a PDU with a copy on the paths in mask carried within [t0, t1] may be lost
    function void may_window(int mask, real t0, real t1, int carrier = -1);
      foreach (pdus[key]) begin
        gd_pdu pdu;
        pdu = pdus[key];
        if (pdu.policy != MUST_FULL) continue;
        if (carrier >= 0 && pdu.carrier != carrier) continue;
        foreach (pdu.fragments[i]) for (int p = 0; p < 2; p++)
          if (mask[p] && pdu.fragments[i].sent[p] && pdu.fragments[i].sent_time[p] >= t0 &&
              pdu.fragments[i].sent_time[p] <= t1) pdu.policy = MAY;
      end
    endfunction

    // rst_n clears every fragment that the block holds
    function void never_pending();
      foreach (pdus[key]) if (!pdus[key].delivered) pdus[key].policy = NEVER;
    endfunction

    // A resync forgets which counters were sent. Every PDU with a copy sent before it may leave once
    // more, and one step back in order is taken as the new head until a PDU sent settle_ns after the
    // resync has left.
    function void resync(int carrier, real settle_ns);
      foreach (by_carrier[carrier][i]) begin
        gd_pdu pdu;
        bit earlier;
        pdu = by_carrier[carrier][i];
        earlier = 0;
        foreach (pdu.fragments[f]) if (pdu.fragments[f].any_sent()) earlier = 1;
        if (!earlier) continue;
        pdu.repeats = 1;
        if (!pdu.delivered && pdu.policy == MUST_FULL) pdu.policy = MAY;
      end
      reorder[carrier] = 1;
      reorder_until[carrier] = $realtime + settle_ns;
    endfunction

    function void may_carrier(int carrier);
      for (int i = 0; i < by_carrier[carrier].size(); i++) if (!by_carrier[carrier][i].delivered && by_carrier[carrier][i].policy == MUST_FULL)
        by_carrier[carrier][i].policy = MAY;
    endfunction

    function int outstanding();
      int count;
      count = 0;
      foreach (pdus[key]) if (!pdus[key].delivered && (pdus[key].policy == MUST_FULL || pdus[key].policy == MUST_TRUNC))
        count++;
      return count;
    endfunction

    function int lost_fragments();
      int count;
      count = 0;
      foreach (pdus[key]) if (!pdus[key].delivered && pdus[key].policy == MUST_FULL) count += pdus[key].fragments.size();
      return count;
    endfunction

    function int lost_in(gd_pdu list[$]);
      int count;
      count = 0;
      foreach (list[i]) if (!list[i].delivered && list[i].policy == MUST_FULL) count += list[i].fragments.size();
      return count;
    endfunction

    // words of complete PDUs carried before t and not yet delivered
    function int backlog_words(real t);
      int count;
      count = 0;
      foreach (pdus[key]) if (!pdus[key].delivered && pdus[key].policy == MUST_FULL && pdus[key].last_sent() < t)
        count += pdus[key].words();
      return count;
    endfunction

    // EGRESS CHECK
    function void egress_reset();
      open = 0;
      open_bytes.delete();
    endfunction

    function void egress_word(bit [63:0] data, bit sop, bit eop, bit [2:0] empty, bit error);
      words_total++;
      if (log_words) word_cycles.push_back(cycle);
      if (sop && open) fail($sformatf("eg_sop inside an open PDU after %0d bytes (PDUs interleaved)", open_bytes.size()));
      if (!sop && !open) fail("egress word without eg_sop outside a PDU");
      if (sop) open_bytes.delete();
      open = 1;
      if (!eop && empty != 0) fail($sformatf("eg_empty %0d on a word that is not eop", empty));
      if (!eop && error) fail("eg_error on a word that is not eop");
      for (int b = 0; b < 8 - (eop ? empty : 0); b++) open_bytes.push_back(data[63 - 8 * b -: 8]);
      if (eop) begin
        open = 0;
        check_pdu(open_bytes, error);
        open_bytes.delete();
      end
    endfunction

    function void check_pdu(byte_queue_t bytes, bit error);
      gd_pdu pdu;
      int key;
      int matched;
      int length;
      int mismatch;
      bit expected_error;
      pdus_total++;
      if (error) errors_total++;
      pdu = null;
      if (bytes.size() >= 2 && bytes.size() < 8) begin
        key = {bytes[0], bytes[1]};
        if (short_pdus.exists(key) && short_pdus[key].carrier == bytes[0][7:3]) pdu = short_pdus[key];
      end
      if (bytes.size() >= 8 && bytes[3] == 8'h5A) begin
        key = {bytes[4], bytes[5], bytes[6], bytes[7]};
        if (pdus.exists(key) && !pdus[key].fragmented && pdus[key].carrier == bytes[2]) pdu = pdus[key];
      end
      if (pdu == null && bytes.size() >= 10 && bytes[5] == 8'h5A) begin
        key = {bytes[6], bytes[7], bytes[8], bytes[9]};
        if (pdus.exists(key) && pdus[key].fragmented && pdus[key].carrier == bytes[4]) pdu = pdus[key];
      end
      if (pdu == null) begin
        fail($sformatf("egress PDU of %0d bytes matches no PDU sent (first bytes %p)%s%s", bytes.size(),
                       bytes.size() >= 10 ? bytes[0:9] : bytes, find_source(bytes), locate(bytes, 0)));
        return;
      end

      // the bytes must be the joined data fields of the first fragments of the PDU
      matched = 0;
      length = 0;
      mismatch = -1;
      foreach (pdu.fragments[f]) begin
        foreach (pdu.fragments[f].data[b]) begin
          if (length + b < bytes.size() && mismatch < 0 && bytes[length + b] != pdu.fragments[f].data[b])
            mismatch = length + b;
        end
        if (mismatch >= 0) break;
        length += pdu.fragments[f].data.size();
        if (length == bytes.size()) begin
          matched = f + 1;
          break;
        end
        if (length > bytes.size()) break;
      end
      if (mismatch >= 0) begin
        int f;
        int offset;
        offset = mismatch;
        f = 0;
        while (f < pdu.fragments.size() && offset >= pdu.fragments[f].data.size()) begin
          offset -= pdu.fragments[f].data.size();
          f++;
        end
        fail($sformatf("%s: byte %0d (fragment %0d counter %0d, data byte %0d) expected %02h seen %02h%s", pdu.name(),
                       mismatch, f, (pdu.first_seq + f) % 65536, offset, pdu.fragments[f].data[offset], bytes[mismatch],
                       locate(bytes, mismatch - mismatch % 8)));
        return;
      end
      if (matched == 0) begin
        fail($sformatf("%s: egress PDU has %0d bytes, which ends inside a fragment or runs past the PDU (%0d bytes)",
                       pdu.name(), bytes.size(), pdu.total_bytes()));
        return;
      end

      // error flag and outcome
      if (matched == pdu.fragments.size() && pdu.policy != MUST_TRUNC)
        expected_error = pdu.crc_bad;
      else
        expected_error = 1;
      if (error != expected_error)
        fail($sformatf("%s: eg_error %0d, expected %0d (%0d of %0d fragments, CRC %s)", pdu.name(), error,
                       expected_error, matched, pdu.fragments.size(), pdu.crc_bad ? "bad" : "good"));
      case (pdu.policy)
        NEVER: fail($sformatf("%s delivered, but it must be dropped", pdu.name()));
        MUST_FULL, MAY: if (matched != pdu.fragments.size())
          fail($sformatf("%s: %0d of its fragments sent, expected all", pdu.name(), matched));
        MUST_TRUNC: if (matched != pdu.trunc_count)
          fail($sformatf("%s: %0d fragments sent, expected %0d ended with eg_error", pdu.name(), matched,
                         pdu.trunc_count));
        default: ;
      endcase

      // order within the carrier, no PDU twice
      if (pdu.delivered && pdu.repeats > 0) pdu.repeats--;
      else if (pdu.delivered) begin
        order_errors++;
        fail($sformatf("%s delivered twice", pdu.name()));
      end
      if (has_last[pdu.carrier] && pdu.first_seq <= last_seq[pdu.carrier]) begin
        if (reorder[pdu.carrier]) begin
          if (verbose > 0) $display("%0t carrier %0d restarts at counter %0d after a resync", $realtime, pdu.carrier,
                                    pdu.first_seq % 65536);
          reorder[pdu.carrier] = 0;
        end else begin
          order_errors++;
          fail($sformatf("%s out of order: carrier already delivered up to counter %0d", pdu.name(),
                         last_seq[pdu.carrier] % 65536));
        end
      end else if (reorder[pdu.carrier] && pdu.first_sent() > reorder_until[pdu.carrier])
        reorder[pdu.carrier] = 0;
      if (verbose > 0)
        $display("%0t egress %s %0d bytes error %0d", $realtime, pdu.name(), bytes.size(), error);
      pdu.delivered = 1;
      pdu.delivered_fragments = matched;
      pdu.delivered_cycle = cycle;
      pdu.delivered_time = $realtime;
      pdu.delivered_order = pdus_total;
      has_last[pdu.carrier] = 1;
      last_seq[pdu.carrier] = pdu.last_seq;
      delivered_list.push_back(pdu);
    endfunction

    // where the egress word at position came from
    function string locate(byte_queue_t bytes, int position);
      string text;
      int found;
      text = "";
      found = 0;
      if (position + 8 > bytes.size()) return "";
      foreach (fragments[id]) begin
        gd_fragment fragment;
        fragment = fragments[id];
        for (int b = 0; b + 8 <= fragment.data.size(); b++) begin
          bit same;
          same = 1;
          for (int k = 0; k < 8; k++) if (fragment.data[b + k] != bytes[position + k]) same = 0;
          if (same && found < 3) begin
            found++;
            text = {text, $sformatf("; egress bytes %0d to %0d are data bytes %0d to %0d of carrier %0d counter %0d", position,
                                    position + 7, b, b + 7, fragment.carrier, fragment.seq % 65536)};
          end
        end
      end
      if (found == 0) text = $sformatf("; egress bytes %0d to %0d are in no fragment sent", position, position + 7);
      return text;
    endfunction

    // fragments whose data field begins the bytes
    function string find_source(byte_queue_t bytes);
      string text;
      text = "";
      foreach (fragments[id]) begin
        gd_fragment fragment;
        bit same;
        fragment = fragments[id];
        same = fragment.data.size() > 0;
        foreach (fragment.data[b]) if (b < bytes.size() && bytes[b] != fragment.data[b]) same = 0;
        if (same) text = {text, $sformatf(", starts with the data of carrier %0d counter %0d (fragment %0d of %s, sent %s)",
                                          fragment.carrier, fragment.seq % 65536, fragment.index, fragment.pdu.name(),
                                          describe_sends(fragment.pdu))};
      end
      return text;
    endfunction

    // END OF RUN
    function void check_end();
      int missing;
      missing = 0;
      if (open) fail($sformatf("egress PDU left open after %0d bytes", open_bytes.size()));
      foreach (pdus[key]) begin
        gd_pdu pdu;
        pdu = pdus[key];
        if (pdu.delivered) continue;
        if (pdu.policy == MUST_FULL || pdu.policy == MUST_TRUNC) begin
          missing++;
          if (missing <= 12) fail($sformatf("%s never delivered (sent %s)%s", pdu.name(), describe_sends(pdu),
                                            passed_over(pdu)));
        end
      end
      if (missing > 12) fail($sformatf("%0d required PDUs never delivered in all", missing));
    endfunction

    // the first later PDU of the carrier that was delivered
    function string passed_over(gd_pdu pdu);
      gd_pdu later;
      later = null;
      for (int i = 0; i < by_carrier[pdu.carrier].size(); i++) begin
        gd_pdu other;
        other = by_carrier[pdu.carrier][i];
        if (other.delivered && other.first_seq > pdu.first_seq && (later == null || other.first_seq < later.first_seq))
          later = other;
      end
      if (later == null) return "";
      return $sformatf(", passed over by counter %0d delivered at %0.1f ns", later.first_seq % 65536,
                       later.delivered_time);
    endfunction

    function string describe_sends(gd_pdu pdu);
      string text;
      text = "";
      foreach (pdu.fragments[i]) begin
        gd_fragment fragment;
        fragment = pdu.fragments[i];
        text = {text, $sformatf("%s%0d:", i == 0 ? "" : " ", fragment.seq % 65536)};
        if (fragment.sent[0]) text = {text, $sformatf("A@%0.1f", fragment.sent_time[0])};
        if (fragment.sent[1]) text = {text, $sformatf("B@%0.1f", fragment.sent_time[1])};
      end
      return text;
    endfunction
  endclass

endpackage
