module swf_apb_slave (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        test_enable,

  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [15:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  output logic        request_n,
  output logic        hold_write,
  output logic [15:0] hold_addr,
  output logic [31:0] hold_wdata,
  input  logic        core_ack,
  input  logic        core_idle,
  input  logic        core_reset,
  input  logic [31:0] core_rdata,
  input  logic        core_error
);

  logic ack_seen;
  logic idle_seen;
  logic reset_seen;
  logic open;
  logic hold_load;
  logic hold_clk;

  swf_sync u_sync_ack (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (core_ack),
    .q     (ack_seen)
  );

  swf_sync u_sync_idle (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (core_idle),
    .q     (idle_seen)
  );

  // reads as a running core after presetn, which an open access corrects within two cycles
  swf_sync u_sync_reset (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (core_reset),
    .q     (reset_seen)
  );

  assign open = !request_n;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      request_n <= 1'b1;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
      if (open) begin
        if (reset_seen) begin
          request_n <= 1'b1;
          pready <= 1'b1;
          pslverr <= 1'b1;
        end else if (ack_seen) begin
          request_n <= 1'b1;
          pready <= 1'b1;
          pslverr <= core_error;
          prdata <= core_error ? 32'd0 : core_rdata;
        end
      end else if (psel && penable && !pready) begin
        // a core in reset is answered at once
        if (reset_seen) begin
          pready <= 1'b1;
          pslverr <= 1'b1;
        end else if (idle_seen && !ack_seen) begin
          request_n <= 1'b0;
        end
      end
    end
  end

  // the core's result must hold still from the first pclk edge that samples its acknowledge until the request
  // closes, because prdata and pslverr load it without a synchronizer
  logic        ack_sampled;
  logic [31:0] rdata_sampled;
  logic        error_sampled;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      ack_sampled <= 1'b0;
      rdata_sampled <= '0;
      error_sampled <= 1'b0;
    end else begin
      if (open && ack_sampled) begin
        assert (core_rdata == rdata_sampled && core_error == error_sampled);
      end
      if (!open) begin
        ack_sampled <= 1'b0;
      end else if (core_ack && !ack_sampled) begin
        ack_sampled <= 1'b1;
        rdata_sampled <= core_rdata;
        error_sampled <= core_error;
      end
    end
  end

  // held for the core while the request is open
  assign hold_load = !open && psel && penable && !pready && !reset_seen && idle_seen && !ack_seen;

  swf_clock_gate hold_gate (
    .clk         (pclk),
    .enable      (hold_load),
    .test_enable (test_enable),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_write <= pwrite;
    hold_addr <= paddr;
    hold_wdata <= pwdata;
  end

endmodule
