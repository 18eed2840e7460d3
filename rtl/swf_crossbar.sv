module swf_crossbar
  import swf_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_enable,

  input  logic [DESTS-1:0]            in_valid,
  input  logic [DESTS-1:0][2:0]       in_dest,
  input  logic [DESTS-1:0]            in_sop,
  input  logic [DESTS-1:0]            in_eop,
  input  logic [DESTS-1:0]            in_abort,
  input  logic [DESTS-1:0][3:0]       in_mod,
  input  logic [DESTS-1:0][127:0]     in_data,

  output logic [DESTS-1:0]            word_valid,
  output logic [DESTS-1:0]            word_sop,
  output logic [DESTS-1:0]            word_eop,

  output logic [DESTS-1:0]            out_valid,
  output logic [DESTS-1:0]            out_sop,
  output logic [DESTS-1:0]            out_eop,
  output logic [DESTS-1:0]            out_abort,
  output logic [DESTS-1:0][3:0]       out_mod,
  output logic [DESTS-1:0][127:0]     out_data,
  output logic [2:0]                  maint_src
);

  logic [DESTS-1:0]                   src_valid;
  logic [DESTS-1:0][2:0]              src_dest;
  logic [DESTS-1:0]                   src_sop;
  logic [DESTS-1:0]                   src_eop;
  logic [DESTS-1:0]                   src_abort;
  logic [DESTS-1:0][3:0]              src_mod;
  logic [DESTS-1:0][127:0]            src_data;
  logic [DESTS-1:0][DESTS-1:0]        select;
  logic [DESTS-1:0]                   dest_hit;
  logic [2:0]                         next_maint_src;
  logic [DESTS-1:0]                   next_sop;
  logic [DESTS-1:0]                   next_eop;
  logic [DESTS-1:0]                   next_abort;
  logic [DESTS-1:0][3:0]              next_mod;
  logic [DESTS-1:0][127:0]            next_data;

  // input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      src_valid <= '0;
      src_dest <= '0;
      src_sop <= '0;
      src_eop <= '0;
      src_abort <= '0;
      src_mod <= '0;
    end else begin
      src_valid <= in_valid;
      src_dest <= in_dest;
      src_sop <= in_sop;
      src_eop <= in_eop;
      src_abort <= in_abort;
      src_mod <= in_mod;
    end
  end

  for (genvar s = 0; s < DESTS; s++) begin : g_in
    logic input_data_clk;

    swf_clock_gate input_data_gate (
      .clk         (clk),
      .enable      (in_valid[s]),
      .test_enable (test_enable),
      .gated_clk   (input_data_clk)
    );

    logic [127:0] data_q;

    always_ff @(posedge input_data_clk) begin
      data_q <= in_data[s];
    end

    assign src_data[s] = data_q;
  end

  assign word_valid = src_valid;
  assign word_sop = src_sop;
  assign word_eop = src_eop;

  // selection by destination tag
  always_comb begin
    for (int d = 0; d < DESTS; d++) begin
      for (int s = 0; s < DESTS; s++) begin
        select[d][s] = src_valid[s] && src_dest[s] == 3'(d);
      end
    end
  end

  always_comb begin
    for (int d = 0; d < DESTS; d++) begin
      dest_hit[d] = |select[d];
      next_sop[d] = 1'b0;
      next_eop[d] = 1'b0;
      next_abort[d] = 1'b0;
      next_mod[d] = '0;
      next_data[d] = '0;
      for (int s = 0; s < DESTS; s++) begin
        next_sop[d] = next_sop[d] | (select[d][s] & src_sop[s]);
        next_eop[d] = next_eop[d] | (select[d][s] & src_eop[s]);
        next_abort[d] = next_abort[d] | (select[d][s] & src_abort[s]);
        next_mod[d] = next_mod[d] | ({4{select[d][s]}} & src_mod[s]);
        next_data[d] = next_data[d] | ({128{select[d][s]}} & src_data[s]);
      end
    end
  end

  // source of the responder's word, for the port of its response
  always_comb begin
    next_maint_src = '0;
    for (int s = 0; s < DESTS; s++) begin
      next_maint_src = next_maint_src | ({3{select[MAINT][s]}} & 3'(s));
    end
  end

  // output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= '0;
      out_sop <= '0;
      out_eop <= '0;
      out_abort <= '0;
      out_mod <= '0;
      maint_src <= '0;
    end else begin
      out_valid <= dest_hit;
      out_sop <= next_sop;
      out_eop <= next_eop;
      out_abort <= next_abort;
      out_mod <= next_mod;
      maint_src <= next_maint_src;
    end
  end

  for (genvar d = 0; d < DESTS; d++) begin : g_out
    logic output_data_clk;

    swf_clock_gate output_data_gate (
      .clk         (clk),
      .enable      (dest_hit[d]),
      .test_enable (test_enable),
      .gated_clk   (output_data_clk)
    );

    logic [127:0] data_q;

    always_ff @(posedge output_data_clk) begin
      data_q <= next_data[d];
    end

    assign out_data[d] = data_q;
  end

  // one source per destination and cycle
  for (genvar d = 0; d < DESTS; d++) begin : g_check
    for (genvar a = 0; a < DESTS; a++) begin : g_first
      for (genvar b = a + 1; b < DESTS; b++) begin : g_second
        always_ff @(posedge clk) begin
          if (rst_n) begin
            assert (!(select[d][a] && select[d][b]));
          end
        end
      end
    end
  end

endmodule
