package sram_upset_pkg;

  // every instance of a model applies these masks, in order, to the next words written into it. a new round
  // starts each instance from the first mask again.
  logic [47:0] queue_flips [$];
  logic [47:0] fifo_flips [$];
  int round = 0;

  // masks applied, summed over the instances
  int queue_applied = 0;
  int fifo_high_applied = 0;
  int fifo_low_applied = 0;

  // words written under a mask of more than one bit, as they were before the flip. for a request word only
  // its lower 32 bits are kept, which hold the id, line and last fields that tell the request apart.
  logic [47:0] queue_dropped [$];
  logic [31:0] fifo_dropped [$];

  function automatic void arm(logic [47:0] queue [$], logic [47:0] fifo [$]);
    queue_flips = queue;
    fifo_flips = fifo;
    queue_applied = 0;
    fifo_high_applied = 0;
    fifo_low_applied = 0;
    queue_dropped.delete();
    fifo_dropped.delete();
    round++;
  endfunction

  function automatic void disarm();
    queue_flips.delete();
    fifo_flips.delete();
    round++;
  endfunction

endpackage
