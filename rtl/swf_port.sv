module swf_port
  import swf_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [9:0]                 scan_in,
  output logic [9:0]                 scan_out,

  input  logic [127:0]               rx_data,
  input  logic                       rx_valid,
  output logic                       rx_ready,
  input  logic                       rx_sop,
  input  logic                       rx_eop,
  input  logic [3:0]                 rx_mod,
  input  logic                       rx_abort,
  output logic                       rx_retry,
  input  logic                       rx_restart,

  output logic [127:0]               tx_data,
  output logic                       tx_valid,
  input  logic                       tx_ready,
  output logic                       tx_sop,
  output logic                       tx_eop,
  output logic [3:0]                 tx_mod,
  output logic                       tx_abort,
  input  logic                       tx_ack,
  input  logic [4:0]                 tx_ack_id,
  input  logic                       tx_retry,
  input  logic [4:0]                 tx_retry_id,

  output logic                       xbo_valid,
  output logic [2:0]                 xbo_dest,
  output logic                       xbo_sop,
  output logic                       xbo_eop,
  output logic                       xbo_abort,
  output logic [3:0]                 xbo_mod,
  output logic [127:0]               xbo_data,
  output logic [DESTS-1:0]           xbo_req_valid,
  output logic [DESTS*SLOT_BITS-1:0] xbo_req_slot,
  output logic [DESTS*2-1:0]         xbo_req_prio,
  output logic [DESTS*WORD_BITS-1:0] xbo_req_words,
  output logic [DESTS-1:0]           xbo_req_cut,
  output logic                       xbo_credit,
  output logic                       xbo_idle,

  input  logic                       xbi_valid,
  input  logic                       xbi_sop,
  input  logic                       xbi_eop,
  input  logic                       xbi_abort,
  input  logic [3:0]                 xbi_mod,
  input  logic [127:0]               xbi_data,
  input  logic                       xbi_grant_valid,
  input  logic [2:0]                 xbi_grant_dest,
  input  logic [SLOT_BITS-1:0]       xbi_grant_slot,
  input  logic [DESTS*PRIOS-1:0]     xbi_room,

  input  logic                       cfg_rt_req,
  input  logic                       cfg_rt_write,
  input  logic [7:0]                 cfg_rt_addr,
  input  logic [15:0]                cfg_rt_wdata,
  output logic                       cfg_rt_ack,
  output logic [15:0]                cfg_rt_rdata,
  input  logic [14:0]                cfg_reserve,
  output logic                       cfg_swept,

  output logic [EVENTS-1:0]          evt_pulse
);

  // chains are stitched in the flow
  assign scan_out = 10'd0;

  // crossbar inputs
  logic                   in_valid;
  logic                   in_sop;
  logic                   in_eop;
  logic                   in_abort;
  logic [3:0]             in_mod;
  logic [127:0]           in_data;
  logic                   grant_valid;
  logic [2:0]             grant_dest;
  logic [SLOT_BITS-1:0]   grant_slot;
  logic [DESTS*PRIOS-1:0] room;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_sop <= 1'b0;
      in_eop <= 1'b0;
      in_abort <= 1'b0;
      in_mod <= '0;
      grant_valid <= 1'b0;
      grant_dest <= '0;
      grant_slot <= '0;
      room <= '0;
    end else begin
      in_valid <= xbi_valid;
      in_sop <= xbi_sop;
      in_eop <= xbi_eop;
      in_abort <= xbi_abort;
      in_mod <= xbi_mod;
      grant_valid <= xbi_grant_valid;
      grant_dest <= xbi_grant_dest;
      grant_slot <= xbi_grant_slot;
      room <= xbi_room;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= xbi_data;
  end

  // configuration inputs
  logic        table_req;
  logic        table_write;
  logic [7:0]  table_addr;
  logic [15:0] table_wdata;
  logic [14:0] reserve;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_req <= 1'b0;
      table_write <= 1'b0;
      table_addr <= '0;
      table_wdata <= '0;
      reserve <= '0;
    end else begin
      table_req <= cfg_rt_req;
      table_write <= cfg_rt_write;
      table_addr <= cfg_rt_addr;
      table_wdata <= cfg_rt_wdata;
      reserve <= cfg_reserve;
    end
  end

  // framer to buffer
  logic                 hold_next;
  logic                 read_busy_next;
  logic [4:0]           free_count;
  logic [SLOT_BITS-1:0] free_slot;
  logic [8:0]           free_base;
  logic                 alloc;
  logic                 alloc_last;
  logic [3:0]           alloc_mod;
  logic                 close;
  logic [SLOT_BITS-1:0] close_slot;
  logic [WORD_BITS-1:0] close_words;
  logic [3:0]           close_mod;
  logic                 close_aborted;
  logic                 lookup;
  logic [7:0]           lookup_id;
  logic [SLOT_BITS-1:0] lookup_slot;
  logic [1:0]           lookup_prio;
  logic                 lookup_local;
  logic                 lookup_drop;
  logic                 write_valid;
  logic                 write_taken;
  logic                 write_enable;
  logic [8:0]           write_address;
  logic [SLOT_BITS-1:0] write_slot;
  logic [WORD_BITS-1:0] write_index;
  logic                 write_last;
  logic                 write_close;
  logic [SLOT_BITS-1:0] write_close_slot;
  logic [WORD_BITS-1:0] write_close_words;
  logic [127:0]         write_data;
  logic [SLOT_BITS-1:0] ahead_slot;
  logic                 result_valid;
  logic [SLOT_BITS-1:0] result_slot;
  logic [1:0]           result_prio;
  logic                 result_local;
  logic                 result_drop;
  logic                 result_cancel;
  logic [3:0]           result_port;

  logic evt_received;
  logic evt_retried;
  logic evt_oversize;
  logic evt_unroutable;
  logic evt_forwarded;
  logic evt_aborted;
  logic evt_transmitted;
  logic evt_replayed;
  logic evt_ignored;
  logic credit;
  logic idle;

  swf_framer framer (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .rx_data           (rx_data),
    .rx_valid          (rx_valid),
    .rx_ready          (rx_ready),
    .rx_sop            (rx_sop),
    .rx_eop            (rx_eop),
    .rx_mod            (rx_mod),
    .rx_abort          (rx_abort),
    .rx_retry          (rx_retry),
    .rx_restart        (rx_restart),
    .reserve           (reserve),
    .hold_next         (hold_next),
    .read_busy_next    (read_busy_next),
    .free_count        (free_count),
    .free_slot         (free_slot),
    .free_base         (free_base),
    .alloc             (alloc),
    .alloc_last        (alloc_last),
    .alloc_mod         (alloc_mod),
    .close             (close),
    .close_slot        (close_slot),
    .close_words       (close_words),
    .close_mod         (close_mod),
    .close_aborted     (close_aborted),
    .lookup            (lookup),
    .lookup_id         (lookup_id),
    .lookup_slot       (lookup_slot),
    .lookup_prio       (lookup_prio),
    .lookup_local      (lookup_local),
    .lookup_drop       (lookup_drop),
    .write_valid       (write_valid),
    .write_taken       (write_taken),
    .write_enable      (write_enable),
    .write_address     (write_address),
    .write_slot        (write_slot),
    .write_index       (write_index),
    .write_last        (write_last),
    .write_close       (write_close),
    .write_close_slot  (write_close_slot),
    .write_close_words (write_close_words),
    .write_data        (write_data),
    .evt_received      (evt_received),
    .evt_retried       (evt_retried),
    .evt_dropped       (evt_oversize),
    .evt_aborted       (evt_aborted)
  );

  swf_route route (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_mode | scan_en),
    .lookup        (lookup),
    .lookup_id     (lookup_id),
    .lookup_slot   (lookup_slot),
    .lookup_prio   (lookup_prio),
    .lookup_local  (lookup_local),
    .lookup_drop   (lookup_drop),
    .cancel        (close & close_aborted),
    .cancel_slot   (close_slot),
    .cfg_req       (table_req),
    .cfg_write     (table_write),
    .cfg_addr      (table_addr),
    .cfg_wdata     (table_wdata),
    .cfg_ack       (cfg_rt_ack),
    .cfg_rdata     (cfg_rt_rdata),
    .cfg_swept     (cfg_swept),
    .hold_next     (hold_next),
    .ahead_slot    (ahead_slot),
    .result_valid  (result_valid),
    .result_slot   (result_slot),
    .result_prio   (result_prio),
    .result_local  (result_local),
    .result_drop   (result_drop),
    .result_cancel (result_cancel),
    .result_port   (result_port)
  );

  swf_ingress ingress (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .write_valid       (write_valid),
    .write_taken       (write_taken),
    .write_enable      (write_enable),
    .write_address     (write_address),
    .write_slot        (write_slot),
    .write_index       (write_index),
    .write_last        (write_last),
    .write_close       (write_close),
    .write_close_slot  (write_close_slot),
    .write_close_words (write_close_words),
    .write_data        (write_data),
    .alloc             (alloc),
    .alloc_last        (alloc_last),
    .alloc_mod         (alloc_mod),
    .free_count        (free_count),
    .free_slot         (free_slot),
    .free_base         (free_base),
    .close             (close),
    .close_slot        (close_slot),
    .close_words       (close_words),
    .close_mod         (close_mod),
    .close_aborted     (close_aborted),
    .ahead_slot        (ahead_slot),
    .result_valid      (result_valid),
    .result_slot       (result_slot),
    .result_prio       (result_prio),
    .result_local      (result_local),
    .result_drop       (result_drop),
    .result_cancel     (result_cancel),
    .result_port       (result_port),
    .grant_valid       (grant_valid),
    .grant_dest        (grant_dest),
    .grant_slot        (grant_slot),
    .room              (room),
    .xbo_valid         (xbo_valid),
    .xbo_dest          (xbo_dest),
    .xbo_sop           (xbo_sop),
    .xbo_eop           (xbo_eop),
    .xbo_mod           (xbo_mod),
    .xbo_abort         (xbo_abort),
    .xbo_data          (xbo_data),
    .xbo_req_valid     (xbo_req_valid),
    .xbo_req_slot      (xbo_req_slot),
    .xbo_req_prio      (xbo_req_prio),
    .xbo_req_words     (xbo_req_words),
    .xbo_req_cut       (xbo_req_cut),
    .read_busy_next    (read_busy_next),
    .evt_forwarded     (evt_forwarded),
    .evt_dropped       (evt_unroutable)
  );

  swf_egress egress (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .in_valid        (in_valid),
    .in_sop          (in_sop),
    .in_eop          (in_eop),
    .in_mod          (in_mod),
    .in_abort        (in_abort),
    .in_data         (in_data),
    .tx_data         (tx_data),
    .tx_valid        (tx_valid),
    .tx_ready        (tx_ready),
    .tx_sop          (tx_sop),
    .tx_eop          (tx_eop),
    .tx_mod          (tx_mod),
    .tx_abort        (tx_abort),
    .tx_ack          (tx_ack),
    .tx_ack_id       (tx_ack_id),
    .tx_retry        (tx_retry),
    .tx_retry_id     (tx_retry_id),
    .credit          (credit),
    .idle            (idle),
    .evt_transmitted (evt_transmitted),
    .evt_replayed    (evt_replayed),
    .evt_ignored     (evt_ignored)
  );

  // crossbar and counter outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xbo_credit <= 1'b0;
      xbo_idle <= 1'b0;
      evt_pulse <= '0;
    end else begin
      xbo_credit <= credit;
      xbo_idle <= idle;
      evt_pulse <= {evt_ignored,
                    evt_aborted,
                    evt_replayed,
                    evt_transmitted,
                    evt_forwarded,
                    evt_oversize | evt_unroutable,
                    evt_retried,
                    evt_received};
    end
  end

endmodule
