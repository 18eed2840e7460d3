module swf_egress
  import swf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic         in_sop,
  input  logic         in_eop,
  input  logic [3:0]   in_mod,
  input  logic         in_abort,
  input  logic [127:0] in_data,

  output logic [127:0] tx_data,
  output logic         tx_valid,
  input  logic         tx_ready,
  output logic         tx_sop,
  output logic         tx_eop,
  output logic [3:0]   tx_mod,
  output logic         tx_abort,
  input  logic         tx_ack,
  input  logic [4:0]   tx_ack_id,
  input  logic         tx_retry,
  input  logic [4:0]   tx_retry_id,

  output logic         credit,
  output logic         idle,
  output logic         evt_transmitted,
  output logic         evt_replayed,
  output logic         evt_ignored
);

  localparam int ADDRESS_BITS = 9;
  localparam int FIFO_DEPTH = 8;
  localparam int WORD_WIDTH = 136;

  typedef struct packed {
    logic       replay;
    logic       abort;
    logic [3:0] mod;
    logic       eop;
    logic       sop;
  } side_t;

  typedef struct packed {
    side_t        side;
    logic [127:0] data;
  } word_t;

  function automatic logic [ADDRESS_BITS-1:0] slot_base(input logic [SLOT_BITS-1:0] slot);
    return {slot, 4'b0000} + {3'b000, slot, 1'b0};
  endfunction

  logic                    test_enable;

  logic [SLOT_BITS-1:0]    alloc_slot;
  logic                    all_free;
  logic                    free_valid;
  logic [SLOT_BITS-1:0]    free_slot;

  logic                    write_active;
  logic [SLOT_BITS-1:0]    write_slot;
  logic [WORD_BITS-1:0]    write_word;
  logic [ADDRESS_BITS-1:0] write_address;
  logic                    in_write;
  logic                    in_header;
  logic [SLOT_BITS-1:0]    in_slot;
  logic [WORD_BITS-1:0]    in_word;
  logic [ADDRESS_BITS-1:0] in_address;

  logic [1:0]              slot_prio [SLOTS];
  logic [WORD_BITS-1:0]    slot_count [SLOTS];
  logic [3:0]              slot_mod [SLOTS];
  logic                    slot_abort [SLOTS];
  logic                    slot_sent [SLOTS];
  logic [SLOTS-1:0]        end_clk;

  logic                    queue_any;
  logic [SLOT_BITS-1:0]    queue_slot;
  logic                    queue_pop;
  logic                    queue_push;

  logic [4:0]              fetch_id;
  logic                    fetch_allowed;
  logic                    header_block;
  logic                    effect;
  logic                    walk_push;
  logic [SLOT_BITS-1:0]    walk_slot;
  logic                    requeue_valid;
  logic [SLOT_BITS-1:0]    requeue_slot;
  logic [1:0]              requeue_prio;
  logic                    release_valid;
  logic [SLOT_BITS-1:0]    release_slot;
  logic [SLOT_BITS-1:0]    done_slot;

  logic                    fetch_active;
  logic [SLOT_BITS-1:0]    fetch_slot;
  logic [WORD_BITS-1:0]    fetch_word;
  logic [ADDRESS_BITS-1:0] fetch_address;
  logic                    fetch_start;
  logic                    take;
  logic                    writing;
  logic [WORD_BITS-1:0]    available;
  logic                    room;
  logic                    in_match;
  logic                    bypass;
  logic                    read;
  logic                    fetched;
  logic                    fetched_eop;
  logic                    fetched_abort;
  logic [SLOT_BITS-1:0]    fetched_slot;
  logic                    fetch_end;
  logic                    abort_free;
  logic                    abort_hold;
  logic [SLOT_BITS-1:0]    abort_slot;
  logic                    read_sop;
  logic                    read_eop;
  logic                    read_abort;

  logic                    sram_enable;
  logic [ADDRESS_BITS-1:0] sram_address;
  logic [127:0]            sram_read_data;

  logic                    stage_valid;
  side_t                   stage_side;
  logic [4:0]              stage_id;
  logic                    capture_valid;
  side_t                   capture_side;
  logic [4:0]              capture_id;
  logic [127:0]            capture_data;
  logic [2:0]              in_flight;

  logic                    fill;
  word_t                   fill_word;
  word_t                   fifo_head;
  logic [$clog2(FIFO_DEPTH):0] fifo_count;
  logic                    fifo_push;
  logic                    fifo_pop;
  word_t                   head_word;
  logic                    head_valid;
  logic                    tx_free;
  logic                    transfer;
  logic                    load;
  logic                    tx_clk;
  logic                    tx_mid;
  logic                    tx_replay;
  logic                    done;

  assign test_enable = test_mode | scan_en;

  // free slots
  swf_egress_free slots (
    .clk           (clk),
    .rst_n         (rst_n),
    .allocate      (in_header),
    .release_valid (free_valid),
    .release_slot  (free_slot),
    .alloc_slot    (alloc_slot),
    .credit        (credit),
    .all_free      (all_free)
  );

  // write side
  assign in_header = in_valid & in_sop;
  assign in_write = in_valid & (in_sop | write_active);
  assign in_slot = in_sop ? alloc_slot : write_slot;
  assign in_word = in_sop ? '0 : write_word;
  assign in_address = in_sop ? slot_base(alloc_slot) : write_address;

  logic write_clk;

  swf_clock_gate write_gate (
    .clk         (clk),
    .enable      (in_write),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_active <= 1'b0;
      write_slot <= '0;
      write_word <= '0;
      write_address <= '0;
    end else begin
      write_active <= ~in_eop;
      write_slot <= in_slot;
      write_word <= WORD_BITS'(in_word + 1'b1);
      write_address <= ADDRESS_BITS'(in_address + 1'b1);
    end
  end

  // slot descriptors
  for (genvar s = 0; s < SLOTS; s++) begin : descriptor
    swf_clock_gate gate (
      .clk         (clk),
      .enable      (in_write && in_eop && in_slot == SLOT_BITS'(s)),
      .test_enable (test_enable),
      .gated_clk   (end_clk[s])
    );

    logic [WORD_BITS-1:0] count;
    logic [3:0]           mod;
    logic                 abort;

    always_ff @(posedge end_clk[s] or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
        mod <= '0;
        abort <= 1'b0;
      end else begin
        count <= WORD_BITS'(in_word + 1'b1);
        mod <= in_mod;
        abort <= in_abort;
      end
    end

    assign slot_count[s] = count;
    assign slot_mod[s] = mod;
    assign slot_abort[s] = abort;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_prio[s] <= '0;
        slot_sent[s] <= 1'b0;
      end else if (in_header && alloc_slot == SLOT_BITS'(s)) begin
        slot_prio[s] <= in_data[119:118];
        slot_sent[s] <= 1'b0;
      end else if (done && done_slot == SLOT_BITS'(s)) begin
        slot_sent[s] <= 1'b1;
      end
    end
  end

  // the ring read of the walk is registered here to keep the ring mux out of the list update,
  // which is safe because the last cycle of a walk pushes nothing and the fetch engine waits for it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      requeue_valid <= 1'b0;
      requeue_slot <= '0;
      requeue_prio <= '0;
    end else begin
      requeue_valid <= walk_push;
      requeue_slot <= walk_slot;
      requeue_prio <= slot_prio[walk_slot];
    end
  end

  // priority lists of waiting slots
  assign queue_push = in_header & ~take;

  swf_egress_queue queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .pop         (queue_pop),
    .front_valid (requeue_valid),
    .front_slot  (requeue_slot),
    .front_prio  (requeue_prio),
    .back_valid  (queue_push),
    .back_slot   (alloc_slot),
    .back_prio   (in_data[119:118]),
    .any         (queue_any),
    .pop_slot    (queue_slot)
  );

  // outstanding window, retry and release
  swf_egress_window window (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .tx_ack        (tx_ack),
    .tx_ack_id     (tx_ack_id),
    .tx_retry      (tx_retry),
    .tx_retry_id   (tx_retry_id),
    .tx_mid        (tx_mid),
    .fetch_active  (fetch_active),
    .fetch_slot    (fetch_slot),
    .fetch_end     (fetch_end),
    .end_slot      (fetched_slot),
    .done          (done),
    .abort_hold    (abort_hold),
    .fetch_id      (fetch_id),
    .fetch_allowed (fetch_allowed),
    .header_block  (header_block),
    .effect        (effect),
    .walk_push     (walk_push),
    .walk_slot     (walk_slot),
    .release_valid (release_valid),
    .release_slot  (release_slot),
    .done_slot     (done_slot),
    .evt_ignored   (evt_ignored)
  );

  // fetch: the next word of the packet being sent, from the array or from the crossbar
  assign fetch_start = ~fetch_active & fetch_allowed & queue_any;
  assign take = in_header & ~fetch_active & fetch_allowed & ~queue_any;
  assign queue_pop = fetch_start;

  assign writing = write_active & fetch_active & (write_slot == fetch_slot);
  assign available = writing ? write_word : slot_count[fetch_slot];
  assign in_flight = {2'b00, stage_valid} + {2'b00, capture_valid};
  assign room = ({1'b0, fifo_count} + {2'b00, in_flight}) < 5'(FIFO_DEPTH);
  assign in_match = in_write & ~in_sop & writing & (fetch_word == write_word);
  assign bypass = ~effect & room & ~stage_valid & ~capture_valid & (take | in_match);
  assign read = ~effect & ~in_valid & fetch_active & room & (fetch_word < available);
  assign fetched = bypass | read;

  assign read_sop = fetch_word == '0;
  assign read_eop = ~writing & (fetch_word == WORD_BITS'(slot_count[fetch_slot] - 1'b1));
  assign read_abort = read_eop & slot_abort[fetch_slot];

  assign fetched_eop = bypass ? in_eop : read_eop;
  assign fetched_abort = bypass ? (in_eop & in_abort) : read_abort;
  assign fetched_slot = bypass ? in_slot : fetch_slot;
  assign fetch_end = fetched & fetched_eop & ~fetched_abort;
  assign abort_free = fetched & fetched_eop & fetched_abort;

  // an aborted slot waits one cycle here, then goes ahead of the release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_hold <= 1'b0;
      abort_slot <= '0;
    end else begin
      abort_hold <= abort_free;
      abort_slot <= fetched_slot;
    end
  end

  assign free_valid = abort_hold | release_valid;
  assign free_slot = abort_hold ? abort_slot : release_slot;

  // a packet taken from the crossbar whose only word goes straight to the FIFO leaves nothing to fetch
  logic take_fetch;
  logic fetch_slot_load;
  logic fetch_load;
  logic fetch_slot_clk;
  logic fetch_clk;

  assign take_fetch = take & ~(bypass & in_eop);
  assign fetch_slot_load = ~effect & (fetch_start | take_fetch);
  assign fetch_load = ~effect & (fetch_start | take_fetch | (fetched & ~fetched_eop));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_active <= 1'b0;
    end else if (effect) begin
      fetch_active <= 1'b0;
    end else if (fetch_start | take_fetch) begin
      fetch_active <= 1'b1;
    end else if (fetched && fetched_eop) begin
      fetch_active <= 1'b0;
    end
  end

  swf_clock_gate fetch_slot_gate (
    .clk         (clk),
    .enable      (fetch_slot_load),
    .test_enable (test_enable),
    .gated_clk   (fetch_slot_clk)
  );

  always_ff @(posedge fetch_slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_slot <= '0;
    end else begin
      fetch_slot <= fetch_start ? queue_slot : alloc_slot;
    end
  end

  swf_clock_gate fetch_gate (
    .clk         (clk),
    .enable      (fetch_load),
    .test_enable (test_enable),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_word <= '0;
      fetch_address <= '0;
    end else if (fetch_start) begin
      fetch_word <= '0;
      fetch_address <= slot_base(queue_slot);
    end else if (take_fetch) begin
      fetch_word <= WORD_BITS'(bypass);
      fetch_address <= ADDRESS_BITS'(slot_base(alloc_slot) + ADDRESS_BITS'(bypass));
    end else begin
      fetch_word <= WORD_BITS'(fetch_word + 1'b1);
      fetch_address <= ADDRESS_BITS'(fetch_address + 1'b1);
    end
  end

  // egress array, two macros side by side; writes from the crossbar go first
  assign sram_enable = in_write | read;
  assign sram_address = in_write ? in_address : fetch_address;

  swf_sram_512x64 array_low (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (in_write),
    .address    (sram_address),
    .write_data (in_data[63:0]),
    .read_data  (sram_read_data[63:0])
  );

  swf_sram_512x64 array_high (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (in_write),
    .address    (sram_address),
    .write_data (in_data[127:64]),
    .read_data  (sram_read_data[127:64])
  );

  // read stage, then the capture register at the array pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_side <= '0;
      stage_id <= '0;
      capture_valid <= 1'b0;
      capture_side <= '0;
      capture_id <= '0;
    end else begin
      stage_valid <= read;
      stage_side.replay <= slot_sent[fetch_slot];
      stage_side.abort <= read_abort;
      stage_side.mod <= slot_mod[fetch_slot];
      stage_side.eop <= read_eop;
      stage_side.sop <= read_sop;
      stage_id <= fetch_id;
      capture_valid <= stage_valid & ~effect;
      capture_side <= stage_side;
      capture_id <= stage_id;
    end
  end

  // read data, with nothing in front of the flip-flops
  logic capture_clk;

  swf_clock_gate capture_gate (
    .clk         (clk),
    .enable      (stage_valid),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_data <= sram_read_data;
  end

  // transmit FIFO and output register
  always_comb begin
    if (capture_valid) begin
      fill_word.side = capture_side;
      fill_word.data = capture_data;
      if (capture_side.sop) begin
        fill_word.data[127:123] = capture_id;
      end
    end else begin
      fill_word.side.replay = 1'b0;
      fill_word.side.abort = in_eop & in_abort;
      fill_word.side.mod = in_mod;
      fill_word.side.eop = in_eop;
      fill_word.side.sop = in_sop;
      fill_word.data = in_data;
      if (in_sop) begin
        fill_word.data[127:123] = fetch_id;
      end
    end
  end

  assign fill = ~effect & (capture_valid | bypass);
  assign head_valid = (fifo_count != '0) | fill;
  assign head_word = (fifo_count != '0) ? fifo_head : fill_word;
  assign tx_free = ~tx_valid | tx_ready;
  assign transfer = tx_valid & tx_ready;
  assign load = ~effect & tx_free & head_valid & ~(head_word.side.sop & header_block);
  assign fifo_pop = load & (fifo_count != '0);
  assign fifo_push = fill & ~(load & (fifo_count == '0));

  swf_egress_fifo #(
    .WIDTH (WORD_WIDTH),
    .DEPTH (FIFO_DEPTH)
  ) fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .flush       (effect),
    .push        (fifo_push),
    .push_word   (fill_word),
    .pop         (fifo_pop),
    .head_word   (fifo_head),
    .count       (fifo_count)
  );

  swf_clock_gate tx_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clk   (tx_clk)
  );

  always_ff @(posedge tx_clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_data <= '0;
      tx_sop <= 1'b0;
      tx_eop <= 1'b0;
      tx_mod <= '0;
      tx_abort <= 1'b0;
      tx_replay <= 1'b0;
    end else begin
      tx_data <= head_word.data;
      tx_sop <= head_word.side.sop;
      tx_eop <= head_word.side.eop;
      tx_mod <= head_word.side.mod;
      tx_abort <= head_word.side.abort;
      tx_replay <= head_word.side.replay;
    end
  end

  assign done = transfer & tx_eop & ~tx_abort;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
      tx_mid <= 1'b0;
      evt_transmitted <= 1'b0;
      evt_replayed <= 1'b0;
      idle <= 1'b1;
    end else begin
      if (load) begin
        tx_valid <= 1'b1;
      end else if (tx_free) begin
        tx_valid <= 1'b0;
      end
      if (load && head_word.side.sop) begin
        tx_mid <= 1'b1;
      end else if (transfer && tx_eop) begin
        tx_mid <= 1'b0;
      end
      evt_transmitted <= transfer & tx_eop & ~tx_replay;
      evt_replayed <= transfer & tx_eop & tx_replay;
      idle <= all_free & (fifo_count == '0) & ~tx_valid & ~stage_valid & ~capture_valid & ~abort_hold;
    end
  end

endmodule
