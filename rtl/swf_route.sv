module swf_route
  import swf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,

  input  logic                 lookup,
  input  logic [7:0]           lookup_id,
  input  logic [SLOT_BITS-1:0] lookup_slot,
  input  logic [1:0]           lookup_prio,
  input  logic                 lookup_local,
  input  logic                 lookup_drop,

  input  logic                 cancel,
  input  logic [SLOT_BITS-1:0] cancel_slot,

  input  logic                 cfg_req,
  input  logic                 cfg_write,
  input  logic [7:0]           cfg_addr,
  input  logic [15:0]          cfg_wdata,
  output logic                 cfg_ack,
  output logic [15:0]          cfg_rdata,
  output logic                 cfg_swept,

  output logic                 hold_next,

  output logic [SLOT_BITS-1:0] ahead_slot,
  output logic                 result_valid,
  output logic [SLOT_BITS-1:0] result_slot,
  output logic [1:0]           result_prio,
  output logic                 result_local,
  output logic                 result_drop,
  output logic                 result_cancel,
  output logic [3:0]           result_port
);

  // sweep after reset
  logic       sweeping;
  logic [7:0] sweep_address;
  logic       sweep_done;

  assign sweep_done = sweeping & (sweep_address == 8'hFF);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweeping <= 1'b1;
      cfg_swept <= 1'b0;
    end else if (sweep_done) begin
      sweeping <= 1'b0;
      cfg_swept <= 1'b1;
    end
  end

  logic sweep_clk;

  swf_clock_gate sweep_gate (
    .clk         (clk),
    .enable      (sweeping),
    .test_enable (test_enable),
    .gated_clk   (sweep_clk)
  );

  always_ff @(posedge sweep_clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_address <= 8'd0;
    end else begin
      sweep_address <= sweep_address + 8'd1;
    end
  end

  // table access, chosen a cycle ahead so that rx_ready can drop for it
  logic serve;
  logic serve_next;
  logic busy;

  assign serve_next = cfg_req & ~busy & cfg_swept;
  assign hold_next = (sweeping & ~sweep_done) | serve_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      serve <= 1'b0;
      busy <= 1'b0;
    end else begin
      serve <= serve_next;
      busy <= serve_next | (busy & cfg_req);
    end
  end

  // a header lookup that meets a table access waits one cycle
  logic                 slip_valid;
  logic [7:0]           slip_id;
  logic [SLOT_BITS-1:0] slip_slot;
  logic [1:0]           slip_prio;
  logic                 slip_local;
  logic                 slip_drop;
  logic                 slip_cancel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slip_valid <= 1'b0;
    end else begin
      slip_valid <= lookup & serve;
    end
  end

  always_ff @(posedge clk) begin
    slip_id <= lookup_id;
    slip_slot <= lookup_slot;
    slip_prio <= lookup_prio;
    slip_local <= lookup_local;
    slip_drop <= lookup_drop;
    slip_cancel <= cancel & (cancel_slot == lookup_slot);
  end

  // lookup presented to the table this cycle
  logic                 present_valid;
  logic [7:0]           present_id;
  logic [SLOT_BITS-1:0] present_slot;
  logic [1:0]           present_prio;
  logic                 present_local;
  logic                 present_drop;
  logic                 present_cancel;

  always_comb begin
    if (slip_valid) begin
      present_valid = 1'b1;
      present_id = slip_id;
      present_slot = slip_slot;
      present_prio = slip_prio;
      present_local = slip_local;
      present_drop = slip_drop;
      present_cancel = slip_cancel;
    end else begin
      present_valid = lookup & ~serve;
      present_id = lookup_id;
      present_slot = lookup_slot;
      present_prio = lookup_prio;
      present_local = lookup_local;
      present_drop = lookup_drop;
      present_cancel = 1'b0;
    end
  end

  // route table
  logic        table_enable;
  logic        table_write;
  logic [7:0]  table_address;
  logic [15:0] table_wdata;
  logic [15:0] table_rdata;

  always_comb begin
    table_enable = 1'b0;
    table_write = 1'b0;
    table_address = present_id;
    table_wdata = 16'h000F;
    if (sweeping) begin
      table_enable = 1'b1;
      table_write = 1'b1;
      table_address = sweep_address;
    end else if (serve) begin
      table_enable = 1'b1;
      table_write = cfg_write;
      table_address = cfg_addr;
      table_wdata = cfg_wdata;
    end else if (present_valid & ~present_local & ~present_drop) begin
      table_enable = 1'b1;
    end
  end

  swf_sram_256x16 route_table (
    .clk        (clk),
    .enable     (table_enable),
    .write      (table_write),
    .address    (table_address),
    .write_data (table_wdata),
    .read_data  (table_rdata)
  );

  // capture at the macro pins
  logic [15:0] entry;

  always_ff @(posedge clk) begin
    entry <= table_rdata;
  end

  // tag pipeline beside the table
  logic                 stage_valid;
  logic [SLOT_BITS-1:0] stage_slot;
  logic [1:0]           stage_prio;
  logic                 stage_local;
  logic                 stage_drop;
  logic                 stage_cancel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      stage_valid <= present_valid;
      result_valid <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_slot <= present_slot;
    stage_prio <= present_prio;
    stage_local <= present_local;
    stage_drop <= present_drop;
    stage_cancel <= present_cancel | (cancel & (cancel_slot == present_slot));
    result_slot <= stage_slot;
    result_prio <= stage_prio;
    result_local <= stage_local;
    result_drop <= stage_drop;
    result_cancel <= stage_cancel | (cancel & (cancel_slot == stage_slot));
  end

  assign result_port = entry[3:0];
  assign ahead_slot = stage_slot;

  // table access acknowledge
  logic ack_stage;
  logic ack_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_stage <= 1'b0;
      ack_data <= 1'b0;
      cfg_ack <= 1'b0;
    end else begin
      ack_stage <= serve;
      ack_data <= ack_stage;
      cfg_ack <= ack_data;
    end
  end

  logic cfg_rdata_clk;

  swf_clock_gate cfg_rdata_gate (
    .clk         (clk),
    .enable      (ack_data),
    .test_enable (test_enable),
    .gated_clk   (cfg_rdata_clk)
  );

  always_ff @(posedge cfg_rdata_clk) begin
    cfg_rdata <= entry;
  end

endmodule
