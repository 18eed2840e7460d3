module swf_framer
  import swf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 scan_en,

  input  logic [127:0]         rx_data,
  input  logic                 rx_valid,
  output logic                 rx_ready,
  input  logic                 rx_sop,
  input  logic                 rx_eop,
  input  logic [3:0]           rx_mod,
  input  logic                 rx_abort,
  output logic                 rx_retry,
  input  logic                 rx_restart,

  input  logic [14:0]          reserve,
  input  logic                 hold_next,
  input  logic                 read_busy_next,

  input  logic [4:0]           free_count,
  input  logic [SLOT_BITS-1:0] free_slot,
  input  logic [8:0]           free_base,
  output logic                 alloc,
  output logic                 alloc_last,
  output logic [3:0]           alloc_mod,

  output logic                 close,
  output logic [SLOT_BITS-1:0] close_slot,
  output logic [WORD_BITS-1:0] close_words,
  output logic [3:0]           close_mod,
  output logic                 close_aborted,

  output logic                 lookup,
  output logic [7:0]           lookup_id,
  output logic [SLOT_BITS-1:0] lookup_slot,
  output logic [1:0]           lookup_prio,
  output logic                 lookup_local,
  output logic                 lookup_drop,

  output logic                 write_valid,
  input  logic                 write_taken,
  output logic                 write_enable,
  output logic [8:0]           write_address,
  output logic [SLOT_BITS-1:0] write_slot,
  output logic [WORD_BITS-1:0] write_index,
  output logic                 write_last,
  output logic                 write_close,
  output logic [SLOT_BITS-1:0] write_close_slot,
  output logic [WORD_BITS-1:0] write_close_words,
  output logic [127:0]         write_data,

  output logic                 evt_received,
  output logic                 evt_retried,
  output logic                 evt_dropped,
  output logic                 evt_aborted
);

  localparam int ENTRY_BITS = 1 + 9 + SLOT_BITS + WORD_BITS + 1 + 1 + SLOT_BITS + WORD_BITS + 128;

  // input register
  logic         in_valid;
  logic [127:0] in_data;
  logic         in_sop;
  logic         in_eop;
  logic [3:0]   in_mod;
  logic         in_abort;
  logic         transfer;

  assign transfer = rx_valid & rx_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= transfer;
    end
  end

  // every use of the word is qualified by in_valid, so the word loads only with a transfer
  logic input_clk;

  swf_clock_gate input_gate (
    .clk         (clk),
    .enable      (transfer),
    .test_enable (test_mode | scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    in_data <= rx_data;
    in_sop <= rx_sop;
    in_eop <= rx_eop;
    in_mod <= rx_mod;
    in_abort <= rx_abort;
  end

  // after a refused header every word is discarded until rx_restart, because the partner resends from that packet on
  logic in_restart;
  logic stopped;
  logic halted;
  logic live;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_restart <= 1'b0;
    end else begin
      in_restart <= rx_restart;
    end
  end

  assign halted = stopped & ~in_restart;
  assign live = in_valid & ~halted;

  // header fields
  logic [1:0] prio;
  logic [1:0] tt;
  logic [3:0] ftype;
  logic [3:0] ttype;
  logic [7:0] hop_count;
  logic       maintenance;
  logic       local_request;
  logic       forward_request;

  assign prio = in_data[119:118];
  assign tt = in_data[117:116];
  assign ftype = in_data[115:112];
  assign ttype = in_data[95:92];
  assign hop_count = in_data[79:72];
  assign maintenance = (ftype == 4'd8) & ((ttype == 4'd0) | (ttype == 4'd1));
  assign local_request = maintenance & (hop_count == 8'd0);
  assign forward_request = maintenance & (hop_count != 8'd0);

  // share rule, compared for every priority from registers so that the header only selects
  logic [PRIOS-1:0] room_for;
  logic             room;

  assign room_for[0] = free_count > reserve[14:10];
  assign room_for[1] = free_count > reserve[9:5];
  assign room_for[2] = free_count > reserve[4:0];
  assign room_for[3] = free_count != 5'd0;
  assign room = room_for[prio];

  // packet state
  logic                 open;
  logic                 keep;
  logic [SLOT_BITS-1:0] slot;
  logic [WORD_BITS-1:0] index;
  logic [8:0]           address;

  // parse
  logic header;
  logic body;
  logic early_end;
  logic header_abort;
  logic header_drop;
  logic accept;
  logic retry;
  logic oversize;
  logic body_write;
  logic body_last;

  assign header = live & in_sop;
  assign body = live & ~in_sop & open;
  assign early_end = header & open;
  assign header_abort = header & in_eop & in_abort;
  assign header_drop = header & ~header_abort & (tt != 2'd0);
  assign accept = header & ~header_abort & (tt == 2'd0) & room;
  assign retry = header & ~header_abort & (tt == 2'd0) & ~room;
  assign oversize = body & keep & (index == WORD_BITS'(SLOT_WORDS));
  assign body_write = body & keep & (index != WORD_BITS'(SLOT_WORDS));
  assign body_last = body_write & in_eop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open <= 1'b0;
      keep <= 1'b0;
    end else begin
      if (header) begin
        open <= ~in_eop;
        keep <= accept;
      end else if (body) begin
        open <= ~in_eop;
        if (oversize) begin
          keep <= 1'b0;
        end
      end else if (halted) begin
        open <= 1'b0;
      end
    end
  end

  logic slot_clk;
  logic position_clk;

  swf_clock_gate slot_gate (
    .clk         (clk),
    .enable      (header),
    .test_enable (test_mode | scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
    end else begin
      slot <= free_slot;
    end
  end

  // index and address of the next word in the slot
  swf_clock_gate position_gate (
    .clk         (clk),
    .enable      (header | body_write),
    .test_enable (test_mode | scan_en),
    .gated_clk   (position_clk)
  );

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      index <= '0;
      address <= '0;
    end else if (header) begin
      index <= WORD_BITS'(1);
      address <= free_base + 9'd1;
    end else begin
      index <= index + WORD_BITS'(1);
      address <= address + 9'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stopped <= 1'b0;
    end else begin
      stopped <= retry | halted;
    end
  end

  assign alloc = accept;
  assign alloc_last = in_eop;
  assign alloc_mod = in_mod;

  // packet end seen by the descriptors
  always_comb begin
    close = 1'b0;
    close_words = index;
    close_mod = 4'd0;
    close_aborted = 1'b1;
    if (early_end & keep) begin
      close = 1'b1;
    end else if (oversize) begin
      close = 1'b1;
      close_words = WORD_BITS'(SLOT_WORDS);
    end else if (body_last) begin
      close = 1'b1;
      close_words = index + WORD_BITS'(1);
      close_mod = in_mod;
      close_aborted = in_abort;
    end
  end

  assign close_slot = slot;

  // route lookup
  assign lookup = accept | header_drop;
  assign lookup_id = in_data[111:104];
  assign lookup_slot = free_slot;
  assign lookup_prio = prio;
  assign lookup_local = local_request;
  assign lookup_drop = header_drop;

  // new queue entry
  logic                  new_valid;
  logic [ENTRY_BITS-1:0] new_entry;
  logic [127:0]          new_data;

  always_comb begin
    new_data = in_data;
    if (header & forward_request) begin
      new_data[79:72] = hop_count - 8'd1;
    end
  end

  assign new_valid = accept | body_write | (early_end & keep) | oversize;
  assign new_entry = {accept | body_write,
                      header ? free_base : address,
                      header ? free_slot : slot,
                      header ? WORD_BITS'(0) : index,
                      (accept | body_write) & in_eop,
                      (early_end & keep) | oversize,
                      slot,
                      close_words,
                      new_data};

  // skid register
  logic [1:0]                       skid_count;
  logic                             skid_read;
  logic                             skid_write;
  logic [1:0][ENTRY_BITS-1:0]       skid_entry;
  logic                             enqueue;
  logic                             dequeue;
  logic [1:0]                       skid_clk;
  logic [ENTRY_BITS-1:0]            head_entry;

  assign enqueue = new_valid & ~((skid_count == 2'd0) & write_taken);
  assign dequeue = (skid_count != 2'd0) & write_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      skid_read <= 1'b0;
      skid_write <= 1'b0;
    end else begin
      skid_count <= skid_count + {1'b0, enqueue} - {1'b0, dequeue};
      if (enqueue) begin
        skid_write <= ~skid_write;
      end
      if (dequeue) begin
        skid_read <= ~skid_read;
      end
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_skid
    swf_clock_gate gate (
      .clk         (clk),
      .enable      (enqueue & (skid_write == 1'(e))),
      .test_enable (test_mode | scan_en),
      .gated_clk   (skid_clk[e])
    );

    logic [ENTRY_BITS-1:0] stored;

    always_ff @(posedge skid_clk[e]) begin
      stored <= new_entry;
    end

    assign skid_entry[e] = stored;
  end

  assign head_entry = (skid_count != 2'd0) ? skid_entry[skid_read] : new_entry;
  assign write_valid = (skid_count != 2'd0) | new_valid;

  assign {write_enable,
          write_address,
          write_slot,
          write_index,
          write_last,
          write_close,
          write_close_slot,
          write_close_words,
          write_data} = head_entry;

  // a first read after a grant cannot be foreseen, so room is kept for two read cycles in a row
  logic [2:0] occupancy;
  logic       ready_next;

  assign occupancy = {1'b0, skid_count} + {2'b0, new_valid} + {2'b0, transfer};
  assign ready_next = ~hold_next & ~read_busy_next & ((occupancy <= 3'd1) | ((occupancy == 3'd2) & write_taken));

  // two aborted packets can end in one cycle, so one count waits a cycle
  logic abort_early;
  logic abort_word;
  logic abort_pending;

  assign abort_early = early_end;
  assign abort_word = header_abort | (body & in_eop & in_abort);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_ready <= 1'b0;
      rx_retry <= 1'b0;
      abort_pending <= 1'b0;
    end else begin
      rx_ready <= ready_next;
      rx_retry <= retry;
      abort_pending <= (abort_early & abort_word) | (abort_pending & (abort_early | abort_word));
    end
  end

  assign evt_received = header;
  assign evt_retried = retry;
  assign evt_dropped = oversize;
  assign evt_aborted = abort_early | abort_word | abort_pending;

endmodule
