module swf_arbiter
  import swf_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        test_enable,

  input  logic [PORTS-1:0][DESTS-1:0]                 port_req_valid,
  input  logic [PORTS-1:0][DESTS-1:0][SLOT_BITS-1:0]  port_req_slot,
  input  logic [PORTS-1:0][DESTS-1:0][1:0]            port_req_prio,
  input  logic [PORTS-1:0][DESTS-1:0][WORD_BITS-1:0]  port_req_words,
  input  logic [PORTS-1:0][DESTS-1:0]                 port_req_cut,
  input  logic [PORTS-1:0]                            port_credit,
  input  logic [PORTS-1:0]                            port_idle,

  input  logic [DESTS-1:0]                            maint_req_valid,
  input  logic [1:0]                                  maint_req_prio,
  input  logic [WORD_BITS-1:0]                        maint_req_words,
  input  logic                                        maint_credit,
  input  logic                                        maint_idle,

  input  logic [DESTS-1:0]                            word_valid,
  input  logic [DESTS-1:0]                            word_sop,
  input  logic [DESTS-1:0]                            word_eop,

  input  logic [2:0][4:0]                             egress_reserve,

  output logic [DESTS-1:0]                            grant_valid,
  output logic [DESTS-1:0][2:0]                       grant_dest,
  output logic [DESTS-1:0][SLOT_BITS-1:0]             grant_slot,
  output logic [PORTS-1:0][DESTS*PRIOS-1:0]           room_out
);

  localparam int QUIET = 11;
  localparam int SKIP = 4;

  logic [DESTS-1:0][DESTS-1:0]                 req_valid;
  logic [DESTS-1:0][DESTS-1:0][SLOT_BITS-1:0]  req_slot;
  logic [DESTS-1:0][DESTS-1:0][1:0]            req_prio;
  logic [DESTS-1:0][DESTS-1:0][WORD_BITS-1:0]  req_words;
  logic [DESTS-1:0][DESTS-1:0]                 req_cut;
  logic [PORTS-1:0][DESTS-1:0]                 port_valid_q;
  logic [PORTS-1:0][DESTS-1:0][SLOT_BITS-1:0]  port_slot_q;
  logic [PORTS-1:0][DESTS-1:0][1:0]            port_prio_q;
  logic [PORTS-1:0][DESTS-1:0][WORD_BITS-1:0]  port_words_q;
  logic [PORTS-1:0][DESTS-1:0]                 port_cut_q;
  logic [PORTS-1:0]                            credit_in;
  logic [PORTS-1:0]                            port_idle_q;
  logic [DESTS-1:0]                            idle_in;

  logic [DESTS-1:0][DESTS-1:0]                 accept_q;
  logic [DESTS-1:0]                            grant_cut;
  logic [DESTS-1:0][WORD_BITS-1:0]             grant_words;
  logic [DESTS-1:0][DESTS-1:0]                 stale_q;
  logic [DESTS-1:0][DESTS-1:0]                 mask_q;
  logic [DESTS-1:0][DESTS-1:0][DESTS-1:0]      dest_after_q;
  logic [DESTS-1:0][DESTS-1:0][DESTS-1:0]      src_after_q;
  logic [DESTS-1:0][DESTS-1:0]                 holder_q;
  logic [DESTS-1:0][3:0]                       quiet_count;
  logic [DESTS-1:0]                            recent_q;
  logic [DESTS-1:0][2:0]                       skip_count;
  logic [DESTS-1:0][WORD_BITS-1:0]             word_count;

  logic [DESTS-1:0][PRIOS-1:0]                 room;
  logic [DESTS-1:0][PRIOS-1:0]                 room_next;
  logic [2:0][PORTS-1:0][PRIOS-1:0]            ingress_room;
  logic [DESTS-1:0]                            maint_room;
  logic [DESTS-1:0]                            src_free;
  logic [DESTS-1:0]                            src_hold;
  logic [DESTS-1:0]                            dest_free;

  logic [DESTS-1:0]                            src_taken;
  logic [DESTS-1:0]                            dest_taken;
  logic [DESTS-1:0]                            cut_ok;
  logic [DESTS-1:0][DESTS-1:0]                 eligible;
  logic [DESTS-1:0][DESTS-1:0][DESTS-1:0]      dest_before;
  logic [DESTS-1:0][DESTS-1:0][DESTS-1:0]      src_before;
  logic [DESTS-1:0][DESTS-1:0]                 offer;
  logic [DESTS-1:0][DESTS-1:0]                 accept;
  logic [DESTS-1:0]                            next_dest_taken;
  logic [DESTS-1:0]                            next_grant_valid;
  logic [DESTS-1:0][2:0]                       next_grant_dest;
  logic [DESTS-1:0][SLOT_BITS-1:0]             next_grant_slot;
  logic [DESTS-1:0][WORD_BITS-1:0]             next_grant_words;
  logic [DESTS-1:0]                            next_grant_cut;

  logic [DESTS-1:0]                            dest_cut;
  logic [DESTS-1:0][WORD_BITS-1:0]             dest_words;
  logic [DESTS-1:0]                            src_release;
  logic [DESTS-1:0][WORD_BITS-1:0]             src_length;
  logic [DESTS-1:0]                            dest_release;
  logic [DESTS-1:0][WORD_BITS-1:0]             dest_length;

  function automatic logic higher(input logic [1:0] a, input logic [1:0] b);
    higher = (a[1] && !b[1]) || (a[1] == b[1] && a[0] && !b[0]);
  endfunction

  // request input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid_q <= '0;
      credit_in <= '0;
      port_idle_q <= '0;
    end else begin
      port_valid_q <= port_req_valid;
      credit_in <= port_credit;
      port_idle_q <= port_idle;
    end
  end

  // a request's fields are read only while its registered valid is set
  for (genvar p = 0; p < PORTS; p++) begin : g_request
    for (genvar d = 0; d < DESTS; d++) begin : g_target
      logic                 request_clk;
      logic [SLOT_BITS-1:0] slot;
      logic [1:0]           prio;
      logic [WORD_BITS-1:0] words;
      logic                 cut;

      swf_clock_gate request_gate (
        .clk         (clk),
        .enable      (port_req_valid[p][d]),
        .test_enable (test_enable),
        .gated_clk   (request_clk)
      );

      always_ff @(posedge request_clk or negedge rst_n) begin
        if (!rst_n) begin
          slot <= '0;
          prio <= '0;
          words <= '0;
          cut <= 1'b0;
        end else begin
          slot <= port_req_slot[p][d];
          prio <= port_req_prio[p][d];
          words <= port_req_words[p][d];
          cut <= port_req_cut[p][d];
        end
      end

      assign port_slot_q[p][d] = slot;
      assign port_prio_q[p][d] = prio;
      assign port_words_q[p][d] = words;
      assign port_cut_q[p][d] = cut;
    end
  end

  // room as an ingress request sees it
  // an ingress request reaches the arbiter three registers after the room register (the partition's
  // xbi_room input, xbo_req_ and the request input register), so the responder waits for the same
  // delayed room, or it alone would be eligible at the first decision after a credit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ingress_room <= '0;
    end else begin
      ingress_room[0] <= room[PORTS-1:0];
      ingress_room[1] <= ingress_room[0];
      ingress_room[2] <= ingress_room[1];
    end
  end

  always_comb begin
    maint_room = '0;
    for (int d = 0; d < PORTS; d++) begin
      maint_room[d] = ingress_room[2][d][maint_req_prio];
    end
  end

  // the responder's request comes from its own flip-flops
  always_comb begin
    req_valid = {maint_req_valid & maint_room, port_valid_q};
    req_slot = {{DESTS*SLOT_BITS{1'b0}}, port_slot_q};
    req_prio = {{DESTS{maint_req_prio}}, port_prio_q};
    req_words = {{DESTS{maint_req_words}}, port_words_q};
    req_cut = {{DESTS{1'b0}}, port_cut_q};
    idle_in = {maint_idle, port_idle_q};
  end

  // round-robin orders; bit [i][j] of an after register, i < j, is set when i comes after j
  always_comb begin
    for (int x = 0; x < DESTS; x++) begin
      for (int i = 0; i < DESTS; i++) begin
        for (int j = 0; j < DESTS; j++) begin
          if (i < j) begin
            dest_before[x][i][j] = !dest_after_q[x][i][j];
            src_before[x][i][j] = !src_after_q[x][i][j];
          end else if (i > j) begin
            dest_before[x][i][j] = dest_after_q[x][j][i];
            src_before[x][i][j] = src_after_q[x][j][i];
          end else begin
            dest_before[x][i][j] = 1'b0;
            src_before[x][i][j] = 1'b0;
          end
        end
      end
    end
  end

  // eligibility
  assign src_taken = grant_valid;

  always_comb begin
    for (int d = 0; d < DESTS; d++) begin
      cut_ok[d] = idle_in[d] && !recent_q[d];
    end
    for (int s = 0; s < DESTS; s++) begin
      for (int d = 0; d < DESTS; d++) begin
        eligible[s][d] = req_valid[s][d]
                      && room[d][req_prio[s][d]]
                      && (!req_cut[s][d] || cut_ok[d])
                      && src_free[s]
                      && dest_free[d]
                      && !mask_q[s][d]
                      && !src_taken[s]
                      && !dest_taken[d];
      end
    end
  end

  // each destination offers itself to one source
  always_comb begin
    for (int d = 0; d < DESTS; d++) begin
      for (int s = 0; s < DESTS; s++) begin
        offer[d][s] = eligible[s][d];
        for (int t = 0; t < DESTS; t++) begin
          if (t != s) begin
            offer[d][s] = offer[d][s] && (!eligible[t][d]
                                          || higher(req_prio[s][d], req_prio[t][d])
                                          || (req_prio[s][d] == req_prio[t][d] && dest_before[d][s][t]));
          end
        end
      end
    end
  end

  // each source accepts one offer
  always_comb begin
    for (int s = 0; s < DESTS; s++) begin
      for (int d = 0; d < DESTS; d++) begin
        accept[s][d] = offer[d][s];
        for (int e = 0; e < DESTS; e++) begin
          if (e != d) begin
            accept[s][d] = accept[s][d] && (!offer[e][s]
                                            || higher(req_prio[s][d], req_prio[s][e])
                                            || (req_prio[s][d] == req_prio[s][e] && src_before[s][d][e]));
          end
        end
      end
    end
  end

  always_comb begin
    next_dest_taken = '0;
    for (int s = 0; s < DESTS; s++) begin
      next_dest_taken = next_dest_taken | accept[s];
    end
    for (int s = 0; s < DESTS; s++) begin
      next_grant_valid[s] = |accept[s];
      next_grant_dest[s] = '0;
      next_grant_slot[s] = '0;
      next_grant_words[s] = '0;
      next_grant_cut[s] = 1'b0;
      for (int d = 0; d < DESTS; d++) begin
        next_grant_dest[s] = next_grant_dest[s] | ({3{accept[s][d]}} & 3'(d));
        next_grant_slot[s] = next_grant_slot[s] | ({SLOT_BITS{accept[s][d]}} & req_slot[s][d]);
        next_grant_words[s] = next_grant_words[s] | ({WORD_BITS{accept[s][d]}} & req_words[s][d]);
        next_grant_cut[s] = next_grant_cut[s] | (accept[s][d] && req_cut[s][d]);
      end
    end
  end

  // grant register, also the xbi_grant_ output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_q <= '0;
      dest_taken <= '0;
      grant_valid <= '0;
      grant_dest <= '0;
      grant_slot <= '0;
      grant_words <= '0;
      grant_cut <= '0;
    end else begin
      accept_q <= accept;
      dest_taken <= next_dest_taken;
      grant_valid <= next_grant_valid;
      grant_dest <= next_grant_dest;
      grant_slot <= next_grant_slot;
      grant_words <= next_grant_words;
      grant_cut <= next_grant_cut;
    end
  end

  // stale requests are masked for two more cycles after the grant register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stale_q <= '0;
      mask_q <= '0;
    end else begin
      stale_q <= accept_q;
      mask_q <= accept_q | stale_q;
    end
  end

  // round-robin update, one cycle after the grant
  // Registers behind a clock gate reset to zero where the function allows, because a two-state
  // simulation that starts in reset gives them no reset edge.
  for (genvar x = 0; x < DESTS; x++) begin : g_order
    logic                        destination_order_clk;
    logic                        source_order_clk;
    logic [DESTS-1:0][DESTS-1:0] dest_after;
    logic [DESTS-1:0][DESTS-1:0] src_after;

    swf_clock_gate destination_order_gate (
      .clk         (clk),
      .enable      (dest_taken[x]),
      .test_enable (test_enable),
      .gated_clk   (destination_order_clk)
    );

    always_ff @(posedge destination_order_clk or negedge rst_n) begin
      if (!rst_n) begin
        dest_after <= '0;
      end else begin
        for (int i = 0; i < DESTS; i++) begin
          for (int j = i + 1; j < DESTS; j++) begin
            dest_after[i][j] <= 1'b1;
            for (int w = 0; w < DESTS; w++) begin
              if (accept_q[w][x] && !(i <= w && j > w)) begin
                dest_after[i][j] <= 1'b0;
              end
            end
          end
        end
      end
    end

    swf_clock_gate source_order_gate (
      .clk         (clk),
      .enable      (src_taken[x]),
      .test_enable (test_enable),
      .gated_clk   (source_order_clk)
    );

    always_ff @(posedge source_order_clk or negedge rst_n) begin
      if (!rst_n) begin
        src_after <= '0;
      end else begin
        for (int i = 0; i < DESTS; i++) begin
          for (int j = i + 1; j < DESTS; j++) begin
            src_after[i][j] <= 1'b1;
            for (int w = 0; w < DESTS; w++) begin
              if (accept_q[x][w] && !(i <= w && j > w)) begin
                src_after[i][j] <= 1'b0;
              end
            end
          end
        end
      end
    end

    assign dest_after_q[x] = dest_after;
    assign src_after_q[x] = src_after;
  end

  // grant seen from the destination side
  always_comb begin
    for (int d = 0; d < DESTS; d++) begin
      dest_cut[d] = 1'b0;
      dest_words[d] = '0;
      for (int s = 0; s < DESTS; s++) begin
        dest_cut[d] = dest_cut[d] | (accept_q[s][d] && grant_cut[s]);
        dest_words[d] = dest_words[d] | ({WORD_BITS{accept_q[s][d]}} & grant_words[s]);
      end
    end
  end

  // end of a cut-through packet at the crossbar input register
  always_comb begin
    for (int s = 0; s < DESTS; s++) begin
      src_release[s] = src_hold[s] && skip_count[s] == '0 && word_valid[s] && word_eop[s];
      src_length[s] = 5'd1;
      if (!word_sop[s]) begin
        src_length[s] = word_count[s] + 1'b1;
        if (word_count[s] == '1) begin
          src_length[s] = '1;
        end
      end
    end
    for (int d = 0; d < DESTS; d++) begin
      dest_release[d] = |(holder_q[d] & src_release);
      dest_length[d] = '0;
      for (int s = 0; s < DESTS; s++) begin
        dest_length[d] = dest_length[d] | ({WORD_BITS{holder_q[d][s]}} & src_length[s]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skip_count <= '0;
    end else begin
      for (int s = 0; s < DESTS; s++) begin
        if (src_taken[s] && grant_cut[s]) begin
          skip_count[s] <= 3'(SKIP);
        end else if (skip_count[s] != '0) begin
          skip_count[s] <= skip_count[s] - 1'b1;
        end
      end
    end
  end

  for (genvar s = 0; s < DESTS; s++) begin : g_word
    logic                 word_count_clk;
    logic [WORD_BITS-1:0] count;

    swf_clock_gate word_count_gate (
      .clk         (clk),
      .enable      (word_valid[s]),
      .test_enable (test_enable),
      .gated_clk   (word_count_clk)
    );

    always_ff @(posedge word_count_clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= word_eop[s] ? 5'd0 : src_length[s];
      end
    end

    assign word_count[s] = count;
  end

  // cut-through holder and quiet timer of each destination
  for (genvar d = 0; d < DESTS; d++) begin : g_hold
    logic             holder_clk;
    logic             quiet_clk;
    logic [DESTS-1:0] holder;
    logic [3:0]       quiet_timer;
    logic             recent;

    swf_clock_gate holder_gate (
      .clk         (clk),
      .enable      (dest_taken[d] || dest_release[d]),
      .test_enable (test_enable),
      .gated_clk   (holder_clk)
    );

    always_ff @(posedge holder_clk or negedge rst_n) begin
      if (!rst_n) begin
        holder <= '0;
      end else begin
        for (int s = 0; s < DESTS; s++) begin
          holder[s] <= dest_taken[d] && accept_q[s][d] && grant_cut[s];
        end
      end
    end

    swf_clock_gate quiet_gate (
      .clk         (clk),
      .enable      (dest_taken[d] || quiet_timer != '0),
      .test_enable (test_enable),
      .gated_clk   (quiet_clk)
    );

    // recent marks a grant within the last QUIET cycles, which rules out cut-through
    always_ff @(posedge quiet_clk or negedge rst_n) begin
      if (!rst_n) begin
        quiet_timer <= '0;
        recent <= 1'b0;
      end else if (dest_taken[d]) begin
        quiet_timer <= 4'(QUIET);
        recent <= 1'b1;
      end else begin
        quiet_timer <= quiet_timer - 1'b1;
        recent <= quiet_timer != 4'd1;
      end
    end

    assign holder_q[d] = holder;
    assign quiet_count[d] = quiet_timer;
    assign recent_q[d] = recent;
  end

  // pacing and holds
  for (genvar s = 0; s < DESTS; s++) begin : g_src
    swf_arbiter_pace u_pace (
      .clk           (clk),
      .rst_n         (rst_n),
      .grant         (src_taken[s]),
      .grant_cut     (grant_cut[s]),
      .grant_words   (grant_words[s]),
      .release_hold  (src_release[s]),
      .release_words (src_length[s]),
      .hold          (src_hold[s]),
      .free          (src_free[s])
    );
  end

  for (genvar d = 0; d < DESTS; d++) begin : g_dest
    swf_arbiter_pace u_pace (
      .clk           (clk),
      .rst_n         (rst_n),
      .grant         (dest_taken[d]),
      .grant_cut     (dest_cut[d]),
      .grant_words   (dest_words[d]),
      .release_hold  (dest_release[d]),
      .release_words (dest_length[d]),
      .hold          (),
      .free          (dest_free[d])
    );

    swf_arbiter_credit #(
      .INIT     (d == MAINT ? 1 : SLOTS),
      .RESERVED (d != MAINT)
    ) u_credit (
      .clk       (clk),
      .rst_n     (rst_n),
      .taken     (dest_taken[d]),
      .returned  (d == MAINT ? maint_credit : credit_in[d % PORTS]),
      .reserve   (egress_reserve),
      .room      (room[d]),
      .room_next (room_next[d])
    );
  end

  // room broadcast, one output register for each partition
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      room_out <= '1;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        room_out[p] <= room_next;
      end
    end
  end

  // at most one grant for each source and each destination
  for (genvar a = 0; a < DESTS; a++) begin : g_check
    for (genvar b = a + 1; b < DESTS; b++) begin : g_pair
      always_ff @(posedge clk) begin
        if (rst_n) begin
          assert ((accept_q[a] & accept_q[b]) == '0);
          for (int x = 0; x < DESTS; x++) begin
            assert (!(accept_q[x][a] && accept_q[x][b]));
          end
        end
      end
    end
  end

  // every grant brings exactly one first word to the crossbar soon after, and pacing leaves at most
  // three grants of one source waiting for theirs
  logic [DESTS-1:0][2:0] sop_owed;
  logic [DESTS-1:0][5:0] sop_wait;

  for (genvar s = 0; s < DESTS; s++) begin : g_owed
    logic first_word;

    assign first_word = word_valid[s] && word_sop[s];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sop_owed[s] <= '0;
        sop_wait[s] <= '0;
      end else begin
        sop_owed[s] <= sop_owed[s] + 3'(src_taken[s]) - 3'(first_word);
        if (first_word || sop_owed[s] == '0) begin
          sop_wait[s] <= '0;
        end else if (sop_wait[s] != '1) begin
          sop_wait[s] <= sop_wait[s] + 1'b1;
        end
        assert (!first_word || src_taken[s] || sop_owed[s] != '0);
        assert (sop_owed[s] <= 3'd3);
        assert (sop_wait[s] < 6'd40);
      end
    end
  end

endmodule
