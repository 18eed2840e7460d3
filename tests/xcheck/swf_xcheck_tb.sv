`timescale 1ns / 1ps

module swf_xcheck_tb;

  localparam int CYCLES = 600;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n;
  logic presetn;

  always #4.3475 clk = ~clk;

  // pclk edges kept apart from clk
  initial begin
    #3.31;
    forever #12.5 pclk = ~pclk;
  end

  // dut
  logic [3:0][127:0] rx_data;
  logic [3:0][127:0] rx_word;
  logic [3:0][127:0] rx_noise;
  logic [3:0]        rx_valid;
  logic [3:0]        rx_sop;
  logic [3:0]        rx_eop;
  logic [3:0][3:0]   rx_mod;
  logic [3:0]        rx_abort;
  wire  [3:0]        rx_ready;
  wire  [3:0]        rx_retry;
  logic [3:0]        rx_restart;

  wire  [3:0][127:0] tx_data;
  wire  [3:0]        tx_valid;
  logic [3:0]        tx_ready;
  wire  [3:0]        tx_sop;
  wire  [3:0]        tx_eop;
  wire  [3:0][3:0]   tx_mod;
  wire  [3:0]        tx_abort;
  logic [3:0]        tx_ack;
  logic [3:0][4:0]   tx_ack_id;
  logic [3:0]        tx_retry;
  logic [3:0][4:0]   tx_retry_id;

  logic [15:0]       apb_paddr;
  logic              apb_psel;
  logic              apb_penable;
  logic              apb_pwrite;
  logic [31:0]       apb_pwdata;
  wire  [31:0]       apb_prdata;
  wire               apb_pready;
  wire               apb_pslverr;

  // idle words are random but known
  for (genvar n = 0; n < 4; n++) begin : g_rx
    assign rx_data[n] = rx_valid[n] ? rx_word[n] : rx_noise[n];
  end

  always @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      rx_noise[n] <= {$urandom, $urandom, $urandom, $urandom};
    end
  end

  swf_top dut (
    .clk          (clk),
    .pclk         (pclk),
    .rst_n        (rst_n),
    .presetn      (presetn),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      ('0),
    .scan_out     (),
    .rx0_data     (rx_data[0]),
    .rx0_valid    (rx_valid[0]),
    .rx0_ready    (rx_ready[0]),
    .rx0_sop      (rx_sop[0]),
    .rx0_eop      (rx_eop[0]),
    .rx0_mod      (rx_mod[0]),
    .rx0_abort    (rx_abort[0]),
    .rx0_retry    (rx_retry[0]),
    .rx0_restart  (rx_restart[0]),
    .tx0_data     (tx_data[0]),
    .tx0_valid    (tx_valid[0]),
    .tx0_ready    (tx_ready[0]),
    .tx0_sop      (tx_sop[0]),
    .tx0_eop      (tx_eop[0]),
    .tx0_mod      (tx_mod[0]),
    .tx0_abort    (tx_abort[0]),
    .tx0_ack      (tx_ack[0]),
    .tx0_ack_id   (tx_ack_id[0]),
    .tx0_retry    (tx_retry[0]),
    .tx0_retry_id (tx_retry_id[0]),
    .rx1_data     (rx_data[1]),
    .rx1_valid    (rx_valid[1]),
    .rx1_ready    (rx_ready[1]),
    .rx1_sop      (rx_sop[1]),
    .rx1_eop      (rx_eop[1]),
    .rx1_mod      (rx_mod[1]),
    .rx1_abort    (rx_abort[1]),
    .rx1_retry    (rx_retry[1]),
    .rx1_restart  (rx_restart[1]),
    .tx1_data     (tx_data[1]),
    .tx1_valid    (tx_valid[1]),
    .tx1_ready    (tx_ready[1]),
    .tx1_sop      (tx_sop[1]),
    .tx1_eop      (tx_eop[1]),
    .tx1_mod      (tx_mod[1]),
    .tx1_abort    (tx_abort[1]),
    .tx1_ack      (tx_ack[1]),
    .tx1_ack_id   (tx_ack_id[1]),
    .tx1_retry    (tx_retry[1]),
    .tx1_retry_id (tx_retry_id[1]),
    .rx2_data     (rx_data[2]),
    .rx2_valid    (rx_valid[2]),
    .rx2_ready    (rx_ready[2]),
    .rx2_sop      (rx_sop[2]),
    .rx2_eop      (rx_eop[2]),
    .rx2_mod      (rx_mod[2]),
    .rx2_abort    (rx_abort[2]),
    .rx2_retry    (rx_retry[2]),
    .rx2_restart  (rx_restart[2]),
    .tx2_data     (tx_data[2]),
    .tx2_valid    (tx_valid[2]),
    .tx2_ready    (tx_ready[2]),
    .tx2_sop      (tx_sop[2]),
    .tx2_eop      (tx_eop[2]),
    .tx2_mod      (tx_mod[2]),
    .tx2_abort    (tx_abort[2]),
    .tx2_ack      (tx_ack[2]),
    .tx2_ack_id   (tx_ack_id[2]),
    .tx2_retry    (tx_retry[2]),
    .tx2_retry_id (tx_retry_id[2]),
    .rx3_data     (rx_data[3]),
    .rx3_valid    (rx_valid[3]),
    .rx3_ready    (rx_ready[3]),
    .rx3_sop      (rx_sop[3]),
    .rx3_eop      (rx_eop[3]),
    .rx3_mod      (rx_mod[3]),
    .rx3_abort    (rx_abort[3]),
    .rx3_retry    (rx_retry[3]),
    .rx3_restart  (rx_restart[3]),
    .tx3_data     (tx_data[3]),
    .tx3_valid    (tx_valid[3]),
    .tx3_ready    (tx_ready[3]),
    .tx3_sop      (tx_sop[3]),
    .tx3_eop      (tx_eop[3]),
    .tx3_mod      (tx_mod[3]),
    .tx3_abort    (tx_abort[3]),
    .tx3_ack      (tx_ack[3]),
    .tx3_ack_id   (tx_ack_id[3]),
    .tx3_retry    (tx_retry[3]),
    .tx3_retry_id (tx_retry_id[3]),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr)
  );

  // first failure ends the run
  task automatic fail(input string message);
    $display("XCHECK FAIL: %s at %0.3f ns", message, $realtime);
    $fatal(1);
  endtask

  task automatic check(input string name, input logic [127:0] value);
    if ($isunknown(value)) begin
      fail($sformatf("unknown %s = %0h", name, value));
    end
  endtask

  // core outputs, checked mid-cycle from the second edge of reset on
  int core_cycles = 0;
  int tx_words = 0;

  always @(negedge clk) begin
    if (core_cycles > 0 || !rst_n) begin
      core_cycles <= core_cycles + 1;
    end
    if (core_cycles > 1) begin
      for (int n = 0; n < 4; n++) begin
        check($sformatf("rx%0d_ready", n), rx_ready[n]);
        check($sformatf("rx%0d_retry", n), rx_retry[n]);
        check($sformatf("tx%0d_valid", n), tx_valid[n]);
        check($sformatf("tx%0d_sop", n), tx_sop[n]);
        check($sformatf("tx%0d_eop", n), tx_eop[n]);
        check($sformatf("tx%0d_abort", n), tx_abort[n]);
        if (tx_valid[n]) begin
          check($sformatf("tx%0d_mod", n), tx_mod[n]);
          check($sformatf("tx%0d_data", n), tx_data[n]);
        end
      end
    end
  end

  // apb outputs, on pclk
  int apb_cycles = 0;

  always @(negedge pclk) begin
    if (apb_cycles > 0 || !presetn) begin
      apb_cycles <= apb_cycles + 1;
    end
    if (apb_cycles > 1) begin
      check("apb_pready", apb_pready);
      check("apb_pslverr", apb_pslverr);
      if (apb_pready && apb_psel) begin
        check("apb_prdata", apb_prdata);
      end
    end
  end

  // apb access with a bounded wait
  task automatic apb_access(input logic write, input logic [15:0] address,
                            input logic [31:0] wdata, output logic [31:0] rdata);
    int waited;
    @(posedge pclk);
    apb_paddr <= address;
    apb_pwrite <= write;
    apb_pwdata <= wdata;
    apb_psel <= 1'b1;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
      if (waited > 100) begin
        fail($sformatf("apb_pready stays low for address %h", address));
      end
    end while (apb_pready !== 1'b1);
    rdata = apb_prdata;
    if (apb_pslverr !== 1'b0) begin
      fail($sformatf("apb_pslverr for address %h", address));
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_read(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] rdata;
    apb_access(1'b0, address, 32'd0, rdata);
    if (rdata !== expected) begin
      fail($sformatf("read of %h gave %h, expected %h", address, rdata, expected));
    end
  endtask

  // one word offered until taken
  task automatic send(input int n, input logic [127:0] word, input logic sop, input logic eop);
    int waited;
    rx_word[n] <= word;
    rx_sop[n] <= sop;
    rx_eop[n] <= eop;
    rx_valid[n] <= 1'b1;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      if (waited > 400) begin
        fail($sformatf("rx%0d_ready stays low", n));
      end
    end while (rx_ready[n] !== 1'b1);
    rx_valid[n] <= 1'b0;
    rx_sop[n] <= 1'b0;
    rx_eop[n] <= 1'b0;
  endtask

  // packet from port 0 to port 1
  logic [1:0][127:0] packet;
  logic [31:0]       write_result;

  always @(posedge clk) begin
    if (tx_valid[1] && tx_ready[1]) begin
      if (tx_data[1] !== packet[tx_words]) begin
        fail($sformatf("tx1 word %0d is %h, expected %h", tx_words, tx_data[1], packet[tx_words]));
      end
      tx_words <= tx_words + 1;
    end
  end

  initial begin
    rst_n = 1'b0;
    presetn = 1'b0;
    rx_word = '0;
    rx_valid = '0;
    rx_sop = '0;
    rx_eop = '0;
    rx_mod = '0;
    rx_abort = '0;
    rx_restart = '0;
    tx_ready = '1;
    tx_ack = '0;
    tx_ack_id = '0;
    tx_retry = '0;
    tx_retry_id = '0;
    apb_paddr = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pwdata = '0;
    packet[0] = {8'h00, 2'd0, 2'd0, 4'd5, 8'h12, 8'h56, $urandom, $urandom, $urandom};
    packet[1] = {$urandom, $urandom, $urandom, $urandom};

    repeat (4) @(posedge pclk);
    presetn <= 1'b1;
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;

    // header in the first cycle after reset, unrouted, so dropped after the sweep
    fork
      send(2, {8'h00, 2'd0, 2'd0, 4'd5, 8'h34, 8'h56, 96'h0}, 1'b1, 1'b1);
    join_none

    repeat (270) @(posedge clk);
    apb_read(16'h0104, 32'h0000_000F);
    apb_read(16'h0848, 32'd1);

    // destID 0x12 of port 0 to port 1
    apb_access(1'b1, 16'h1048, 32'd1, write_result);
    @(posedge clk);
    send(0, packet[0], 1'b1, 1'b0);
    send(0, packet[1], 1'b0, 1'b1);

    while (core_cycles < CYCLES) begin
      @(posedge clk);
    end
    if (tx_words != 2) begin
      fail($sformatf("tx1 carried %0d words, expected 2", tx_words));
    end
    $display("XCHECK PASS: %0d clk and %0d pclk cycles without an unknown control output, %0d words on tx1",
             core_cycles - 2, apb_cycles - 2, tx_words);
    $finish;
  end

  initial begin
    #20us;
    fail("time-out");
  end

endmodule
