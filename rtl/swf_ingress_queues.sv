module swf_ingress_queues
  import swf_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                test_enable,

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
  assign evt_dropped = result_valid & (result_drop | ~routable);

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

  // aborted newest entry leaves its queue
  logic remove;

  assign remove = abort_valid & last_listed & (last_slot == abort_slot) & ~(grant_valid & (grant_slot == abort_slot));

  // queue update
  logic [LISTS-1:0]                single;
  logic [LISTS-1:0]                emptied;
  logic [LISTS-1:0]                to_empty;
  logic [LISTS-1:0]                remove_here;
  logic [LISTS-1:0]                remove_empties;
  logic [LISTS-1:0]                nonempty_next;
  logic [LISTS-1:0]                first;
  logic [LISTS-1:0]                advance;
  logic [LISTS-1:0]                refresh_here;
  logic [LISTS-1:0]                done_a_here;
  logic [LISTS-1:0]                done_b_here;
  logic [LISTS-1:0]                head_load;
  logic [LISTS-1:0]                tail_load;
  logic [LISTS-1:0]                head_words_load;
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

      first[l] = push_list[l] & to_empty[l];
      advance[l] = pop[l] & ~single[l];
      refresh_here[l] = refresh & (refresh_list == LIST_BITS'(l));
      done_a_here[l] = done_a & (done_a_slot == head[l]);
      done_b_here[l] = done_b & (done_b_slot == head[l]);

      head_load[l] = first[l] | advance[l];
      head_next[l] = first[l] ? result_slot : after_grant;

      tail_load[l] = push_list[l] | remove_here[l];
      tail_next[l] = push_list[l] ? result_slot : last_prev;

      head_words_load[l] = first[l] | (~advance[l] & (refresh_here[l] | done_a_here[l] | done_b_here[l]));
      if (first[l]) begin
        head_words_next[l] = push_words;
      end else if (refresh_here[l]) begin
        head_words_next[l] = refresh_words;
      end else if (done_a_here[l]) begin
        head_words_next[l] = done_a_words;
      end else begin
        head_words_next[l] = done_b_words;
      end

      if (first[l]) begin
        head_complete_next[l] = push_complete;
      end else if (advance[l]) begin
        head_complete_next[l] = 1'b0;
      end else if (refresh_here[l]) begin
        head_complete_next[l] = refresh_complete;
      end else begin
        head_complete_next[l] = head_complete[l] | done_a_here[l] | done_b_here[l];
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
      head_complete <= '0;
    end else begin
      nonempty <= nonempty_next;
      head_complete <= head_complete_next;
    end
  end

  // head, tail and head word count of each list
  for (genvar l = 0; l < LISTS; l++) begin : g_list
    logic                 head_clk;
    logic                 tail_clk;
    logic                 head_words_clk;
    logic [SLOT_BITS-1:0] head_value;
    logic [SLOT_BITS-1:0] tail_value;
    logic [WORD_BITS-1:0] head_words_value;

    swf_clock_gate head_gate (
      .clk         (clk),
      .enable      (head_load[l]),
      .test_enable (test_enable),
      .gated_clk   (head_clk)
    );

    swf_clock_gate tail_gate (
      .clk         (clk),
      .enable      (tail_load[l]),
      .test_enable (test_enable),
      .gated_clk   (tail_clk)
    );

    swf_clock_gate head_words_gate (
      .clk         (clk),
      .enable      (head_words_load[l]),
      .test_enable (test_enable),
      .gated_clk   (head_words_clk)
    );

    always_ff @(posedge head_clk or negedge rst_n) begin
      if (!rst_n) begin
        head_value <= '0;
      end else begin
        head_value <= head_next[l];
      end
    end

    always_ff @(posedge tail_clk or negedge rst_n) begin
      if (!rst_n) begin
        tail_value <= '0;
      end else begin
        tail_value <= tail_next[l];
      end
    end

    always_ff @(posedge head_words_clk or negedge rst_n) begin
      if (!rst_n) begin
        head_words_value <= '0;
      end else begin
        head_words_value <= head_words_next[l];
      end
    end

    assign head[l] = head_value;
    assign tail[l] = tail_value;
    assign head_words[l] = head_words_value;
  end

  // links, one clock gate per slot
  for (genvar s = 0; s < SLOTS; s++) begin : g_next
    logic                 next_slot_clk;
    logic [SLOT_BITS-1:0] stored;

    swf_clock_gate next_slot_gate (
      .clk         (clk),
      .enable      (link & (link_tail == SLOT_BITS'(s))),
      .test_enable (test_enable),
      .gated_clk   (next_slot_clk)
    );

    always_ff @(posedge next_slot_clk) begin
      stored <= result_slot;
    end

    assign next_slot[s] = stored;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_listed <= 1'b0;
    end else if (push) begin
      last_listed <= 1'b1;
    end else if (remove | (grant_valid & (grant_slot == last_slot))) begin
      last_listed <= 1'b0;
    end
  end

  logic last_clk;

  swf_clock_gate last_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (test_enable),
    .gated_clk   (last_clk)
  );

  always_ff @(posedge last_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_slot <= '0;
      last_list <= '0;
      last_prev <= '0;
      last_dest <= '0;
    end else begin
      last_slot <= result_slot;
      last_list <= push_index;
      last_prev <= link_tail;
      last_dest <= route_dest;
    end
  end

  // a removed slot waits until no grant based on an older request can arrive
  logic [2:0]                  dying_valid;
  logic [2:0][SLOT_BITS-1:0]   dying_slot;
  logic [2:0]                  dying_hit;

  for (genvar i = 0; i < 3; i++) begin : g_dying
    assign dying_hit[i] = grant_valid & (grant_slot == dying_slot[i]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dying_valid <= '0;
    end else begin
      dying_valid[0] <= remove;
      dying_valid[1] <= dying_valid[0] & ~dying_hit[0];
      dying_valid[2] <= dying_valid[1] & ~dying_hit[1];
    end
  end

  always_ff @(posedge clk) begin
    dying_slot[0] <= abort_slot;
    dying_slot[1] <= dying_slot[0];
    dying_slot[2] <= dying_slot[1];
  end

  assign discard_b = dying_valid[2] & ~dying_hit[2];
  assign discard_b_slot = dying_slot[2];

  // a grant names the head of one of its destination's queues or a slot held after an abort, and no
  // entry joins a queue whose newest entry leaves in the same cycle
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!grant_valid | (pop != '0) | (dying_hit != '0));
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
