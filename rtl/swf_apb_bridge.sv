module swf_apb_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        request_n,
  input  logic        hold_write,
  input  logic [15:0] hold_addr,
  input  logic [31:0] hold_wdata,
  output logic        ack,
  output logic        idle,
  output logic        in_reset,
  output logic [31:0] rdata,
  output logic        error,

  output logic        reg_req,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_done,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  logic request_high;
  logic requested;
  logic armed;
  logic access_start;
  logic access_done;
  logic access_clk;
  logic result_clk;

  // reads as a request after reset, so a request left open across a core reset is not served
  swf_sync u_sync_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_n),
    .q     (request_high)
  );

  assign requested = !request_high;

  assign access_start = idle && requested && armed;
  assign access_done = !idle && reg_req && reg_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_reset <= 1'b1;
      armed <= 1'b0;
      ack <= 1'b0;
      idle <= 1'b1;
      reg_req <= 1'b0;
    end else begin
      in_reset <= 1'b0;
      if (idle) begin
        if (!requested) begin
          armed <= 1'b1;
        end else if (armed) begin
          armed <= 1'b0;
          idle <= 1'b0;
          reg_req <= 1'b1;
        end
      end else if (reg_req) begin
        if (reg_done) begin
          reg_req <= 1'b0;
          ack <= 1'b1;
        end
      end else if (!requested) begin
        ack <= 1'b0;
        idle <= 1'b1;
        armed <= 1'b1;
      end
    end
  end

  // access, loaded from the held APB fields
  swf_clock_gate access_gate (
    .clk         (clk),
    .enable      (access_start),
    .test_enable (test_enable),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_write <= 1'b0;
      reg_addr <= '0;
      reg_wdata <= '0;
    end else begin
      reg_write <= hold_write;
      reg_addr <= hold_addr;
      reg_wdata <= hold_wdata;
    end
  end

  // result, read by the APB side only after ack
  swf_clock_gate result_gate (
    .clk         (clk),
    .enable      (access_done),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  // no reset, since the pclk side may be loading the result when the core reset is asserted, and a
  // core in reset is answered from the synchronized in_reset without it
  always_ff @(posedge result_clk) begin
    rdata <= reg_rdata;
    error <= reg_error;
  end

endmodule
