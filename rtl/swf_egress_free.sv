module swf_egress_free
  import swf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 allocate,
  input  logic                 release_valid,
  input  logic [SLOT_BITS-1:0] release_slot,
  output logic [SLOT_BITS-1:0] alloc_slot,
  output logic                 credit,
  output logic                 all_free
);

  localparam int GROUPS = (SLOTS + 3) / 4;

  logic [SLOTS-1:0]     free;
  logic [SLOTS-1:0]     free_next;
  logic                 freeing;
  logic [SLOT_BITS-1:0] freeing_slot;
  logic [4*GROUPS-1:0]  padded;
  logic [GROUPS-1:0]    group_any;
  logic [1:0]           group_first [GROUPS];
  logic [2:0]           first_group;
  logic [SLOT_BITS-1:0] first_slot;

  // slot bitmap
  always_comb begin
    free_next = free;
    if (allocate) begin
      free_next[alloc_slot] = 1'b0;
    end
    if (freeing) begin
      free_next[freeing_slot] = 1'b1;
    end
  end

  // lowest free slot, in groups of four
  assign padded = {{(4 * GROUPS - SLOTS){1'b0}}, free_next};

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |padded[4*g +: 4];
      if (padded[4*g]) begin
        group_first[g] = 2'd0;
      end else if (padded[4*g + 1]) begin
        group_first[g] = 2'd1;
      end else if (padded[4*g + 2]) begin
        group_first[g] = 2'd2;
      end else begin
        group_first[g] = 2'd3;
      end
    end
  end

  always_comb begin
    first_group = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_any[g]) begin
        first_group = 3'(g);
      end
    end
  end

  assign first_slot = {first_group, group_first[first_group]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free <= '1;
      alloc_slot <= '0;
      freeing <= 1'b0;
      freeing_slot <= '0;
    end else begin
      free <= free_next;
      alloc_slot <= first_slot;
      freeing <= release_valid;
      freeing_slot <= release_slot;
    end
  end

  assign credit = freeing;
  assign all_free = &free;

endmodule
