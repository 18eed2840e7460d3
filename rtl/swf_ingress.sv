module swf_ingress
  import swf_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_mode,
  input  logic                         scan_en,

  input  logic                         write_valid,
  output logic                         write_taken,
  input  logic                         write_enable,
  input  logic [8:0]                   write_address,
  input  logic [SLOT_BITS-1:0]         write_slot,
  input  logic [WORD_BITS-1:0]         write_index,
  input  logic                         write_last,
  input  logic                         write_close,
  input  logic [SLOT_BITS-1:0]         write_close_slot,
  input  logic [WORD_BITS-1:0]         write_close_words,
  input  logic [127:0]                 write_data,

  input  logic                         alloc,
  input  logic                         alloc_last,
  input  logic [3:0]                   alloc_mod,
  output logic [4:0]                   free_count,
  output logic [SLOT_BITS-1:0]         free_slot,
  output logic [8:0]                   free_base,

  input  logic                         close,
  input  logic [SLOT_BITS-1:0]         close_slot,
  input  logic [WORD_BITS-1:0]         close_words,
  input  logic [3:0]                   close_mod,
  input  logic                         close_aborted,

  input  logic [SLOT_BITS-1:0]         ahead_slot,
  input  logic                         result_valid,
  input  logic [SLOT_BITS-1:0]         result_slot,
  input  logic [1:0]                   result_prio,
  input  logic                         result_local,
  input  logic                         result_drop,
  input  logic                         result_cancel,
  input  logic [3:0]                   result_port,

  input  logic                         grant_valid,
  input  logic [2:0]                   grant_dest,
  input  logic [SLOT_BITS-1:0]         grant_slot,
  input  logic [DESTS*PRIOS-1:0]       room,

  output logic                         xbo_valid,
  output logic [2:0]                   xbo_dest,
  output logic                         xbo_sop,
  output logic                         xbo_eop,
  output logic [3:0]                   xbo_mod,
  output logic                         xbo_abort,
  output logic [127:0]                 xbo_data,

  output logic [DESTS-1:0]             xbo_req_valid,
  output logic [DESTS*SLOT_BITS-1:0]   xbo_req_slot,
  output logic [DESTS*2-1:0]           xbo_req_prio,
  output logic [DESTS*WORD_BITS-1:0]   xbo_req_words,
  output logic [DESTS-1:0]             xbo_req_cut,

  output logic                         read_busy_next,
  output logic                         evt_forwarded,
  output logic                         evt_dropped
);

  logic [SLOTS-1:0]                complete;
  logic [SLOTS-1:0][WORD_BITS-1:0] words;
  logic [SLOTS-1:0][3:0]           mod;
  logic [SLOTS-1:0]                aborted;

  logic                 discard_a;
  logic [SLOT_BITS-1:0] discard_a_slot;
  logic                 discard_b;
  logic [SLOT_BITS-1:0] discard_b_slot;
  logic                 read_now;
  logic                 read_last;
  logic [SLOT_BITS-1:0] read_slot;

  // completions at the array port, registered to keep them off the read decision
  logic                 done_a;
  logic [SLOT_BITS-1:0] done_a_slot;
  logic [WORD_BITS-1:0] done_a_words;
  logic                 done_b;
  logic [SLOT_BITS-1:0] done_b_slot;
  logic [WORD_BITS-1:0] done_b_words;

  assign write_taken = write_valid & ~read_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_a <= 1'b0;
      done_a_slot <= '0;
      done_a_words <= '0;
      done_b <= 1'b0;
      done_b_slot <= '0;
      done_b_words <= '0;
    end else begin
      done_a <= write_taken & write_last;
      done_a_slot <= write_slot;
      done_a_words <= write_index + WORD_BITS'(1);
      done_b <= write_taken & write_close;
      done_b_slot <= write_close_slot;
      done_b_words <= write_close_words;
    end
  end

  // aborted packet end, one cycle after the framer saw it
  logic                 abort_valid;
  logic [SLOT_BITS-1:0] abort_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_valid <= 1'b0;
      abort_slot <= '0;
    end else begin
      abort_valid <= close & close_aborted;
      abort_slot <= close_slot;
    end
  end

  swf_ingress_slots slots (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .alloc          (alloc),
    .alloc_last     (alloc_last),
    .alloc_mod      (alloc_mod),
    .free_count     (free_count),
    .free_slot      (free_slot),
    .free_base      (free_base),
    .close          (close),
    .close_slot     (close_slot),
    .close_words    (close_words),
    .close_mod      (close_mod),
    .close_aborted  (close_aborted),
    .done_a         (done_a),
    .done_a_slot    (done_a_slot),
    .done_b         (done_b),
    .done_b_slot    (done_b_slot),
    .discard_a      (discard_a),
    .discard_a_slot (discard_a_slot),
    .discard_b      (discard_b),
    .discard_b_slot (discard_b_slot),
    .release_valid  (read_last),
    .release_slot   (read_slot),
    .complete       (complete),
    .words          (words),
    .mod            (mod),
    .aborted        (aborted)
  );

  swf_ingress_queues queues (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (test_mode | scan_en),
    .ahead_slot     (ahead_slot),
    .result_valid   (result_valid),
    .result_slot    (result_slot),
    .result_prio    (result_prio),
    .result_local   (result_local),
    .result_drop    (result_drop),
    .result_cancel  (result_cancel),
    .result_port    (result_port),
    .grant_valid    (grant_valid),
    .grant_dest     (grant_dest),
    .grant_slot     (grant_slot),
    .room           (room),
    .abort_valid    (abort_valid),
    .abort_slot     (abort_slot),
    .done_a         (done_a),
    .done_a_slot    (done_a_slot),
    .done_a_words   (done_a_words),
    .done_b         (done_b),
    .done_b_slot    (done_b_slot),
    .done_b_words   (done_b_words),
    .complete       (complete),
    .words          (words),
    .discard_a      (discard_a),
    .discard_a_slot (discard_a_slot),
    .discard_b      (discard_b),
    .discard_b_slot (discard_b_slot),
    .evt_dropped    (evt_dropped),
    .xbo_req_valid  (xbo_req_valid),
    .xbo_req_slot   (xbo_req_slot),
    .xbo_req_prio   (xbo_req_prio),
    .xbo_req_words  (xbo_req_words),
    .xbo_req_cut    (xbo_req_cut)
  );

  // last word written, for reads that follow the link
  logic                 written_valid;
  logic [SLOT_BITS-1:0] written_slot;
  logic [WORD_BITS-1:0] written_index;
  logic                 written_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_valid <= 1'b0;
    end else if (write_taken & write_enable) begin
      written_valid <= 1'b1;
    end else if (alloc & (free_slot == written_slot)) begin
      written_valid <= 1'b0;
    end
  end

  logic written_clk;

  swf_clock_gate written_gate (
    .clk         (clk),
    .enable      (write_taken & write_enable),
    .test_enable (test_mode | scan_en),
    .gated_clk   (written_clk)
  );

  always_ff @(posedge written_clk or negedge rst_n) begin
    if (!rst_n) begin
      written_slot <= '0;
      written_index <= '0;
      written_last <= 1'b0;
    end else begin
      written_slot <= write_slot;
      written_index <= write_index;
      written_last <= write_last;
    end
  end

  // reader
  logic                 reading;
  logic [SLOT_BITS-1:0] reader_slot;
  logic [2:0]           reader_dest;
  logic [WORD_BITS-1:0] reader_index;
  logic [8:0]           reader_address;
  logic                 reader_complete;
  logic [WORD_BITS-1:0] reader_last;

  logic                 active;
  logic [2:0]           read_dest;
  logic [WORD_BITS-1:0] read_index;
  logic [8:0]           read_address;
  logic                 read_complete;
  logic [WORD_BITS-1:0] read_last_index;
  logic [3:0]           read_mod;
  logic                 read_aborted;
  logic                 written_here;
  logic                 word_written;
  logic                 word_ends;
  logic [8:0]           grant_base;

  assign grant_base = 9'(grant_slot) * 9'(SLOT_WORDS);
  assign active = grant_valid | reading;

  always_comb begin
    if (grant_valid) begin
      read_slot = grant_slot;
      read_dest = grant_dest;
      read_index = '0;
      read_address = grant_base;
      read_complete = complete[grant_slot];
      read_last_index = words[grant_slot] - WORD_BITS'(1);
    end else begin
      read_slot = reader_slot;
      read_dest = reader_dest;
      read_index = reader_index;
      read_address = reader_address;
      read_complete = reader_complete;
      read_last_index = reader_last;
    end
  end

  assign read_mod = mod[read_slot];
  assign read_aborted = aborted[read_slot];

  // an open packet is read as far as it is written, except its 18th word, which waits for the end
  assign written_here = written_valid & (written_slot == read_slot);
  assign word_written = written_here & (written_index >= read_index) & (read_index != WORD_BITS'(SLOT_WORDS - 1));
  assign word_ends = written_here & written_last & (written_index == read_index);
  assign read_now = active & (read_complete | word_written);

  // a packet cut short by a sop after its last stored word was sent gets one more word to carry eop and abort
  assign read_last = read_now & (read_complete ? (read_index >= read_last_index) : word_ends);
  assign read_busy_next = active & ~read_last & complete[read_slot];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
    end else begin
      reading <= active & ~read_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reader_slot <= '0;
      reader_dest <= '0;
      reader_index <= '0;
      reader_address <= '0;
      reader_complete <= 1'b0;
      reader_last <= '0;
    end else begin
      reader_slot <= read_slot;
      reader_dest <= read_dest;
      reader_index <= read_index + WORD_BITS'(read_now);
      reader_address <= read_address + 9'(read_now);
      reader_complete <= complete[read_slot];
      reader_last <= words[read_slot] - WORD_BITS'(1);
    end
  end

  // array, read ahead of write
  logic         array_enable;
  logic [8:0]   array_address;
  logic [127:0] array_rdata;

  assign array_enable = read_now | (write_taken & write_enable);
  assign array_address = read_now ? read_address : write_address;

  swf_sram_512x64 array_low (
    .clk        (clk),
    .enable     (array_enable),
    .write      (~read_now),
    .address    (array_address),
    .write_data (write_data[63:0]),
    .read_data  (array_rdata[63:0])
  );

  swf_sram_512x64 array_high (
    .clk        (clk),
    .enable     (array_enable),
    .write      (~read_now),
    .address    (array_address),
    .write_data (write_data[127:64]),
    .read_data  (array_rdata[127:64])
  );

  // read pipeline to the crossbar
  logic         issue_valid;
  logic [2:0]   issue_dest;
  logic         issue_sop;
  logic         issue_eop;
  logic [3:0]   issue_mod;
  logic         issue_abort;
  logic         capture_valid;
  logic [2:0]   capture_dest;
  logic         capture_sop;
  logic         capture_eop;
  logic [3:0]   capture_mod;
  logic         capture_abort;
  logic [127:0] capture_data;
  logic         capture_clk;
  logic         output_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_dest <= '0;
      issue_sop <= 1'b0;
      issue_eop <= 1'b0;
      issue_mod <= '0;
      issue_abort <= 1'b0;
      capture_valid <= 1'b0;
      capture_dest <= '0;
      capture_sop <= 1'b0;
      capture_eop <= 1'b0;
      capture_mod <= '0;
      capture_abort <= 1'b0;
      xbo_valid <= 1'b0;
      xbo_dest <= '0;
      xbo_sop <= 1'b0;
      xbo_eop <= 1'b0;
      xbo_mod <= '0;
      xbo_abort <= 1'b0;
    end else begin
      issue_valid <= read_now;
      issue_dest <= read_dest;
      issue_sop <= read_now & (read_index == '0);
      issue_eop <= read_last;
      issue_mod <= read_last ? read_mod : 4'd0;
      issue_abort <= read_last & read_aborted;
      capture_valid <= issue_valid;
      capture_dest <= issue_dest;
      capture_sop <= issue_sop;
      capture_eop <= issue_eop;
      capture_mod <= issue_mod;
      capture_abort <= issue_abort;
      xbo_valid <= capture_valid;
      xbo_dest <= capture_dest;
      xbo_sop <= capture_sop;
      xbo_eop <= capture_eop;
      xbo_mod <= capture_mod;
      xbo_abort <= capture_abort;
    end
  end

  swf_clock_gate capture_gate (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (test_mode | scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_data <= array_rdata;
  end

  swf_clock_gate output_gate (
    .clk         (clk),
    .enable      (capture_valid),
    .test_enable (test_mode | scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    xbo_data <= capture_data;
  end

  assign evt_forwarded = read_last;

endmodule
