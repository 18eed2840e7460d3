module swf_egress_window
  import swf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,
  input  logic                 tx_ack,
  input  logic [4:0]           tx_ack_id,
  input  logic                 tx_retry,
  input  logic [4:0]           tx_retry_id,
  input  logic                 tx_mid,
  input  logic                 fetch_active,
  input  logic [SLOT_BITS-1:0] fetch_slot,
  input  logic                 fetch_end,
  input  logic [SLOT_BITS-1:0] end_slot,
  input  logic                 done,
  input  logic                 abort_hold,
  output logic [4:0]           fetch_id,
  output logic                 fetch_allowed,
  output logic                 header_block,
  output logic                 effect,
  output logic                 walk_push,
  output logic [SLOT_BITS-1:0] walk_slot,
  output logic                 release_valid,
  output logic [SLOT_BITS-1:0] release_slot,
  output logic [SLOT_BITS-1:0] done_slot,
  output logic                 evt_ignored
);

  localparam int IDS = 32;

  logic                 ack_valid;
  logic [4:0]           ack_value;
  logic                 retry_valid;
  logic [4:0]           retry_value;

  logic [SLOT_BITS-1:0] ring [IDS];
  logic [4:0]           release_id;
  logic [4:0]           ack_id;
  logic [4:0]           done_id;

  logic                 retry_pending;
  logic [4:0]           retry_from;
  logic [4:0]           retry_to;
  logic                 walk_active;
  logic                 walk_fetch;
  logic [4:0]           walk_id;
  logic [4:0]           walk_left;
  logic [1:0]           ignored_pending;
  logic                 synced;

  logic [4:0]           window_end;
  logic                 ack_inside;
  logic [4:0]           ack_plus;
  logic [4:0]           ack_next;
  logic                 empty;
  logic                 retry_inside_kept;
  logic                 retry_inside_moved;
  logic                 retry_inside;
  logic [4:0]           target;
  logic                 unsynced;
  logic                 resync;
  logic                 retry_take;
  logic                 renumber;
  logic                 walk_ring;
  logic                 ignored_ack;
  logic                 ignored_retry;
  logic [2:0]           ignored_total;

  // ack and retry registered at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_valid <= 1'b0;
      ack_value <= '0;
      retry_valid <= 1'b0;
      retry_value <= '0;
    end else begin
      ack_valid <= tx_ack;
      ack_value <= tx_ack_id;
      retry_valid <= tx_retry;
      retry_value <= tx_retry_id;
    end
  end

  // window check, ack first; the retry is checked for both outcomes of the ack
  assign window_end = retry_pending ? retry_from : done_id;
  assign ack_inside = ack_valid & (5'(ack_value - ack_id) < 5'(window_end - ack_id));
  assign ack_plus = 5'(ack_value + 5'd1);
  assign ack_next = ack_inside ? ack_plus : ack_id;
  assign empty = ack_inside ? (ack_plus == window_end) : (ack_id == window_end);
  assign retry_inside_kept = 5'(retry_value - ack_id) < 5'(window_end - ack_id);
  assign retry_inside_moved = 5'(retry_value - ack_plus) < 5'(window_end - ack_plus);
  assign retry_inside = retry_valid & (ack_inside ? retry_inside_moved : retry_inside_kept);

  // until the first ack inside the window after reset, every retry requeues all outstanding packets
  // and renumbers them from the named ackID, because the partner may still count from before the reset
  // a retry with nothing outstanding that names the ackID already next changes nothing
  assign unsynced = ~synced & ~ack_inside;
  assign target = retry_pending ? retry_to : done_id;
  assign resync = retry_valid & (empty ? (retry_value != target) : unsynced);
  assign retry_take = retry_inside | resync;

  assign ignored_ack = ack_valid & ~ack_inside;
  assign ignored_retry = retry_valid & ~retry_inside & ~empty & ~unsynced;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      synced <= 1'b0;
    end else if (ack_inside) begin
      synced <= 1'b1;
    end
  end

  // the retry takes effect between packets, once every acked slot is freed
  assign effect = retry_pending & ~tx_mid & (release_id == ack_id) & ~walk_active & ~retry_valid;
  assign renumber = retry_from != retry_to;

  assign fetch_allowed = ~retry_pending & ~walk_active;
  // until synchronised, one packet at a time is sent, because a later packet whose ackID happens to be
  // the one the partner expects would be accepted ahead of the retried ones and then sent again
  assign header_block = retry_pending | walk_active | retry_valid | (~synced & (tx_mid | (done_id != ack_id)));

  // requeue walk: the packet being fetched first, then the ring from the newest
  assign walk_ring = walk_active & ~walk_fetch & (walk_left != '0);
  assign walk_push = walk_active & (walk_fetch | walk_ring);
  assign walk_slot = walk_fetch ? fetch_slot : ring[walk_id];

  // freeing in ackID order, one slot a cycle, an aborted slot first
  assign release_valid = (release_id != ack_id) & ~abort_hold;
  assign release_slot = ring[release_id];
  assign done_slot = ring[done_id];

  // ring of sent slots, one clock gate per ackID
  logic [IDS-1:0] ring_clk;

  for (genvar i = 0; i < IDS; i++) begin : g_ring
    swf_clock_gate ring_gate (
      .clk         (clk),
      .enable      (fetch_end & (fetch_id == 5'(i))),
      .test_enable (test_enable),
      .gated_clk   (ring_clk[i])
    );

    logic [SLOT_BITS-1:0] stored;

    always_ff @(posedge ring_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= end_slot;
      end
    end

    assign ring[i] = stored;
  end

  // ackID counters
  logic ack_id_load;
  logic release_id_load;
  logic done_id_load;
  logic fetch_id_load;
  logic ack_id_clk;
  logic release_id_clk;
  logic done_id_clk;
  logic fetch_id_clk;

  assign ack_id_load = ack_inside | (effect & renumber);
  assign release_id_load = effect ? renumber : release_valid;
  assign done_id_load = effect | done;
  assign fetch_id_load = effect | fetch_end;

  swf_clock_gate ack_id_gate (
    .clk         (clk),
    .enable      (ack_id_load),
    .test_enable (test_enable),
    .gated_clk   (ack_id_clk)
  );

  swf_clock_gate release_id_gate (
    .clk         (clk),
    .enable      (release_id_load),
    .test_enable (test_enable),
    .gated_clk   (release_id_clk)
  );

  swf_clock_gate done_id_gate (
    .clk         (clk),
    .enable      (done_id_load),
    .test_enable (test_enable),
    .gated_clk   (done_id_clk)
  );

  swf_clock_gate fetch_id_gate (
    .clk         (clk),
    .enable      (fetch_id_load),
    .test_enable (test_enable),
    .gated_clk   (fetch_id_clk)
  );

  always_ff @(posedge ack_id_clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_id <= '0;
    end else begin
      ack_id <= (effect & renumber) ? retry_to : ack_plus;
    end
  end

  always_ff @(posedge release_id_clk or negedge rst_n) begin
    if (!rst_n) begin
      release_id <= '0;
    end else begin
      release_id <= effect ? retry_to : 5'(release_id + 5'd1);
    end
  end

  always_ff @(posedge done_id_clk or negedge rst_n) begin
    if (!rst_n) begin
      done_id <= '0;
    end else begin
      done_id <= effect ? retry_to : 5'(done_id + 5'd1);
    end
  end

  always_ff @(posedge fetch_id_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_id <= '0;
    end else begin
      fetch_id <= effect ? retry_to : 5'(fetch_id + 5'd1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retry_pending <= 1'b0;
    end else if (retry_take) begin
      retry_pending <= 1'b1;
    end else if (effect) begin
      retry_pending <= 1'b0;
    end
  end

  logic retry_clk;

  swf_clock_gate retry_gate (
    .clk         (clk),
    .enable      (retry_take),
    .test_enable (test_enable),
    .gated_clk   (retry_clk)
  );

  always_ff @(posedge retry_clk or negedge rst_n) begin
    if (!rst_n) begin
      retry_from <= '0;
      retry_to <= '0;
    end else begin
      retry_from <= resync ? ack_next : retry_value;
      retry_to <= retry_value;
    end
  end

  // requeue walk
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_active <= 1'b0;
      walk_fetch <= 1'b0;
    end else if (effect) begin
      walk_active <= 1'b1;
      walk_fetch <= fetch_active;
    end else if (walk_active) begin
      if (walk_fetch) begin
        walk_fetch <= 1'b0;
      end else if (!walk_ring) begin
        walk_active <= 1'b0;
      end
    end
  end

  logic walk_clk;

  swf_clock_gate walk_gate (
    .clk         (clk),
    .enable      (effect | walk_ring),
    .test_enable (test_enable),
    .gated_clk   (walk_clk)
  );

  always_ff @(posedge walk_clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_id <= '0;
      walk_left <= '0;
    end else if (effect) begin
      walk_id <= 5'(fetch_id - 5'd1);
      walk_left <= 5'(fetch_id - retry_from);
    end else begin
      walk_id <= 5'(walk_id - 5'd1);
      walk_left <= 5'(walk_left - 5'd1);
    end
  end

  // ignored acks and retries, two can come in one cycle
  assign ignored_total = 3'(ignored_pending) + 3'(ignored_ack) + 3'(ignored_retry);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ignored_pending <= '0;
      evt_ignored <= 1'b0;
    end else begin
      evt_ignored <= ignored_total != 3'd0;
      if (ignored_total > 3'd3) begin
        ignored_pending <= 2'd3;
      end else if (ignored_total != 3'd0) begin
        ignored_pending <= 2'(ignored_total - 3'd1);
      end else begin
        ignored_pending <= '0;
      end
    end
  end

endmodule
