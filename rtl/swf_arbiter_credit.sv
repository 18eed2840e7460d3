module swf_arbiter_credit
  import swf_pkg::*;
#(
  parameter int INIT = SLOTS,
  parameter bit RESERVED = 1'b1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  taken,
  input  logic                  returned,
  input  logic [2:0][4:0]       reserve,
  output logic [PRIOS-1:0]      room,
  output logic [PRIOS-1:0]      room_next
);

  logic [SLOT_BITS-1:0] credit;
  logic [SLOT_BITS-1:0] credit_next;

  always_comb begin
    credit_next = credit;
    if (taken && !returned) begin
      credit_next = credit - 1'b1;
    end else if (returned && !taken) begin
      credit_next = credit + 1'b1;
    end
  end

  // reserve[0] is R3, reserve[1] R2, reserve[2] R1
  always_comb begin
    if (RESERVED) begin
      room_next[0] = credit_next > reserve[2];
      room_next[1] = credit_next > reserve[1];
      room_next[2] = credit_next > reserve[0];
      room_next[3] = credit_next != '0;
    end else begin
      room_next = {PRIOS{credit_next != '0}};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit <= SLOT_BITS'(INIT);
      room <= '1;
    end else begin
      credit <= credit_next;
      room <= room_next;
    end
  end

endmodule
