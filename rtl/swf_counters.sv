module swf_counters
  import swf_pkg::*;
#(
  parameter int COUNTERS = PORTS * EVENTS + 3
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            test_enable,
  input  logic [PORTS-1:0][EVENTS-1:0]    port_event,
  input  logic [2:0]                      maint_event,
  input  logic                            clear,
  output logic [COUNTERS-1:0][31:0]       count
);

  logic [PORTS-1:0][EVENTS-1:0] port_event_q;
  logic [COUNTERS-1:0]          event_bit;

  // event input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_event_q <= '0;
    end else begin
      port_event_q <= port_event;
    end
  end

  assign event_bit = {maint_event, port_event_q};

  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
    logic counter_clk;

    swf_clock_gate counter_gate (
      .clk         (clk),
      .enable      (event_bit[k] || clear),
      .test_enable (test_enable),
      .gated_clk   (counter_clk)
    );

    logic [31:0] value;

    // the clear wins over an event of the same cycle
    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else if (clear) begin
        value <= '0;
      end else begin
        value <= value + 1'b1;
      end
    end

    assign count[k] = value;
  end

endmodule
