module swf_ingress_slots
  import swf_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                test_mode,
  input  logic                                scan_en,

  input  logic                                alloc,
  input  logic                                alloc_last,
  input  logic [3:0]                          alloc_mod,
  output logic [4:0]                          free_count,
  output logic [SLOT_BITS-1:0]                free_slot,
  output logic [8:0]                          free_base,

  input  logic                                close,
  input  logic [SLOT_BITS-1:0]                close_slot,
  input  logic [WORD_BITS-1:0]                close_words,
  input  logic [3:0]                          close_mod,
  input  logic                                close_aborted,

  input  logic                                done_a,
  input  logic [SLOT_BITS-1:0]                done_a_slot,
  input  logic                                done_b,
  input  logic [SLOT_BITS-1:0]                done_b_slot,

  input  logic                                discard_a,
  input  logic [SLOT_BITS-1:0]                discard_a_slot,
  input  logic                                discard_b,
  input  logic [SLOT_BITS-1:0]                discard_b_slot,

  input  logic                                release_valid,
  input  logic [SLOT_BITS-1:0]                release_slot,

  output logic [SLOTS-1:0]                    complete,
  output logic [SLOTS-1:0][WORD_BITS-1:0]     words,
  output logic [SLOTS-1:0][3:0]               mod,
  output logic [SLOTS-1:0]                    aborted
);

  function automatic logic [SLOTS-1:0] lowest(input logic [SLOTS-1:0] bits);
    lowest = bits & (~bits + SLOTS'(1));
  endfunction

  function automatic logic [SLOT_BITS-1:0] encode(input logic [SLOTS-1:0] onehot);
    encode = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (onehot[i]) begin
        encode = encode | SLOT_BITS'(i);
      end
    end
  endfunction

  function automatic logic [8:0] encode_base(input logic [SLOTS-1:0] onehot);
    encode_base = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (onehot[i]) begin
        encode_base = encode_base | 9'(i * SLOT_WORDS);
      end
    end
  endfunction

  function automatic logic [SLOTS-1:0] decode(input logic valid, input logic [SLOT_BITS-1:0] slot);
    decode = '0;
    for (int i = 0; i < SLOTS; i++) begin
      decode[i] = valid & (slot == SLOT_BITS'(i));
    end
  endfunction

  logic [SLOTS-1:0] used;
  logic [SLOTS-1:0] discard;
  logic [SLOTS-1:0] free_onehot;
  logic [SLOTS-1:0] alloc_onehot;
  logic [SLOTS-1:0] close_onehot;
  logic [SLOTS-1:0] done_onehot;
  logic [SLOTS-1:0] discard_onehot;
  logic [SLOTS-1:0] release_onehot;
  logic [SLOTS-1:0] drain_onehot;
  logic [SLOTS-1:0] released;

  assign alloc_onehot = alloc ? free_onehot : '0;
  assign close_onehot = decode(close, close_slot);
  assign done_onehot = decode(done_a, done_a_slot) | decode(done_b, done_b_slot);
  assign discard_onehot = decode(discard_a, discard_a_slot) | decode(discard_b, discard_b_slot);
  assign release_onehot = decode(release_valid, release_slot);

  // one discarded slot is drained per cycle
  assign drain_onehot = lowest(used & complete & discard);
  assign released = release_onehot | drain_onehot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used <= '0;
      complete <= '0;
      discard <= '0;
    end else begin
      used <= (used & ~released) | alloc_onehot;
      complete <= (complete & ~alloc_onehot) | done_onehot;
      discard <= (discard & ~alloc_onehot) | discard_onehot;
    end
  end

  // the next free slot is chosen a cycle ahead, skipping the one taken now
  logic [SLOTS-1:0] next_taken;
  logic [SLOTS-1:0] next_kept;
  logic [SLOTS-1:0] next_onehot;
  logic [1:0]       released_count;
  logic [1:0]       released_last;

  assign next_taken = lowest(~used & ~free_onehot);
  assign next_kept = lowest(~used);
  assign next_onehot = alloc ? next_taken : next_kept;
  assign released_count = {1'b0, |release_onehot} + {1'b0, |drain_onehot};

  // a released slot enters the count one cycle after the bitmap, as the allocator sees it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_onehot <= SLOTS'(1);
      free_slot <= '0;
      free_base <= '0;
      free_count <= 5'(SLOTS);
      released_last <= 2'd0;
    end else begin
      free_onehot <= next_onehot;
      free_slot <= encode(next_onehot);
      free_base <= encode_base(next_onehot);
      free_count <= free_count - {4'd0, alloc} + {3'd0, released_last};
      released_last <= released_count;
    end
  end

  // descriptors
  logic [SLOTS-1:0] descriptor_clk;

  for (genvar s = 0; s < SLOTS; s++) begin : g_descriptor
    logic load;

    assign load = (alloc_onehot[s] & alloc_last) | close_onehot[s];

    swf_clock_gate gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (test_mode | scan_en),
      .gated_clk   (descriptor_clk[s])
    );

    logic [WORD_BITS-1:0] slot_words;
    logic [3:0]           slot_mod;
    logic                 slot_aborted;

    always_ff @(posedge descriptor_clk[s]) begin
      if (close_onehot[s]) begin
        slot_words <= close_words;
        slot_mod <= close_mod;
        slot_aborted <= close_aborted;
      end else begin
        slot_words <= WORD_BITS'(1);
        slot_mod <= alloc_mod;
        slot_aborted <= 1'b0;
      end
    end

    assign words[s] = slot_words;
    assign mod[s] = slot_mod;
    assign aborted[s] = slot_aborted;
  end

endmodule
