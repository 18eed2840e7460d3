module swf_apb_bridge (
  input  logic        clk,
  input  logic        rst_n,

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

  // reads as a request after reset, so a request left open across a core reset is not served
  swf_sync u_sync_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_n),
    .q     (request_high)
  );

  assign requested = !request_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_reset <= 1'b1;
      armed <= 1'b0;
      ack <= 1'b0;
      idle <= 1'b1;
      rdata <= '0;
      error <= 1'b1;
      reg_req <= 1'b0;
      reg_write <= 1'b0;
      reg_addr <= '0;
      reg_wdata <= '0;
    end else begin
      in_reset <= 1'b0;
      if (idle) begin
        if (!requested) begin
          armed <= 1'b1;
        end else if (armed) begin
          armed <= 1'b0;
          idle <= 1'b0;
          reg_req <= 1'b1;
          reg_write <= hold_write;
          reg_addr <= hold_addr;
          reg_wdata <= hold_wdata;
        end
      end else if (reg_req) begin
        if (reg_done) begin
          reg_req <= 1'b0;
          ack <= 1'b1;
          rdata <= reg_rdata;
          error <= reg_error;
        end
      end else if (!requested) begin
        ack <= 1'b0;
        idle <= 1'b1;
        armed <= 1'b1;
      end
    end
  end

endmodule
