module swf_egress_queue
  import swf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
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

      head_next[q] = head[q];
      if (front_here[q]) begin
        head_next[q] = front_slot;
      end else if (pop_here[q] & ~single[q]) begin
        head_next[q] = link[head[q]];
      end else if ((pop_here[q] | ~nonempty[q]) & back_here[q]) begin
        head_next[q] = back_slot;
      end

      tail_next[q] = tail[q];
      if (back_here[q]) begin
        tail_next[q] = back_slot;
      end else if (front_here[q] & ~nonempty[q]) begin
        tail_next[q] = front_slot;
      end
    end
  end

  // a pushed slot is in no list, and a tail is in one, so the two link writes never meet
  assign front_link = nonempty[front_prio] ? head[front_prio] : back_slot;
  assign back_write = back_valid & nonempty[back_prio] & ~(pop_here[back_prio] & single[back_prio]);
  assign back_at = tail[back_prio];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nonempty <= '0;
      for (int q = 0; q < PRIOS; q++) begin
        head[q] <= '0;
        tail[q] <= '0;
      end
    end else begin
      nonempty <= nonempty_next;
      for (int q = 0; q < PRIOS; q++) begin
        head[q] <= head_next[q];
        tail[q] <= tail_next[q];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < SLOTS; s++) begin
        link[s] <= '0;
      end
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (front_valid && front_slot == SLOT_BITS'(s)) begin
          link[s] <= front_link;
        end else if (back_write && back_at == SLOT_BITS'(s)) begin
          link[s] <= back_slot;
        end
      end
    end
  end

endmodule
