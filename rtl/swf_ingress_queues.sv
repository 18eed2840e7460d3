module swf_ingress_queues
  import swf_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic [SLOT_BITS-1:0]                ahead_slot,
  input  logic                                result_valid,
  input  logic [SLOT_BITS-1:0]                result_slot,
  input  logic [1:0]                          result_prio,
  input  logic                                result_local,
  input  logic                                result_drop,
  input  logic                                result_cancel,
  input  logic [3:0]                          result_port,

  input  logic                                grant_valid,
  input  logic [2:0]                          grant_dest,
  input  logic [SLOT_BITS-1:0]                grant_slot,
  input  logic [DESTS*PRIOS-1:0]              room,

  input  logic                                abort_valid,
  input  logic [SLOT_BITS-1:0]                abort_slot,

  input  logic                                done_a,
  input  logic [SLOT_BITS-1:0]                done_a_slot,
  input  logic [WORD_BITS-1:0]                done_a_words,
  input  logic                                done_b,
  input  logic [SLOT_BITS-1:0]                done_b_slot,
  input  logic [WORD_BITS-1:0]                done_b_words,
  input  logic [SLOTS-1:0]                    complete,
  input  logic [SLOTS-1:0][WORD_BITS-1:0]     words,

  output logic                                discard_a,
  output logic [SLOT_BITS-1:0]                discard_a_slot,
  output logic                                discard_b,
  output logic [SLOT_BITS-1:0]                discard_b_slot,
  output logic                                evt_dropped,

  output logic [DESTS-1:0]                    xbo_req_valid,
  output logic [DESTS*SLOT_BITS-1:0]          xbo_req_slot,
  output logic [DESTS*2-1:0]                  xbo_req_prio,
  output logic [DESTS*WORD_BITS-1:0]          xbo_req_words,
  output logic [DESTS-1:0]                    xbo_req_cut
);

  localparam int LISTS = DESTS * PRIOS;
  localparam int LIST_BITS = $clog2(LISTS);

  // one linked list of slots per destination and priority
  logic [LISTS-1:0]                  nonempty;
  logic [LISTS-1:0][SLOT_BITS-1:0]   head;
  logic [LISTS-1:0][SLOT_BITS-1:0]   tail;
  logic [LISTS-1:0]                  head_complete;
  logic [LISTS-1:0][WORD_BITS-1:0]   head_words;
  logic [SLOTS-1:0][SLOT_BITS-1:0]   next_slot;

  // newest entry, the only one that an abort can take out
  logic                 last_listed;
  logic [SLOT_BITS-1:0] last_slot;
  logic [LIST_BITS-1:0] last_list;
  logic [SLOT_BITS-1:0] last_prev;
  logic [2:0]           last_dest;
  logic                 last_asked;

  // slot state including completions of this cycle
  function automatic logic info_complete(input logic [SLOT_BITS-1:0] slot);
    info_complete = complete[slot] | (done_a & (done_a_slot == slot)) | (done_b & (done_b_slot == slot));
  endfunction

  function automatic logic [WORD_BITS-1:0] info_words(input logic [SLOT_BITS-1:0] slot);
    if (done_a & (done_a_slot == slot)) begin
      info_words = done_a_words;
    end else if (done_b & (done_b_slot == slot)) begin
      info_words = done_b_words;
    end else begin
      info_words = words[slot];
    end
  endfunction

  // route result
  logic                 routable;
  logic [2:0]           route_dest;
  logic                 push;
  logic [LISTS-1:0]     push_list;
  logic [LIST_BITS-1:0] push_index;
  logic                 push_complete;
  logic [WORD_BITS-1:0] push_words;

  assign routable = result_local | (result_port[3:2] == 2'b00);
  assign route_dest = result_local ? 3'(MAINT) : {1'b0, result_port[1:0]};
  assign push = result_valid & ~result_drop & ~result_cancel & routable;
  assign push_index = LIST_BITS'(route_dest) * LIST_BITS'(PRIOS) + LIST_BITS'(result_prio);

  // slot state looked up a cycle ahead, completed by this cycle's events
  logic                 ahead_complete;
  logic [WORD_BITS-1:0] ahead_words;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead_complete <= 1'b0;
      ahead_words <= '0;
    end else begin
      ahead_complete <= info_complete(ahead_slot);
      ahead_words <= info_words(ahead_slot);
    end
  end

  always_comb begin
    push_complete = ahead_complete | (done_a & (done_a_slot == result_slot)) | (done_b & (done_b_slot == result_slot));
    if (done_a & (done_a_slot == result_slot)) begin
      push_words = done_a_words;
    end else if (done_b & (done_b_slot == result_slot)) begin
      push_words = done_b_words;
    end else begin
      push_words = ahead_words;
    end
  end

  for (genvar l = 0; l < LISTS; l++) begin : g_push
    assign push_list[l] = push & (route_dest == 3'(l / PRIOS)) & (result_prio == 2'(l % PRIOS));
  end

  assign discard_a = result_valid & ~result_drop & (result_cancel | ~routable);
  assign discard_a_slot = result_slot;
  assign evt_dropped = result_valid & (result_drop | (~result_cancel & ~routable));

  // grant takes the head of its queue
  logic [LISTS-1:0]     pop;
  logic [SLOT_BITS-1:0] after_grant;

  for (genvar l = 0; l < LISTS; l++) begin : g_pop
    assign pop[l] = grant_valid & (grant_dest == 3'(l / PRIOS)) & nonempty[l] & (head[l] == grant_slot);
  end

  assign after_grant = next_slot[grant_slot];

  // the new head after a grant gets its word count in the next cycle
  logic                 refresh;
  logic [LIST_BITS-1:0] refresh_list;
  logic [SLOT_BITS-1:0] refresh_slot;
  logic [2:0]           refresh_dest;
  logic                 refresh_complete;
  logic [WORD_BITS-1:0] refresh_words;
  logic                 pop_deep;
  logic [LIST_BITS-1:0] pop_index;
  logic                 withhold;

  always_comb begin
    pop_deep = 1'b0;
    pop_index = '0;
    for (int l = 0; l < LISTS; l++) begin
      if (pop[l] & (head[l] != tail[l])) begin
        pop_deep = 1'b1;
        pop_index = LIST_BITS'(l);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refresh <= 1'b0;
      withhold <= 1'b0;
      refresh_list <= '0;
      refresh_slot <= '0;
      refresh_dest <= '0;
    end else begin
      refresh <= pop_deep;
      withhold <= |pop;
      refresh_list <= pop_index;
      refresh_slot <= after_grant;
      refresh_dest <= grant_dest;
    end
  end

  assign refresh_complete = info_complete(refresh_slot);
  assign refresh_words = info_words(refresh_slot);

  // an aborted newest entry leaves its queue only if it was never requested, because once its request
  // has been in the output register a grant may be on its way
  logic asked;
  logic remove;

  assign asked = last_asked | (xbo_req_valid[last_dest] & (xbo_req_slot[last_dest*SLOT_BITS +: SLOT_BITS] == last_slot));
  assign remove = abort_valid & last_listed & (last_slot == abort_slot) & ~asked;

  // queue update
  logic [LISTS-1:0]                single;
  logic [LISTS-1:0]                emptied;
  logic [LISTS-1:0]                to_empty;
  logic [LISTS-1:0]                remove_here;
  logic [LISTS-1:0]                remove_empties;
  logic [LISTS-1:0]                nonempty_next;
  logic [LISTS-1:0][SLOT_BITS-1:0] head_next;
  logic [LISTS-1:0][SLOT_BITS-1:0] tail_next;
  logic [LISTS-1:0]                head_complete_next;
  logic [LISTS-1:0][WORD_BITS-1:0] head_words_next;

  always_comb begin
    for (int l = 0; l < LISTS; l++) begin
      single[l] = head[l] == tail[l];
      emptied[l] = pop[l] & single[l];
      to_empty[l] = ~nonempty[l] | emptied[l];
      remove_here[l] = remove & (last_list == LIST_BITS'(l));
      remove_empties[l] = remove_here[l] & ((head[l] == last_slot) | (pop[l] & (head[l] == last_prev)));
      nonempty_next[l] = push_list[l] | (nonempty[l] & ~emptied[l] & ~remove_empties[l]);

      if (push_list[l] & to_empty[l]) begin
        head_next[l] = result_slot;
        head_complete_next[l] = push_complete;
        head_words_next[l] = push_words;
      end else if (pop[l] & ~single[l]) begin
        head_next[l] = after_grant;
        head_complete_next[l] = 1'b0;
        head_words_next[l] = head_words[l];
      end else if (refresh & (refresh_list == LIST_BITS'(l))) begin
        head_next[l] = head[l];
        head_complete_next[l] = refresh_complete;
        head_words_next[l] = refresh_words;
      end else begin
        head_next[l] = head[l];
        head_complete_next[l] = head_complete[l] | (done_a & (done_a_slot == head[l])) | (done_b & (done_b_slot == head[l]));
        head_words_next[l] = head_words[l];
        if (done_a & (done_a_slot == head[l])) begin
          head_words_next[l] = done_a_words;
        end else if (done_b & (done_b_slot == head[l])) begin
          head_words_next[l] = done_b_words;
        end
      end

      if (push_list[l]) begin
        tail_next[l] = result_slot;
      end else if (remove_here[l]) begin
        tail_next[l] = last_prev;
      end else begin
        tail_next[l] = tail[l];
      end
    end
  end

  // a list that a grant empties in this cycle still links the new entry behind its old tail, which is
  // the granted slot and is never read again, to keep the grant out of the link write
  logic                 link;
  logic [SLOT_BITS-1:0] link_tail;

  assign link = push & nonempty[push_index];
  assign link_tail = tail[push_index];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nonempty <= '0;
      head <= '0;
      tail <= '0;
      head_complete <= '0;
      head_words <= '0;
    end else begin
      nonempty <= nonempty_next;
      head <= head_next;
      tail <= tail_next;
      head_complete <= head_complete_next;
      head_words <= head_words_next;
    end
  end

  always_ff @(posedge clk) begin
    if (link) begin
      next_slot[link_tail] <= result_slot;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_listed <= 1'b0;
      last_slot <= '0;
      last_list <= '0;
      last_prev <= '0;
      last_dest <= '0;
      last_asked <= 1'b0;
    end else if (push) begin
      last_listed <= 1'b1;
      last_slot <= result_slot;
      last_list <= push_index;
      last_prev <= link_tail;
      last_dest <= route_dest;
      last_asked <= 1'b0;
    end else begin
      if (remove | (grant_valid & (grant_slot == last_slot))) begin
        last_listed <= 1'b0;
      end
      last_asked <= asked;
    end
  end

  // a removed slot was never requested, so no grant can come for it
  assign discard_b = remove;
  assign discard_b_slot = abort_slot;

  // a grant names the head of one of its destination's queues, and no entry joins a queue whose
  // newest entry leaves in the same cycle
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!grant_valid | (pop != '0));
      assert (!(remove & push & (last_list == push_index)));
    end
  end

  // requests
  logic [DESTS-1:0]                 request_valid;
  logic [DESTS-1:0][SLOT_BITS-1:0]  request_slot;
  logic [DESTS-1:0][1:0]            request_prio;
  logic [DESTS-1:0][WORD_BITS-1:0]  request_words;
  logic [DESTS-1:0]                 request_cut;

  always_comb begin
    for (int d = 0; d < DESTS; d++) begin
      request_valid[d] = 1'b0;
      request_slot[d] = '0;
      request_prio[d] = '0;
      request_words[d] = '0;
      request_cut[d] = 1'b0;
      for (int p = 0; p < PRIOS; p++) begin
        if ((nonempty[d * PRIOS + p] | push_list[d * PRIOS + p]) & room[d * PRIOS + p]) begin
          request_valid[d] = 1'b1;
          request_prio[d] = 2'(p);
          if (nonempty[d * PRIOS + p]) begin
            request_slot[d] = head[d * PRIOS + p];
            request_words[d] = head_words[d * PRIOS + p];
            request_cut[d] = ~head_complete[d * PRIOS + p];
          end else begin
            request_slot[d] = result_slot;
            request_words[d] = push_words;
            request_cut[d] = ~push_complete;
          end
        end
      end
      // withheld while its queue changes under a grant or an abort
      if ((grant_valid & (grant_dest == 3'(d))) | (withhold & (refresh_dest == 3'(d))) | (remove & (last_dest == 3'(d)))) begin
        request_valid[d] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xbo_req_valid <= '0;
      xbo_req_slot <= '0;
      xbo_req_prio <= '0;
      xbo_req_words <= '0;
      xbo_req_cut <= '0;
    end else begin
      xbo_req_valid <= request_valid;
      xbo_req_slot <= request_slot;
      xbo_req_prio <= request_prio;
      xbo_req_words <= request_words;
      xbo_req_cut <= request_cut;
    end
  end

endmodule
