package swf_pkg;

  // ingress and egress slots of 18 words; 22 after trial synthesis, 20 to 28 allowed
  localparam int SLOTS = 22;
  localparam int SLOT_WORDS = 18;
  localparam int SLOT_BITS = 5;
  localparam int WORD_BITS = 5;

  // crossbar numbering
  localparam int PORTS = 4;
  localparam int DESTS = 5;
  localparam int MAINT = 4;

  localparam int PRIOS = 4;
  localparam int EVENTS = 8;
  localparam int CHAINS = 10;

endpackage
