// Slot reader that opens a PDU and requests the words of its slots from the head on.
module gd_rel_reader #(
  parameter int CARRIERS = 16,
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  // scoreboard query
  input  logic [4:0]  carrier,
  output logic        q_after_head,
  input  logic        q_releasable,
  input  logic        q_ready,           // registered releasable flag of the queried carrier
  input  logic [$clog2(512 / CARRIERS)-1:0] q_head,
  input  logic [1:0]  q_head_state,
  input  logic [6:0]  q_head_length,
  input  logic        q_head_s,
  input  logic        q_head_e,
  input  logic [1:0]  q_next_state,
  input  logic [6:0]  q_next_length,
  input  logic        q_next_s,
  input  logic        q_next_e,
  output logic        adv_valid,
  output logic [4:0]  adv_carrier,
  output logic        open_valid,
  output logic [4:0]  open_carrier,
  input  logic        abort_valid,
  input  logic [4:0]  abort_carrier,
  input  logic [CARRIERS-1:0] held_vec,  // carriers with a held fragment
  input  logic [CARRIERS-1:0] pending_vec,  // carriers with a held change
  // bank reads
  output logic        rd_valid_even,
  output logic [2:0]  rd_bank_even,
  output logic [8:0]  rd_row_even,
  input  logic        rd_grant_even,
  output logic        rd_valid_odd,
  output logic [2:0]  rd_bank_odd,
  output logic [8:0]  rd_row_odd,
  input  logic        rd_grant_odd,
  // scheduler
  output logic        retarget,
  output logic        opened,
  // aligner
  input  logic [1:0]  consumed,
  output logic        arrive_valid,
  output logic        arrive_pair,
  output logic        arrive_odd,
  output logic [3:0]  arrive_bytes,
  output logic        arrive_eop,
  output logic        arrive_more,
  output logic        arrive_error,
  output logic        arrive_crc
);

  localparam int CARRIER_BITS = $clog2(CARRIERS);
  localparam int WINDOW = 512 / CARRIERS;
  localparam int SLOT_BITS = $clog2(WINDOW);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam logic [1:0] RESERVED = 2'd1;
  localparam logic [1:0] PRESENT = 2'd2;
  localparam int STAGES = 3;               // bank read latency

  // PDU STATE
  logic                 open_pdu;          // PDU open, slots being read
  logic [4:0]           pdu_carrier;
  logic                 waiting;           // streamed PDU, next slot not present yet
  logic                 want;              // a word of the head slot is still to be read
  logic                 deferred;          // head slot read whole last cycle, advance now
  logic                 reopen;            // a slot was advanced last cycle
  logic [4:0]           deferred_carrier;
  logic                 next_word;         // first word of the next slot read already
  logic                 terminate;         // end marker still to be queued
  logic [SLOT_BITS-1:0] head;
  logic [2:0]           word;
  logic [2:0]           last_word;
  logic [2:0]           tail;              // bytes in the last word, less one
  logic                 slot_end;          // head slot has E
  logic                 checked;           // fragmented PDU, CRC applies
  logic [COUNT_BITS-1:0] committed;        // words granted and not yet taken by the aligner
  logic                 room_one;
  logic                 room_two;

  // QUERY DECODE
  // While the head slot of the queried carrier is advanced from a flop, the
  // query still shows that slot. A PDU is then opened at the slot after it,
  // and only when that slot holds a whole PDU (S and E), which q_releasable
  // answers in that cycle.
  logic                 bypass;
  logic                 hint;
  logic                 head_present;
  logic                 next_present;
  logic                 next_wide;
  logic                 opening;
  logic                 open_request;
  logic                 open_last;
  logic                 open_single;
  logic                 reading;
  logic                 abort_hit;
  logic                 wait_end;
  logic                 wait_resume;
  logic                 head_reserved;
  logic                 path_stopped;
  logic                 held_end;
  logic [SLOT_BITS-1:0] open_slot;
  logic [6:0]           open_length;
  logic                 open_s;
  logic                 open_e;

  assign bypass = deferred & (deferred_carrier == carrier);
  // The registered flag of a carrier whose PDU has just ended still shows the
  // PDU before, so the cycle after an end claims the queried head as well.
  // Without it a carrier with back-to-back PDUs lost a cycle at every end.
  assign hint = q_ready | bypass | reopen;
  assign head_present = (q_head_state == PRESENT);
  assign next_present = (q_next_state == PRESENT);
  assign next_wide = (q_next_length > 7'd8);
  assign q_after_head = bypass;
  assign opening = ~open_pdu & ~terminate & q_releasable & hint;
  assign reading = open_pdu & ~waiting;
  assign abort_hit = open_pdu & abort_valid & (abort_carrier == pdu_carrier);
  assign wait_end = open_pdu & waiting & head_present & q_head_s;
  assign wait_resume = open_pdu & waiting & head_present & ~q_head_s;

  // A held fragment stops its path, the PDU's own past its window too, and so
  // do path A's retries behind a change held for the PDU's carrier. The missing
  // slot may be queued behind either, so a waiting PDU is ended at once. A slot
  // being written is waited for.
  assign head_reserved = (q_head_state == RESERVED);
  assign path_stopped = |held_vec | pending_vec[pdu_carrier[CARRIER_BITS-1:0]];
  assign held_end = open_pdu & waiting & ~head_present & ~head_reserved & path_stopped;

  assign open_slot = q_head + SLOT_BITS'(bypass);
  assign open_length = bypass ? q_next_length : q_head_length;
  assign open_s = bypass ? q_next_s : q_head_s;
  assign open_e = bypass ? q_next_e : q_head_e;

  // The first word of the head slot is read in the opening cycle itself, on
  // the claim of that cycle. When that word is the whole slot, its advance is
  // given in the next cycle from a flop, because adv_valid must not wait on a
  // grant taken by a read that depends on the query.
  // A carrier made releasable while the query is already on it opens a cycle
  // later than its slot state, because the open also needs its registered flag.
  assign open_request = opening & room_one;
  assign open_last = open_request & (open_length <= 7'd8);
  assign open_single = opening & open_e;

  // CLAIMS
  // Each bus claims the bank it may read in the cycle from flops, the head mux
  // and the registered flag, never from the query's deeper answers, so that
  // the bank arbitration does not wait on them. A read uses a granted claim of
  // its own bus and bank. A claim left unused reads its bank for nothing.
  // The bus opposite the head slot's word claims the next slot's first word:
  // with the last word of a slot, in the opening cycle, and while a slot read
  // whole is advanced from a flop (carry).
  logic [SLOT_BITS-1:0] next_slot;
  logic [2:0]           next_last_word;
  logic                 current_end;
  logic [2:0]           current_tail;
  logic                 early_end;
  logic                 continues;
  logic                 read_valid;
  logic                 read_last;
  logic [2:0]           read_bank;
  logic [8:0]           read_row;
  logic                 read_odd;
  logic                 pair_candidate;
  logic                 pair_valid;
  logic [2:0]           pair_bank;
  logic [8:0]           pair_row;
  logic                 carry;
  logic                 carry_claim;
  logic                 carry_last;
  logic                 carry_filled;      // head slot and next slot end on a word boundary
  logic                 carry_valid;
  logic                 open_claim;
  logic                 open_pair_claim;
  logic [2:0]           open_bank;
  logic [8:0]           open_row;
  logic                 open_odd;
  logic [SLOT_BITS-1:0] open_next_slot;
  logic [2:0]           open_next_bank;
  logic [8:0]           open_next_row;
  logic                 primary_last;
  logic                 primary_odd;

  always_comb begin
    next_slot = head + 1'b1;
    next_last_word = 3'((q_next_length - 7'd1) >> 3);
    current_end = reading ? slot_end : open_e;
    current_tail = reading ? tail : 3'(open_length - 7'd1);
    early_end = ~current_end & next_present & q_next_s;
    continues = ~current_end & next_present & ~q_next_s;

    // head slot
    read_valid = reading & want & room_one;
    read_last = (word == last_word);
    read_bank = head[2:0] + pdu_carrier[2:0];
    read_row = {pdu_carrier[CARRIER_BITS-1:0], head[SLOT_BITS-1:3], word};
    read_odd = read_bank[0];
    pair_candidate = reading & want & room_two & read_last & ~slot_end;
    pair_bank = read_bank + 3'd1;
    pair_row = {pdu_carrier[CARRIER_BITS-1:0], next_slot[SLOT_BITS-1:3], 2'd0, next_word};

    // carry
    // The query shows the slot after the one advanced, not the one after
    // that, so a word that ends a slot here is sent without more. When the
    // PDU's bytes then fill whole words, the aligner holds the last of them
    // back until the next word arrives. After an opening pair such a last
    // word is therefore left to the next cycle, where it pairs with the first
    // word of the slot after it. Otherwise it is read here, because the cycle
    // would bring no bytes at all.
    carry = deferred & open_pdu;
    carry_claim = carry & room_one;
    carry_last = ({2'd0, next_word} == next_last_word);
    carry_filled = (3'(tail + q_next_length[2:0] + 3'd1) == 3'd0);
    carry_valid = carry_claim & continues & ~(carry_last & next_word & ~q_next_e & carry_filled);

    // opening
    open_claim = ~open_pdu & ~terminate & room_one & hint;
    open_pair_claim = open_claim & room_two;
    open_bank = q_head[2:0] + carrier[2:0] + 3'(bypass);
    open_row = {carrier[CARRIER_BITS-1:0], open_slot[SLOT_BITS-1:3], 3'd0};
    open_odd = open_bank[0];
    open_next_slot = open_slot + 1'b1;
    open_next_bank = open_bank + 3'd1;
    open_next_row = {carrier[CARRIER_BITS-1:0], open_next_slot[SLOT_BITS-1:3], 3'd0};

    pair_valid = (pair_candidate | (open_pair_claim & open_last)) & continues & next_wide;
    primary_last = carry ? carry_last : (reading & read_last) | open_last;
    primary_odd = reading ? read_odd ^ carry : open_odd;
  end

  always_comb begin
    rd_valid_even = (read_valid & ~read_odd) | ((pair_candidate | carry_claim) & read_odd)
                    | (open_claim & ~open_odd) | (open_pair_claim & open_odd);
    rd_valid_odd = (read_valid & read_odd) | ((pair_candidate | carry_claim) & ~read_odd)
                   | (open_claim & open_odd) | (open_pair_claim & ~open_odd);
    if (!reading) begin
      if (open_odd) begin
        rd_bank_even = open_next_bank;
        rd_row_even = open_next_row;
        rd_bank_odd = open_bank;
        rd_row_odd = open_row;
      end else begin
        rd_bank_even = open_bank;
        rd_row_even = open_row;
        rd_bank_odd = open_next_bank;
        rd_row_odd = open_next_row;
      end
    end else if (read_odd) begin
      rd_bank_even = pair_bank;
      rd_row_even = pair_row;
      rd_bank_odd = read_bank;
      rd_row_odd = read_row;
    end else begin
      rd_bank_even = read_bank;
      rd_row_even = read_row;
      rd_bank_odd = pair_bank;
      rd_row_odd = pair_row;
    end
  end

  // GRANTS
  // The pair word counts only with the primary word, which keeps the words in
  // order. adv_valid depends on flops and the grant alone.
  logic read_grant;
  logic open_grant;
  logic carry_grant;
  logic primary_grant;
  logic pair_grant;
  logic slot_done;
  logic carry_done;
  logic carry_close;
  logic advancing;
  logic advance_end;
  logic advance_continue;
  logic closing;
  logic query_free;
  logic term_push;

  always_comb begin
    read_grant = read_valid & (read_odd ? rd_grant_odd : rd_grant_even);
    open_grant = open_request & (open_odd ? rd_grant_odd : rd_grant_even);
    carry_grant = carry_valid & (read_odd ? rd_grant_even : rd_grant_odd);
    primary_grant = read_grant | open_grant | carry_grant;
    pair_grant = pair_valid & (read_grant | open_grant) & (primary_odd ? rd_grant_even : rd_grant_odd);
    slot_done = read_grant & read_last;
    carry_done = carry_grant & carry_last;
    carry_close = carry_done & q_next_e;
    advancing = slot_done | deferred;
    advance_end = ~open_pdu | slot_end | early_end;
    advance_continue = continues;
    closing = (advancing & advance_end) | carry_close | abort_hit | wait_end | held_end;
    term_push = terminate & room_one;
  end

  // The query may move once the open PDU is in a slot with E, because its
  // remaining reads and its advance then come from flops alone.
  assign query_free = open_pdu & ~waiting & slot_end;
  assign adv_valid = advancing;
  assign adv_carrier = deferred ? deferred_carrier : pdu_carrier;
  assign open_valid = open_pdu | opening;
  assign open_carrier = open_pdu ? pdu_carrier : carrier;
  assign opened = opening;
  assign retarget = open_single | (~opening & (~open_pdu | closing | query_free));

  // SLOT WALK
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_pdu <= 1'b0;
      pdu_carrier <= '0;
      waiting <= 1'b0;
      want <= 1'b0;
      deferred <= 1'b0;
      reopen <= 1'b0;
      deferred_carrier <= '0;
      next_word <= 1'b0;
      terminate <= 1'b0;
      head <= '0;
      word <= '0;
      last_word <= '0;
      tail <= '0;
      slot_end <= 1'b0;
      checked <= 1'b0;
    end else begin
      deferred <= 1'b0;
      next_word <= 1'b0;
      reopen <= advancing;
      if (term_push) begin
        terminate <= 1'b0;
      end
      if (opening) begin
        // A PDU read whole in its opening cycle is closed at once; only its
        // advance follows, in the next cycle.
        open_pdu <= ~(open_last & open_grant & (open_e | early_end));
        pdu_carrier <= carrier;
        waiting <= 1'b0;
        want <= ~(open_last & open_grant);
        deferred <= open_last & open_grant;
        deferred_carrier <= carrier;
        next_word <= pair_grant;
        head <= open_slot;
        word <= {2'd0, open_grant};
        last_word <= 3'((open_length - 7'd1) >> 3);
        tail <= 3'(open_length - 7'd1);
        slot_end <= open_e;
        checked <= open_s & ~open_e;
      end else if (abort_hit || wait_end || held_end) begin
        open_pdu <= 1'b0;
        waiting <= 1'b0;
        want <= 1'b0;
        terminate <= 1'b1;
      end else if (wait_resume) begin
        waiting <= 1'b0;
        want <= 1'b1;
        word <= '0;
        last_word <= 3'((q_head_length - 7'd1) >> 3);
        tail <= 3'(q_head_length - 7'd1);
        slot_end <= q_head_e;
      end else if (advancing) begin
        if (advance_end) begin
          open_pdu <= 1'b0;
          want <= 1'b0;
          // The slot's last word left without an end, so a marker ends the PDU.
          if (carry && early_end) begin
            terminate <= 1'b1;
          end
        end else if (advance_continue) begin
          // A slot read whole in a carry is advanced in the next cycle, and
          // the PDU is closed at once when that slot has E.
          open_pdu <= ~carry_close;
          head <= next_slot;
          want <= ~carry_done;
          deferred <= carry_done;
          deferred_carrier <= pdu_carrier;
          word <= carry ? {2'd0, next_word} + {2'd0, carry_grant} : {2'd0, pair_grant};
          last_word <= next_last_word;
          tail <= 3'(q_next_length - 7'd1);
          slot_end <= q_next_e;
        end else begin
          head <= next_slot;
          waiting <= 1'b1;
          want <= 1'b0;
        end
      end else if (read_grant) begin
        word <= word + 3'd1;
      end
    end
  end

  // CREDITS
  // Every word granted holds a queue entry in the aligner until it is taken, and
  // so does an end marker. Counting them here keeps the queue from overflowing.
  logic [COUNT_BITS-1:0] committed_next;

  always_comb begin
    committed_next = committed + COUNT_BITS'(primary_grant) + COUNT_BITS'(pair_grant)
                     + COUNT_BITS'(term_push) - COUNT_BITS'(consumed);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      committed <= '0;
      room_one <= 1'b1;
      room_two <= 1'b1;
    end else begin
      committed <= committed_next;
      room_one <= (committed_next <= COUNT_BITS'(DEPTH - 1));
      room_two <= (committed_next <= COUNT_BITS'(DEPTH - 2));
    end
  end

  // READ TAGS
  // Tags travel beside the bank pipeline and meet the data three cycles later.
  logic [STAGES-1:0] tag_valid;
  logic [STAGES-1:0] tag_pair;
  logic [STAGES-1:0] tag_odd;
  logic [3:0]        tag_bytes [STAGES];
  logic [STAGES-1:0] tag_eop;
  logic [STAGES-1:0] tag_more;
  logic [STAGES-1:0] tag_error;
  logic [STAGES-1:0] tag_crc;

  // A carry word that ends its slot is sent without an early end or more,
  // because the slot after it is not in the query yet. The next cycle's query
  // shows that slot, and its more is added to the tag there, so that the
  // aligner does not hold a full word back for an end that will not come.
  logic [2:0] word_tail;
  logic       word_end;
  logic       word_error;
  logic       word_more;
  logic       carry_open;                  // carry word ended a slot without E
  logic       late_more;

  always_comb begin
    word_tail = carry ? 3'(q_next_length - 7'd1) : current_tail;
    word_end = carry ? q_next_e : current_end | early_end;
    word_error = ~carry & early_end;
    word_more = ~carry & continues;
    late_more = carry_open & continues;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carry_open <= 1'b0;
      tag_valid <= '0;
      tag_pair <= '0;
      tag_odd <= '0;
      tag_eop <= '0;
      tag_more <= '0;
      tag_error <= '0;
      tag_crc <= '0;
      for (int stage = 0; stage < STAGES; stage++) begin
        tag_bytes[stage] <= '0;
      end
    end else begin
      carry_open <= carry_done & ~q_next_e;
      tag_valid[0] <= primary_grant | term_push;
      tag_pair[0] <= pair_grant;
      tag_odd[0] <= primary_odd;
      tag_bytes[0] <= term_push ? 4'd0 : primary_last ? {1'b0, word_tail} + 4'd1 : 4'd8;
      tag_eop[0] <= term_push | (primary_last & word_end);
      tag_error[0] <= term_push | (primary_last & word_error);
      tag_more[0] <= ~term_push & (~primary_last | word_more);
      tag_crc[0] <= open_request ? (open_s & ~open_e) : checked;
      for (int stage = 1; stage < STAGES; stage++) begin
        tag_valid[stage] <= tag_valid[stage-1];
        tag_pair[stage] <= tag_pair[stage-1];
        tag_odd[stage] <= tag_odd[stage-1];
        tag_bytes[stage] <= tag_bytes[stage-1];
        tag_eop[stage] <= tag_eop[stage-1];
        tag_more[stage] <= tag_more[stage-1] | ((stage == 1) & late_more);
        tag_error[stage] <= tag_error[stage-1];
        tag_crc[stage] <= tag_crc[stage-1];
      end
    end
  end

  assign arrive_valid = tag_valid[STAGES-1];
  assign arrive_pair = tag_pair[STAGES-1];
  assign arrive_odd = tag_odd[STAGES-1];
  assign arrive_bytes = tag_bytes[STAGES-1];
  assign arrive_eop = tag_eop[STAGES-1];
  assign arrive_more = tag_more[STAGES-1];
  assign arrive_error = tag_error[STAGES-1];
  assign arrive_crc = tag_crc[STAGES-1];

  // CHECKS
  // The scoreboard fires the timer of an open PDU only while its head slot is
  // missing, so an abort can only meet a reader that waits.
  one_advance : assert property (@(posedge clk) disable iff (!rst_n)
    !(deferred & slot_done));
  pair_then_carry : assert property (@(posedge clk) disable iff (!rst_n)
    next_word |-> carry);
  late_more_on_carry : assert property (@(posedge clk) disable iff (!rst_n)
    carry_open |-> (carry & tag_valid[0] & ~tag_more[0] & ~tag_eop[0]));
  advance_alone : assert property (@(posedge clk) disable iff (!rst_n)
    deferred |-> !want);
  abort_while_waiting : assert property (@(posedge clk) disable iff (!rst_n)
    abort_hit |-> waiting);
  credit_bound : assert property (@(posedge clk) disable iff (!rst_n)
    (primary_grant | term_push) |-> committed_next <= COUNT_BITS'(DEPTH));

  // Reads inside claims
  open_in_claim : assert property (@(posedge clk) disable iff (!rst_n)
    open_request |-> (open_odd ? rd_valid_odd && rd_bank_odd == open_bank && rd_row_odd == open_row
                               : rd_valid_even && rd_bank_even == open_bank && rd_row_even == open_row));
  read_in_claim : assert property (@(posedge clk) disable iff (!rst_n)
    read_valid |-> (read_odd ? rd_valid_odd && rd_bank_odd == read_bank && rd_row_odd == read_row
                             : rd_valid_even && rd_bank_even == read_bank && rd_row_even == read_row));
  pair_in_claim : assert property (@(posedge clk) disable iff (!rst_n)
    (pair_valid & reading) |-> (read_odd ? rd_valid_even && rd_bank_even == pair_bank && rd_row_even == pair_row
                                         : rd_valid_odd && rd_bank_odd == pair_bank && rd_row_odd == pair_row));
  open_pair_in_claim : assert property (@(posedge clk) disable iff (!rst_n)
    (pair_valid & ~reading) |-> (open_odd ? rd_valid_even && rd_bank_even == open_next_bank && rd_row_even == open_next_row
                                          : rd_valid_odd && rd_bank_odd == open_next_bank && rd_row_odd == open_next_row));
  carry_in_claim : assert property (@(posedge clk) disable iff (!rst_n)
    carry_valid |-> (read_odd ? rd_valid_even && rd_bank_even == pair_bank && rd_row_even == pair_row
                              : rd_valid_odd && rd_bank_odd == pair_bank && rd_row_odd == pair_row));

  // Grants of the claims
  open_claim_grant : assert property (@(posedge clk) disable iff (!rst_n)
    open_request |-> open_grant == (open_odd ? rd_grant_odd : rd_grant_even));
  read_claim_grant : assert property (@(posedge clk) disable iff (!rst_n)
    read_valid |-> read_grant == (read_odd ? rd_grant_odd : rd_grant_even));
  pair_claim_grant : assert property (@(posedge clk) disable iff (!rst_n)
    (pair_valid & (read_grant | open_grant)) |-> pair_grant == (primary_odd ? rd_grant_even : rd_grant_odd));
  carry_claim_grant : assert property (@(posedge clk) disable iff (!rst_n)
    carry_valid |-> carry_grant == (read_odd ? rd_grant_even : rd_grant_odd));

endmodule
