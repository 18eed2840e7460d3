module swf_top
  import swf_pkg::*;
(
  input  logic         clk,
  input  logic         pclk,
  input  logic         rst_n,
  input  logic         presetn,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [48:0]  scan_in,
  output logic [48:0]  scan_out,

  input  logic [127:0] rx0_data,
  input  logic         rx0_valid,
  output logic         rx0_ready,
  input  logic         rx0_sop,
  input  logic         rx0_eop,
  input  logic [3:0]   rx0_mod,
  input  logic         rx0_abort,
  output logic         rx0_retry,
  input  logic         rx0_restart,

  output logic [127:0] tx0_data,
  output logic         tx0_valid,
  input  logic         tx0_ready,
  output logic         tx0_sop,
  output logic         tx0_eop,
  output logic [3:0]   tx0_mod,
  output logic         tx0_abort,
  input  logic         tx0_ack,
  input  logic [4:0]   tx0_ack_id,
  input  logic         tx0_retry,
  input  logic [4:0]   tx0_retry_id,

  input  logic [127:0] rx1_data,
  input  logic         rx1_valid,
  output logic         rx1_ready,
  input  logic         rx1_sop,
  input  logic         rx1_eop,
  input  logic [3:0]   rx1_mod,
  input  logic         rx1_abort,
  output logic         rx1_retry,
  input  logic         rx1_restart,

  output logic [127:0] tx1_data,
  output logic         tx1_valid,
  input  logic         tx1_ready,
  output logic         tx1_sop,
  output logic         tx1_eop,
  output logic [3:0]   tx1_mod,
  output logic         tx1_abort,
  input  logic         tx1_ack,
  input  logic [4:0]   tx1_ack_id,
  input  logic         tx1_retry,
  input  logic [4:0]   tx1_retry_id,

  input  logic [127:0] rx2_data,
  input  logic         rx2_valid,
  output logic         rx2_ready,
  input  logic         rx2_sop,
  input  logic         rx2_eop,
  input  logic [3:0]   rx2_mod,
  input  logic         rx2_abort,
  output logic         rx2_retry,
  input  logic         rx2_restart,

  output logic [127:0] tx2_data,
  output logic         tx2_valid,
  input  logic         tx2_ready,
  output logic         tx2_sop,
  output logic         tx2_eop,
  output logic [3:0]   tx2_mod,
  output logic         tx2_abort,
  input  logic         tx2_ack,
  input  logic [4:0]   tx2_ack_id,
  input  logic         tx2_retry,
  input  logic [4:0]   tx2_retry_id,

  input  logic [127:0] rx3_data,
  input  logic         rx3_valid,
  output logic         rx3_ready,
  input  logic         rx3_sop,
  input  logic         rx3_eop,
  input  logic [3:0]   rx3_mod,
  input  logic         rx3_abort,
  output logic         rx3_retry,
  input  logic         rx3_restart,

  output logic [127:0] tx3_data,
  output logic         tx3_valid,
  input  logic         tx3_ready,
  output logic         tx3_sop,
  output logic         tx3_eop,
  output logic [3:0]   tx3_mod,
  output logic         tx3_abort,
  input  logic         tx3_ack,
  input  logic [4:0]   tx3_ack_id,
  input  logic         tx3_retry,
  input  logic [4:0]   tx3_retry_id,

  input  logic [15:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  localparam int COUNTERS = PORTS * EVENTS + 3;

  logic                                        core_rst_n;
  logic [PORTS-1:0]                            port_rst_n;
  logic                                        apb_rst_n;
  logic                                        test_enable;

  logic [PORTS-1:0]                            xbo_valid;
  logic [PORTS-1:0][2:0]                       xbo_dest;
  logic [PORTS-1:0]                            xbo_sop;
  logic [PORTS-1:0]                            xbo_eop;
  logic [PORTS-1:0]                            xbo_abort;
  logic [PORTS-1:0][3:0]                       xbo_mod;
  logic [PORTS-1:0][127:0]                     xbo_data;
  logic [PORTS-1:0][DESTS-1:0]                 xbo_req_valid;
  logic [PORTS-1:0][DESTS-1:0][SLOT_BITS-1:0]  xbo_req_slot;
  logic [PORTS-1:0][DESTS-1:0][1:0]            xbo_req_prio;
  logic [PORTS-1:0][DESTS-1:0][WORD_BITS-1:0]  xbo_req_words;
  logic [PORTS-1:0][DESTS-1:0]                 xbo_req_cut;
  logic [PORTS-1:0]                            xbo_credit;
  logic [PORTS-1:0]                            xbo_idle;

  logic [DESTS-1:0]                            xbar_out_valid;
  logic [DESTS-1:0]                            xbar_out_sop;
  logic [DESTS-1:0]                            xbar_out_eop;
  logic [DESTS-1:0]                            xbar_out_abort;
  logic [DESTS-1:0][3:0]                       xbar_out_mod;
  logic [DESTS-1:0][127:0]                     xbar_out_data;
  logic [2:0]                                  xbar_maint_src;
  logic [DESTS-1:0]                            word_valid;
  logic [DESTS-1:0]                            word_sop;
  logic [DESTS-1:0]                            word_eop;

  logic [DESTS-1:0]                            grant_valid;
  logic [DESTS-1:0][2:0]                       grant_dest;
  logic [DESTS-1:0][SLOT_BITS-1:0]             grant_slot;
  logic [PORTS-1:0][DESTS*PRIOS-1:0]           room;
  logic [2:0][4:0]                             egress_reserve;

  logic [PORTS-1:0]                            cfg_rt_req;
  logic [PORTS-1:0]                            cfg_rt_write;
  logic [PORTS-1:0][7:0]                       cfg_rt_addr;
  logic [PORTS-1:0][15:0]                      cfg_rt_wdata;
  logic [PORTS-1:0]                            cfg_rt_ack;
  logic [PORTS-1:0][15:0]                      cfg_rt_rdata;
  logic [PORTS-1:0][14:0]                      cfg_reserve;
  logic [PORTS-1:0]                            cfg_swept;
  logic [PORTS-1:0][EVENTS-1:0]                evt_pulse;

  logic                                        maint_credit;
  logic                                        maint_idle;
  logic [DESTS-1:0]                            maint_req_valid;
  logic [1:0]                                  maint_req_prio;
  logic [WORD_BITS-1:0]                        maint_req_words;
  logic                                        maint_out_valid;
  logic [2:0]                                  maint_out_dest;
  logic                                        maint_out_sop;
  logic                                        maint_out_eop;
  logic [3:0]                                  maint_out_mod;
  logic [127:0]                                maint_out_data;
  logic                                        maint_reg_req;
  logic                                        maint_reg_write;
  logic [23:0]                                 maint_reg_addr;
  logic [31:0]                                 maint_reg_wdata;
  logic [1:0]                                  maint_reg_port;
  logic                                        maint_reg_done;
  logic [2:0]                                  maint_event;
  logic [7:0]                                  device_id;

  logic                                        bridge_reg_req;
  logic                                        bridge_reg_write;
  logic [15:0]                                 bridge_reg_addr;
  logic [31:0]                                 bridge_reg_wdata;
  logic                                        bridge_reg_done;
  logic [31:0]                                 reg_rdata;
  logic                                        reg_error;
  logic [COUNTERS-1:0][31:0]                   count;
  logic                                        counter_clear;

  logic                                        request_n;
  logic                                        hold_write;
  logic [15:0]                                 hold_addr;
  logic [31:0]                                 hold_wdata;
  logic                                        core_ack;
  logic                                        core_idle;
  logic                                        core_reset;
  logic [31:0]                                 core_rdata;
  logic                                        core_error;

  // resets
  swf_reset_sync #(
    .STAGES (3),
    .COPIES (PORTS + 1)
  ) u_reset_core (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out ({port_rst_n, core_rst_n})
  );

  swf_reset_sync #(
    .STAGES (0),
    .COPIES (1)
  ) u_reset_apb (
    .clk       (pclk),
    .rst_n     (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  assign test_enable = test_mode || scan_en;

  // the top's own chains are stitched by the flow
  assign scan_out[48:40] = '0;

  // partitions
  swf_port u_port0 (
    .clk             (clk),
    .rst_n           (port_rst_n[0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[9:0]),
    .scan_out        (scan_out[9:0]),
    .rx_data         (rx0_data),
    .rx_valid        (rx0_valid),
    .rx_ready        (rx0_ready),
    .rx_sop          (rx0_sop),
    .rx_eop          (rx0_eop),
    .rx_mod          (rx0_mod),
    .rx_abort        (rx0_abort),
    .rx_retry        (rx0_retry),
    .rx_restart      (rx0_restart),
    .tx_data         (tx0_data),
    .tx_valid        (tx0_valid),
    .tx_ready        (tx0_ready),
    .tx_sop          (tx0_sop),
    .tx_eop          (tx0_eop),
    .tx_mod          (tx0_mod),
    .tx_abort        (tx0_abort),
    .tx_ack          (tx0_ack),
    .tx_ack_id       (tx0_ack_id),
    .tx_retry        (tx0_retry),
    .tx_retry_id     (tx0_retry_id),
    .xbo_valid       (xbo_valid[0]),
    .xbo_dest        (xbo_dest[0]),
    .xbo_sop         (xbo_sop[0]),
    .xbo_eop         (xbo_eop[0]),
    .xbo_abort       (xbo_abort[0]),
    .xbo_mod         (xbo_mod[0]),
    .xbo_data        (xbo_data[0]),
    .xbo_req_valid   (xbo_req_valid[0]),
    .xbo_req_slot    (xbo_req_slot[0]),
    .xbo_req_prio    (xbo_req_prio[0]),
    .xbo_req_words   (xbo_req_words[0]),
    .xbo_req_cut     (xbo_req_cut[0]),
    .xbo_credit      (xbo_credit[0]),
    .xbo_idle        (xbo_idle[0]),
    .xbi_valid       (xbar_out_valid[0]),
    .xbi_sop         (xbar_out_sop[0]),
    .xbi_eop         (xbar_out_eop[0]),
    .xbi_abort       (xbar_out_abort[0]),
    .xbi_mod         (xbar_out_mod[0]),
    .xbi_data        (xbar_out_data[0]),
    .xbi_grant_valid (grant_valid[0]),
    .xbi_grant_dest  (grant_dest[0]),
    .xbi_grant_slot  (grant_slot[0]),
    .xbi_room        (room[0]),
    .cfg_rt_req      (cfg_rt_req[0]),
    .cfg_rt_write    (cfg_rt_write[0]),
    .cfg_rt_addr     (cfg_rt_addr[0]),
    .cfg_rt_wdata    (cfg_rt_wdata[0]),
    .cfg_rt_ack      (cfg_rt_ack[0]),
    .cfg_rt_rdata    (cfg_rt_rdata[0]),
    .cfg_reserve     (cfg_reserve[0]),
    .cfg_swept       (cfg_swept[0]),
    .evt_pulse       (evt_pulse[0])
  );

  swf_port u_port1 (
    .clk             (clk),
    .rst_n           (port_rst_n[1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[19:10]),
    .scan_out        (scan_out[19:10]),
    .rx_data         (rx1_data),
    .rx_valid        (rx1_valid),
    .rx_ready        (rx1_ready),
    .rx_sop          (rx1_sop),
    .rx_eop          (rx1_eop),
    .rx_mod          (rx1_mod),
    .rx_abort        (rx1_abort),
    .rx_retry        (rx1_retry),
    .rx_restart      (rx1_restart),
    .tx_data         (tx1_data),
    .tx_valid        (tx1_valid),
    .tx_ready        (tx1_ready),
    .tx_sop          (tx1_sop),
    .tx_eop          (tx1_eop),
    .tx_mod          (tx1_mod),
    .tx_abort        (tx1_abort),
    .tx_ack          (tx1_ack),
    .tx_ack_id       (tx1_ack_id),
    .tx_retry        (tx1_retry),
    .tx_retry_id     (tx1_retry_id),
    .xbo_valid       (xbo_valid[1]),
    .xbo_dest        (xbo_dest[1]),
    .xbo_sop         (xbo_sop[1]),
    .xbo_eop         (xbo_eop[1]),
    .xbo_abort       (xbo_abort[1]),
    .xbo_mod         (xbo_mod[1]),
    .xbo_data        (xbo_data[1]),
    .xbo_req_valid   (xbo_req_valid[1]),
    .xbo_req_slot    (xbo_req_slot[1]),
    .xbo_req_prio    (xbo_req_prio[1]),
    .xbo_req_words   (xbo_req_words[1]),
    .xbo_req_cut     (xbo_req_cut[1]),
    .xbo_credit      (xbo_credit[1]),
    .xbo_idle        (xbo_idle[1]),
    .xbi_valid       (xbar_out_valid[1]),
    .xbi_sop         (xbar_out_sop[1]),
    .xbi_eop         (xbar_out_eop[1]),
    .xbi_abort       (xbar_out_abort[1]),
    .xbi_mod         (xbar_out_mod[1]),
    .xbi_data        (xbar_out_data[1]),
    .xbi_grant_valid (grant_valid[1]),
    .xbi_grant_dest  (grant_dest[1]),
    .xbi_grant_slot  (grant_slot[1]),
    .xbi_room        (room[1]),
    .cfg_rt_req      (cfg_rt_req[1]),
    .cfg_rt_write    (cfg_rt_write[1]),
    .cfg_rt_addr     (cfg_rt_addr[1]),
    .cfg_rt_wdata    (cfg_rt_wdata[1]),
    .cfg_rt_ack      (cfg_rt_ack[1]),
    .cfg_rt_rdata    (cfg_rt_rdata[1]),
    .cfg_reserve     (cfg_reserve[1]),
    .cfg_swept       (cfg_swept[1]),
    .evt_pulse       (evt_pulse[1])
  );

  swf_port u_port2 (
    .clk             (clk),
    .rst_n           (port_rst_n[2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[29:20]),
    .scan_out        (scan_out[29:20]),
    .rx_data         (rx2_data),
    .rx_valid        (rx2_valid),
    .rx_ready        (rx2_ready),
    .rx_sop          (rx2_sop),
    .rx_eop          (rx2_eop),
    .rx_mod          (rx2_mod),
    .rx_abort        (rx2_abort),
    .rx_retry        (rx2_retry),
    .rx_restart      (rx2_restart),
    .tx_data         (tx2_data),
    .tx_valid        (tx2_valid),
    .tx_ready        (tx2_ready),
    .tx_sop          (tx2_sop),
    .tx_eop          (tx2_eop),
    .tx_mod          (tx2_mod),
    .tx_abort        (tx2_abort),
    .tx_ack          (tx2_ack),
    .tx_ack_id       (tx2_ack_id),
    .tx_retry        (tx2_retry),
    .tx_retry_id     (tx2_retry_id),
    .xbo_valid       (xbo_valid[2]),
    .xbo_dest        (xbo_dest[2]),
    .xbo_sop         (xbo_sop[2]),
    .xbo_eop         (xbo_eop[2]),
    .xbo_abort       (xbo_abort[2]),
    .xbo_mod         (xbo_mod[2]),
    .xbo_data        (xbo_data[2]),
    .xbo_req_valid   (xbo_req_valid[2]),
    .xbo_req_slot    (xbo_req_slot[2]),
    .xbo_req_prio    (xbo_req_prio[2]),
    .xbo_req_words   (xbo_req_words[2]),
    .xbo_req_cut     (xbo_req_cut[2]),
    .xbo_credit      (xbo_credit[2]),
    .xbo_idle        (xbo_idle[2]),
    .xbi_valid       (xbar_out_valid[2]),
    .xbi_sop         (xbar_out_sop[2]),
    .xbi_eop         (xbar_out_eop[2]),
    .xbi_abort       (xbar_out_abort[2]),
    .xbi_mod         (xbar_out_mod[2]),
    .xbi_data        (xbar_out_data[2]),
    .xbi_grant_valid (grant_valid[2]),
    .xbi_grant_dest  (grant_dest[2]),
    .xbi_grant_slot  (grant_slot[2]),
    .xbi_room        (room[2]),
    .cfg_rt_req      (cfg_rt_req[2]),
    .cfg_rt_write    (cfg_rt_write[2]),
    .cfg_rt_addr     (cfg_rt_addr[2]),
    .cfg_rt_wdata    (cfg_rt_wdata[2]),
    .cfg_rt_ack      (cfg_rt_ack[2]),
    .cfg_rt_rdata    (cfg_rt_rdata[2]),
    .cfg_reserve     (cfg_reserve[2]),
    .cfg_swept       (cfg_swept[2]),
    .evt_pulse       (evt_pulse[2])
  );

  swf_port u_port3 (
    .clk             (clk),
    .rst_n           (port_rst_n[3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[39:30]),
    .scan_out        (scan_out[39:30]),
    .rx_data         (rx3_data),
    .rx_valid        (rx3_valid),
    .rx_ready        (rx3_ready),
    .rx_sop          (rx3_sop),
    .rx_eop          (rx3_eop),
    .rx_mod          (rx3_mod),
    .rx_abort        (rx3_abort),
    .rx_retry        (rx3_retry),
    .rx_restart      (rx3_restart),
    .tx_data         (tx3_data),
    .tx_valid        (tx3_valid),
    .tx_ready        (tx3_ready),
    .tx_sop          (tx3_sop),
    .tx_eop          (tx3_eop),
    .tx_mod          (tx3_mod),
    .tx_abort        (tx3_abort),
    .tx_ack          (tx3_ack),
    .tx_ack_id       (tx3_ack_id),
    .tx_retry        (tx3_retry),
    .tx_retry_id     (tx3_retry_id),
    .xbo_valid       (xbo_valid[3]),
    .xbo_dest        (xbo_dest[3]),
    .xbo_sop         (xbo_sop[3]),
    .xbo_eop         (xbo_eop[3]),
    .xbo_abort       (xbo_abort[3]),
    .xbo_mod         (xbo_mod[3]),
    .xbo_data        (xbo_data[3]),
    .xbo_req_valid   (xbo_req_valid[3]),
    .xbo_req_slot    (xbo_req_slot[3]),
    .xbo_req_prio    (xbo_req_prio[3]),
    .xbo_req_words   (xbo_req_words[3]),
    .xbo_req_cut     (xbo_req_cut[3]),
    .xbo_credit      (xbo_credit[3]),
    .xbo_idle        (xbo_idle[3]),
    .xbi_valid       (xbar_out_valid[3]),
    .xbi_sop         (xbar_out_sop[3]),
    .xbi_eop         (xbar_out_eop[3]),
    .xbi_abort       (xbar_out_abort[3]),
    .xbi_mod         (xbar_out_mod[3]),
    .xbi_data        (xbar_out_data[3]),
    .xbi_grant_valid (grant_valid[3]),
    .xbi_grant_dest  (grant_dest[3]),
    .xbi_grant_slot  (grant_slot[3]),
    .xbi_room        (room[3]),
    .cfg_rt_req      (cfg_rt_req[3]),
    .cfg_rt_write    (cfg_rt_write[3]),
    .cfg_rt_addr     (cfg_rt_addr[3]),
    .cfg_rt_wdata    (cfg_rt_wdata[3]),
    .cfg_rt_ack      (cfg_rt_ack[3]),
    .cfg_rt_rdata    (cfg_rt_rdata[3]),
    .cfg_reserve     (cfg_reserve[3]),
    .cfg_swept       (cfg_swept[3]),
    .evt_pulse       (evt_pulse[3])
  );
  // crossbar
  swf_crossbar u_crossbar (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (test_enable),
    .in_valid    ({maint_out_valid, xbo_valid}),
    .in_dest     ({maint_out_dest, xbo_dest}),
    .in_sop      ({maint_out_sop, xbo_sop}),
    .in_eop      ({maint_out_eop, xbo_eop}),
    .in_abort    ({1'b0, xbo_abort}),
    .in_mod      ({maint_out_mod, xbo_mod}),
    .in_data     ({maint_out_data, xbo_data}),
    .word_valid  (word_valid),
    .word_sop    (word_sop),
    .word_eop    (word_eop),
    .out_valid   (xbar_out_valid),
    .out_sop     (xbar_out_sop),
    .out_eop     (xbar_out_eop),
    .out_abort   (xbar_out_abort),
    .out_mod     (xbar_out_mod),
    .out_data    (xbar_out_data),
    .maint_src   (xbar_maint_src)
  );

  // output arbiters and accept stage
  swf_arbiter u_arbiter (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_enable     (test_enable),
    .port_req_valid  (xbo_req_valid),
    .port_req_slot   (xbo_req_slot),
    .port_req_prio   (xbo_req_prio),
    .port_req_words  (xbo_req_words),
    .port_req_cut    (xbo_req_cut),
    .port_credit     (xbo_credit),
    .port_idle       (xbo_idle),
    .maint_req_valid (maint_req_valid),
    .maint_req_prio  (maint_req_prio),
    .maint_req_words (maint_req_words),
    .maint_credit    (maint_credit),
    .maint_idle      (maint_idle),
    .word_valid      (word_valid),
    .word_sop        (word_sop),
    .word_eop        (word_eop),
    .egress_reserve  (egress_reserve),
    .grant_valid     (grant_valid),
    .grant_dest      (grant_dest),
    .grant_slot      (grant_slot),
    .room_out        (room)
  );

  // maintenance responder
  swf_maint u_maint (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_enable  (test_enable),
    .in_valid     (xbar_out_valid[MAINT]),
    .in_src       (xbar_maint_src),
    .in_sop       (xbar_out_sop[MAINT]),
    .in_eop       (xbar_out_eop[MAINT]),
    .in_abort     (xbar_out_abort[MAINT]),
    .in_data      (xbar_out_data[MAINT]),
    .credit       (maint_credit),
    .idle         (maint_idle),
    .req_valid    (maint_req_valid),
    .req_prio     (maint_req_prio),
    .req_words    (maint_req_words),
    .grant_valid  (grant_valid[MAINT]),
    .out_valid    (maint_out_valid),
    .out_dest     (maint_out_dest),
    .out_sop      (maint_out_sop),
    .out_eop      (maint_out_eop),
    .out_mod      (maint_out_mod),
    .out_data     (maint_out_data),
    .reg_req      (maint_reg_req),
    .reg_write    (maint_reg_write),
    .reg_addr     (maint_reg_addr),
    .reg_wdata    (maint_reg_wdata),
    .reg_port     (maint_reg_port),
    .reg_done     (maint_reg_done),
    .reg_rdata    (reg_rdata),
    .reg_error    (reg_error),
    .device_id    (device_id),
    .evt_request  (maint_event[0]),
    .evt_response (maint_event[1]),
    .evt_error    (maint_event[2])
  );

  // packet counters
  swf_counters u_counters (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (test_enable),
    .port_event  (evt_pulse),
    .maint_event (maint_event),
    .clear       (counter_clear),
    .count       (count)
  );

  // register block
  swf_regs u_regs (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_enable    (test_enable),
    .apb_req        (bridge_reg_req),
    .apb_write      (bridge_reg_write),
    .apb_addr       (bridge_reg_addr),
    .apb_wdata      (bridge_reg_wdata),
    .apb_done       (bridge_reg_done),
    .maint_req      (maint_reg_req),
    .maint_write    (maint_reg_write),
    .maint_addr     (maint_reg_addr),
    .maint_wdata    (maint_reg_wdata),
    .maint_port     (maint_reg_port),
    .maint_done     (maint_reg_done),
    .rdata          (reg_rdata),
    .error          (reg_error),
    .count          (count),
    .counter_clear  (counter_clear),
    .cfg_rt_req     (cfg_rt_req),
    .cfg_rt_write   (cfg_rt_write),
    .cfg_rt_addr    (cfg_rt_addr),
    .cfg_rt_wdata   (cfg_rt_wdata),
    .cfg_rt_ack     (cfg_rt_ack),
    .cfg_rt_rdata   (cfg_rt_rdata),
    .cfg_reserve    (cfg_reserve),
    .cfg_swept      (cfg_swept),
    .egress_reserve (egress_reserve),
    .device_id      (device_id)
  );

  // APB slave and bridge
  swf_apb_slave u_apb_slave (
    .pclk        (pclk),
    .presetn     (apb_rst_n),
    .test_enable (test_enable),
    .psel        (apb_psel),
    .penable     (apb_penable),
    .pwrite      (apb_pwrite),
    .paddr       (apb_paddr),
    .pwdata      (apb_pwdata),
    .prdata      (apb_prdata),
    .pready      (apb_pready),
    .pslverr     (apb_pslverr),
    .request_n   (request_n),
    .hold_write  (hold_write),
    .hold_addr   (hold_addr),
    .hold_wdata  (hold_wdata),
    .core_ack    (core_ack),
    .core_idle   (core_idle),
    .core_reset  (core_reset),
    .core_rdata  (core_rdata),
    .core_error  (core_error)
  );

  swf_apb_bridge u_apb_bridge (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (test_enable),
    .request_n   (request_n),
    .hold_write  (hold_write),
    .hold_addr   (hold_addr),
    .hold_wdata  (hold_wdata),
    .ack         (core_ack),
    .idle        (core_idle),
    .in_reset    (core_reset),
    .rdata       (core_rdata),
    .error       (core_error),
    .reg_req     (bridge_reg_req),
    .reg_write   (bridge_reg_write),
    .reg_addr    (bridge_reg_addr),
    .reg_wdata   (bridge_reg_wdata),
    .reg_done    (bridge_reg_done),
    .reg_rdata   (reg_rdata),
    .reg_error   (reg_error)
  );

endmodule
