module swf_reset_sync #(
  parameter int STAGES = 3,
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  output logic [COPIES-1:0] rst_n_out
);

  logic synced;
  logic stage_clear_n;
  logic last_input;

  swf_sync u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (synced)
  );

  // the pipeline is cleared through the test mux so that scan controls it
  assign stage_clear_n = test_mode ? rst_n : synced;

  generate
    if (STAGES > 1) begin : g_early
      logic [STAGES-2:0] early;

      always_ff @(posedge clk or negedge stage_clear_n) begin
        if (!stage_clear_n) begin
          early <= '0;
        end else begin
          early[0] <= synced;
          for (int i = 1; i < STAGES - 1; i++) begin
            early[i] <= early[i-1];
          end
        end
      end

      assign last_input = early[STAGES-2];
    end else begin : g_no_early
      assign last_input = synced;
    end

    if (STAGES > 0) begin : g_last
      logic [COPIES-1:0] last;

      // last stage, one flip-flop for each reset destination
      always_ff @(posedge clk or negedge stage_clear_n) begin
        if (!stage_clear_n) begin
          last <= '0;
        end else begin
          last <= {COPIES{last_input}};
        end
      end

      assign rst_n_out = test_mode ? {COPIES{rst_n}} : last;
    end else begin : g_direct
      assign rst_n_out = {COPIES{stage_clear_n}};
    end
  endgenerate

endmodule
