module swf_arbiter_pace
  import swf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  grant,
  input  logic                  grant_cut,
  input  logic [WORD_BITS-1:0]  grant_words,
  input  logic                  release_hold,
  input  logic [WORD_BITS-1:0]  release_words,
  output logic                  hold,
  output logic                  free
);

  logic [WORD_BITS:0] count;
  logic [WORD_BITS:0] count_next;
  logic               hold_next;

  always_comb begin
    hold_next = hold;
    count_next = count;
    if (grant) begin
      hold_next = grant_cut;
      count_next = '0;
      if (!grant_cut && grant_words > 5'd1) begin
        count_next = {grant_words, 1'b0} - 6'd2;
      end
    end else if (hold && release_hold) begin
      hold_next = 1'b0;
      count_next = '0;
      if (release_words > 5'd6) begin
        count_next = {1'b0, release_words} - 6'd6;
      end
    end else if (count != '0) begin
      count_next = count - 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      hold <= 1'b0;
      free <= 1'b1;
    end else begin
      count <= count_next;
      hold <= hold_next;
      free <= count_next == '0 && !hold_next;
    end
  end

endmodule
