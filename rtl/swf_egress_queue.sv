module swf_egress_queue
  import swf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,
  input  logic                 pop,
  input  logic                 front_valid,
  input  logic [SLOT_BITS-1:0] front_slot,
  input  logic [1:0]           front_prio,
  input  logic                 back_valid,
  input  logic [SLOT_BITS-1:0] back_slot,
  input  logic [1:0]           back_prio,
  output logic                 any,
  output logic [SLOT_BITS-1:0] pop_slot
);

  logic [PRIOS-1:0]     nonempty;
  logic [SLOT_BITS-1:0] head [PRIOS];
  logic [SLOT_BITS-1:0] tail [PRIOS];
  logic [SLOT_BITS-1:0] link [SLOTS];
  logic [1:0]           top;

  logic [PRIOS-1:0]     pop_here;
  logic [PRIOS-1:0]     front_here;
  logic [PRIOS-1:0]     back_here;
  logic [PRIOS-1:0]     single;
  logic [PRIOS-1:0]     nonempty_next;
  logic [PRIOS-1:0]     head_load;
  logic [PRIOS-1:0]     tail_load;
  logic [SLOT_BITS-1:0] head_next [PRIOS];
  logic [SLOT_BITS-1:0] tail_next [PRIOS];
  logic [SLOT_BITS-1:0] front_link;
  logic                 back_write;
  logic [SLOT_BITS-1:0] back_at;

  // highest priority with a waiting packet
  always_comb begin
    top = '0;
    for (int p = 0; p < PRIOS; p++) begin
      if (nonempty[p]) begin
        top = 2'(p);
      end
    end
  end

  assign any = |nonempty;
  assign pop_slot = head[top];

  // one list per priority: a pop or a push at the front, and a push at the back
  always_comb begin
    for (int q = 0; q < PRIOS; q++) begin
      pop_here[q] = pop & (top == 2'(q));
      front_here[q] = front_valid & (front_prio == 2'(q));
      back_here[q] = back_valid & (back_prio == 2'(q));
      single[q] = nonempty[q] & (head[q] == tail[q]);
      nonempty_next[q] = front_here[q] | back_here[q] | (nonempty[q] & ~(pop_here[q] & single[q]));

      head_load[q] = front_here[q] | (pop_here[q] & ~single[q]) | ((pop_here[q] | ~nonempty[q]) & back_here[q]);
      if (front_here[q]) begin
        head_next[q] = front_slot;
      end else if (pop_here[q] & ~single[q]) begin
        head_next[q] = link[head[q]];
      end else begin
        head_next[q] = back_slot;
      end

      tail_load[q] = back_here[q] | (front_here[q] & ~nonempty[q]);
      tail_next[q] = back_here[q] ? back_slot : front_slot;
    end
  end

  // a pushed slot is in no list, and a tail is in one, so the two link writes never meet
  assign front_link = nonempty[front_prio] ? head[front_prio] : back_slot;
  assign back_write = back_valid & nonempty[back_prio] & ~(pop_here[back_prio] & single[back_prio]);
  assign back_at = tail[back_prio];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nonempty <= '0;
    end else begin
      nonempty <= nonempty_next;
    end
  end

  // head and tail of each list
  for (genvar q = 0; q < PRIOS; q++) begin : g_list
    logic                 head_clk;
    logic                 tail_clk;
    logic [SLOT_BITS-1:0] head_value;
    logic [SLOT_BITS-1:0] tail_value;

    swf_clock_gate head_gate (
      .clk         (clk),
      .enable      (head_load[q]),
      .test_enable (test_enable),
      .gated_clk   (head_clk)
    );

    swf_clock_gate tail_gate (
      .clk         (clk),
      .enable      (tail_load[q]),
      .test_enable (test_enable),
      .gated_clk   (tail_clk)
    );

    always_ff @(posedge head_clk or negedge rst_n) begin
      if (!rst_n) begin
        head_value <= '0;
      end else begin
        head_value <= head_next[q];
      end
    end

    always_ff @(posedge tail_clk or negedge rst_n) begin
      if (!rst_n) begin
        tail_value <= '0;
      end else begin
        tail_value <= tail_next[q];
      end
    end

    assign head[q] = head_value;
    assign tail[q] = tail_value;
  end

  // links, one clock gate per slot
  for (genvar s = 0; s < SLOTS; s++) begin : g_link
    logic                 front_write;
    logic                 link_clk;
    logic [SLOT_BITS-1:0] stored;

    assign front_write = front_valid & (front_slot == SLOT_BITS'(s));

    swf_clock_gate link_gate (
      .clk         (clk),
      .enable      (front_write | (back_write & (back_at == SLOT_BITS'(s)))),
      .test_enable (test_enable),
      .gated_clk   (link_clk)
    );

    always_ff @(posedge link_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= front_write ? front_link : back_slot;
      end
    end

    assign link[s] = stored;
  end

endmodule
