module chunk_manager #(
  parameter BUCKET_COUNT = 32
) (
  input  wire                    clk,
  input  wire                    reset,
  input  wire                    scan_en,

  // hand-off from the partial chunk array
  input  wire                    handoff0_valid,
  input  wire                    handoff0_flush,
  input  wire [5:0]              handoff0_slot,
  input  wire [2:0]              handoff0_count,
  input  wire [77:0]             handoff0_entries,
  input  wire                    handoff1_valid,
  input  wire [5:0]              handoff1_slot,
  input  wire [77:0]             handoff1_entries,
  output reg  [3:0]              handoff_count,
  output reg                     flushed,

  // drain
  input  wire [5:0]              walk_slot,
  input  wire [5:0]              turn_slot,
  input  wire                    turn,
  input  wire                    read_request,
  output wire                    walk_has_chunk,
  output wire                    walk_last,
  output reg                     chunk_valid,
  output wire [77:0]             chunk_entries,
  output wire [2:0]              chunk_count,

  output reg  [BUCKET_COUNT-1:0] chunk_occupied,
  output reg  [10:0]             free_count,
  output reg                     pool_hold,
  output wire                    busy
);

  localparam HANDOFF_DEPTH = 8;
  localparam FREE_DEPTH = 8;
  localparam CHUNKS = 1024;
  localparam RESERVE = BUCKET_COUNT + 32;

  // hand-off queue: {flush, slot, count, entries}
  localparam ENTRY_BITS = 88;

  reg  [2:0]                         handoff_write;
  reg  [2:0]                         handoff_read;
  wire [HANDOFF_DEPTH*ENTRY_BITS-1:0] handoff_words;
  wire [HANDOFF_DEPTH-1:0]           handoff_slot_match;

  wire [ENTRY_BITS-1:0] word0 = {handoff0_flush, handoff0_slot, handoff0_count, handoff0_entries};
  wire [ENTRY_BITS-1:0] word1 = {1'b0, handoff1_slot, 3'd6, handoff1_entries};
  wire [2:0]            write_next = handoff_write + 3'd1;
  wire                  handoff_pop;

  // two writes in a cycle go to entries of opposite parity, so lane 0's word
  // is steered once to the even or the odd entries and lane 1's to the others
  wire                  odd_first = handoff_write[0];
  wire [ENTRY_BITS-1:0] even_word = (handoff0_valid && !odd_first) ? word0 : word1;
  wire [ENTRY_BITS-1:0] odd_word = (handoff0_valid && odd_first) ? word0 : word1;

  genvar e;

  generate
    for (e = 0; e < HANDOFF_DEPTH; e = e + 1) begin : handoff_entry
      wire                  gated_clk;
      reg  [ENTRY_BITS-1:0] word;
      // lane 1 takes the entry after lane 0's, or lane 0's place when alone
      wire                  at_write = handoff_write == e;
      wire                  at_next = write_next == e;
      wire                  take0 = handoff0_valid & at_write;
      wire                  take1 = handoff1_valid & (handoff0_valid ? at_next : at_write);

      clock_gate u_gate (
        .clk         (clk),
        .enable      (take0 | take1),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always @(posedge gated_clk)
        word <= e % 2 ? odd_word : even_word;

      // entries between the read and write pointers are held; a flush that
      // found the partial chunk empty brings no chunk, so it does not keep
      // the walked slot occupied
      wire [2:0] age = e - handoff_read;
      wire       held = {1'b0, age} < handoff_count;

      assign handoff_words[e*ENTRY_BITS +: ENTRY_BITS] = word;
      assign handoff_slot_match[e] = held && word[80:78] != 3'd0 && word[86:81] == walk_slot;
    end
  endgenerate

  wire [ENTRY_BITS-1:0] head_word = handoff_words[handoff_read*ENTRY_BITS +: ENTRY_BITS];
  wire                  head_flush = head_word[87];
  wire [5:0]            head_slot = head_word[86:81];
  wire [2:0]            head_count = head_word[80:78];
  wire [77:0]           head_entries = head_word[77:0];
  wire                  head_valid = handoff_count != 4'd0;
  wire                  head_empty = head_count == 3'd0;

  always @(posedge clk) begin
    if (reset) begin
      handoff_write <= 3'd0;
      handoff_read <= 3'd0;
      handoff_count <= 4'd0;
    end else begin
      handoff_write <= handoff_write + handoff0_valid + handoff1_valid;
      handoff_read <= handoff_read + handoff_pop;
      handoff_count <= handoff_count + handoff0_valid + handoff1_valid - handoff_pop;
    end
  end

  // free chunks: prefetched in flops, never used yet, or on the list in the pool
  reg  [9:0]  free_fifo [0:FREE_DEPTH-1];
  reg  [2:0]  fifo_write;
  reg  [2:0]  fifo_read;
  reg  [3:0]  fifo_count;
  reg  [10:0] fresh;
  reg  [9:0]  list_head;
  reg  [10:0] list_count;
  wire [9:0]  fifo_head = free_fifo[fifo_read];
  wire        fifo_ready = fifo_count != 4'd0;

  // heads, tails and the walked slot's copies, which load the next base's at
  // the edge of a turn of the walk, from a second read of the tables
  wire [9:0] head [0:BUCKET_COUNT-1];
  wire [9:0] tail [0:BUCKET_COUNT-1];
  reg [9:0] walk_head;
  reg [9:0] walk_tail;

  reg  [9:0] write_chunk;
  reg        write_ready;

  // macro port arbitration: drain read, list push, hand-off write, list refill
  reg        refill_pending;
  reg  [9:0] read_chunk;
  reg  [1:0] refill_macro;
  reg  [1:0] data_macro;

  // a flush that finds the walked list empty goes to the drain directly, so
  // it takes neither a pool write nor a read, and frees no chunk; the head
  // entry is copied in every cycle, off the path of the decision
  reg        direct;
  reg [77:0] direct_entries;
  reg [2:0]  direct_count;

  wire [9:0] freed_chunk = read_chunk;
  wire       freed = chunk_valid & ~direct;
  wire       free_direct = freed && fifo_count != FREE_DEPTH;
  wire       list_push = freed && fifo_count == FREE_DEPTH;

  assign walk_has_chunk = walk_head != walk_tail;

  wire read_issued = read_request & walk_has_chunk & ~chunk_valid;
  wire direct_go = read_request & ~walk_has_chunk & ~chunk_valid & head_valid & head_flush & ~head_empty;

  wire [1:0] read_macro = walk_head[1:0];
  wire [1:0] push_macro = freed_chunk[1:0];
  // a flush is always for the walked slot, whose tail is at hand
  wire [9:0] write_target = head_flush ? walk_tail : write_chunk;
  wire [1:0] write_macro = write_target[1:0];
  wire [1:0] list_macro = list_head[1:0];

  wire write_wanted = head_valid & ~head_empty & (write_ready | head_flush) & fifo_ready & ~direct_go;
  wire write_blocked = (read_issued && read_macro == write_macro) || (list_push && push_macro == write_macro);
  wire handoff_write_go = write_wanted & ~write_blocked;
  assign handoff_pop = head_valid & (head_empty | handoff_write_go | direct_go);

  // the target of the head's write is looked up from held entries only, one
  // entry ahead, so that neither the tail table nor the hand-off inputs reach
  // the macro pins
  wire       head_known = head_valid & (write_ready | head_flush);
  wire [2:0] read_next = handoff_read + 3'd1;
  wire [5:0] next_slot = handoff_words[read_next*ENTRY_BITS + 81 +: 6];
  wire [5:0] look_slot = head_known ? next_slot : head_slot;
  wire       look_held = {3'd0, head_known} < handoff_count;
  wire [9:0] look_tail = (handoff_write_go && head_slot == next_slot) ? fifo_head : tail[look_slot];

  always @(posedge clk) begin
    if (reset) begin
      write_ready <= 1'b0;
    end else if (!head_known || handoff_pop) begin
      write_chunk <= look_tail;
      write_ready <= look_held;
    end
  end

  wire refill_from_fresh = fresh != CHUNKS && fifo_count < FREE_DEPTH - 1 && !freed && !refill_pending;
  wire refill_from_list = fresh == CHUNKS && list_count != 11'd0 && fifo_count < FREE_DEPTH - 1
                          && !freed && !refill_pending && !read_issued
                          && !(handoff_write_go && write_macro == list_macro);

  // pool macros
  // a chunk on the free list is read only for its link, so a push leaves the
  // hand-off fields on the data pins
  wire [127:0] push_word = {37'd0, list_head, head_count, head_entries};
  wire [127:0] write_word = {37'd0, fifo_head, head_count, head_entries};
  wire [511:0] read_words;
  reg  [3:0]   macro_enable;
  reg  [3:0]   macro_write;
  reg  [31:0]  macro_address;
  reg  [511:0] macro_data;
  integer m;

  always @(*) begin
    for (m = 0; m < 4; m = m + 1) begin
      macro_enable[m] = 1'b0;
      macro_write[m] = 1'b0;
      macro_address[m*8 +: 8] = walk_head[9:2];
      macro_data[m*128 +: 128] = write_word;
      if (read_issued && read_macro == m) begin
        macro_enable[m] = 1'b1;
      end else if (list_push && push_macro == m) begin
        macro_enable[m] = 1'b1;
        macro_write[m] = 1'b1;
        macro_address[m*8 +: 8] = freed_chunk[9:2];
        macro_data[m*128 +: 128] = push_word;
      end else if (handoff_write_go && write_macro == m) begin
        macro_enable[m] = 1'b1;
        macro_write[m] = 1'b1;
        macro_address[m*8 +: 8] = write_target[9:2];
      end else if (refill_from_list && list_macro == m) begin
        macro_enable[m] = 1'b1;
        macro_address[m*8 +: 8] = list_head[9:2];
      end
    end
  end

  chunk_pool_ram u_pool_0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (macro_enable[0]),
    .write_enable (macro_write[0]),
    .address      (macro_address[7:0]),
    .write_data   (macro_data[127:0]),
    .read_data    (read_words[127:0])
  );

  chunk_pool_ram u_pool_1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (macro_enable[1]),
    .write_enable (macro_write[1]),
    .address      (macro_address[15:8]),
    .write_data   (macro_data[255:128]),
    .read_data    (read_words[255:128])
  );

  chunk_pool_ram u_pool_2 (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (macro_enable[2]),
    .write_enable (macro_write[2]),
    .address      (macro_address[23:16]),
    .write_data   (macro_data[383:256]),
    .read_data    (read_words[383:256])
  );

  chunk_pool_ram u_pool_3 (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (macro_enable[3]),
    .write_enable (macro_write[3]),
    .address      (macro_address[31:24]),
    .write_data   (macro_data[511:384]),
    .read_data    (read_words[511:384])
  );

  // read data, valid only in the cycle after the read
  wire [127:0] chunk_word = read_words[data_macro*128 +: 128];
  wire [127:0] refill_word = read_words[refill_macro*128 +: 128];
  wire [9:0]   chunk_link = direct ? walk_tail : chunk_word[90:81];

  assign chunk_entries = direct ? direct_entries : chunk_word[77:0];
  assign chunk_count = direct ? direct_count : chunk_word[80:78];

  always @(posedge clk) begin
    if (reset) begin
      chunk_valid <= 1'b0;
      direct <= 1'b0;
      refill_pending <= 1'b0;
    end else begin
      chunk_valid <= read_issued | direct_go;
      direct <= direct_go;
      refill_pending <= refill_from_list;
    end
  end

  always @(posedge clk) begin
    if (read_issued) begin
      read_chunk <= walk_head;
      data_macro <= read_macro;
    end
    direct_entries <= head_entries;
    direct_count <= head_count;
    if (refill_from_list)
      refill_macro <= list_macro;
  end

  // free list
  wire       fifo_push = free_direct | refill_pending | refill_from_fresh;
  wire [9:0] fifo_in = free_direct ? freed_chunk : refill_pending ? list_head : fresh[9:0];
  wire       fifo_pop = handoff_write_go;

  always @(posedge clk) begin
    if (fifo_push)
      free_fifo[fifo_write] <= fifo_in;
  end

  always @(posedge clk) begin
    if (reset) begin
      fifo_write <= 3'd0;
      fifo_read <= 3'd0;
      fifo_count <= 4'd0;
      fresh <= BUCKET_COUNT;
      list_head <= 10'd0;
      list_count <= 11'd0;
      free_count <= CHUNKS - BUCKET_COUNT;
    end else begin
      fifo_write <= fifo_write + fifo_push;
      fifo_read <= fifo_read + fifo_pop;
      fifo_count <= fifo_count + fifo_push - fifo_pop;
      if (refill_from_fresh)
        fresh <= fresh + 11'd1;
      if (list_push) begin
        list_head <= freed_chunk;
        list_count <= list_count + 11'd1;
      end else if (refill_pending) begin
        list_head <= refill_word[90:81];
        list_count <= list_count - 11'd1;
      end
      free_count <= free_count + freed - fifo_pop;
    end
  end

  // the reserve also covers the pops still to come from the hand-off queue
  always @(posedge clk) begin
    if (reset)
      pool_hold <= 1'b1;
    else
      pool_hold <= free_count <= RESERVE + handoff_count;
  end

  // lists, one clock gate for each head and each tail
  genvar list;

  generate
    for (list = 0; list < BUCKET_COUNT; list = list + 1) begin : list_entry
      localparam [9:0] FIRST_CHUNK = list;

      wire      head_clk;
      wire      tail_clk;
      reg [9:0] head_chunk;
      reg [9:0] tail_chunk;

      clock_gate u_head_gate (
        .clk         (clk),
        .enable      ((chunk_valid && walk_slot == list) || reset),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
      );

      clock_gate u_tail_gate (
        .clk         (clk),
        .enable      ((handoff_write_go && head_slot == list) || reset),
        .test_enable (scan_en),
        .gated_clk   (tail_clk)
      );

      always @(posedge head_clk)
        head_chunk <= reset ? FIRST_CHUNK : chunk_link;

      always @(posedge tail_clk)
        tail_chunk <= reset ? FIRST_CHUNK : fifo_head;

      assign head[list] = head_chunk;
      assign tail[list] = tail_chunk;
    end
  endgenerate

  // one read of each table serves the walked slot and the turn
  wire [5:0] copy_slot = turn ? turn_slot : walk_slot;

  always @(posedge clk) begin
    if (reset) begin
      walk_head <= 10'd0;
      walk_tail <= 10'd0;
    end else begin
      walk_head <= chunk_valid ? chunk_link : head[copy_slot];
      walk_tail <= (handoff_write_go && head_slot == copy_slot) ? fifo_head : tail[copy_slot];
    end
  end

  // a slot is occupied from its hand-off until its last chunk is read
  wire handoff_for_walk = (|handoff_slot_match)
                          || (handoff0_valid && handoff0_count != 3'd0 && handoff0_slot == walk_slot)
                          || (handoff1_valid && handoff1_slot == walk_slot);
  wire last_chunk_read = chunk_valid && chunk_link == walk_tail && !handoff_for_walk;

  assign walk_last = last_chunk_read;

  integer o;

  always @(posedge clk) begin
    if (reset) begin
      chunk_occupied <= {BUCKET_COUNT{1'b0}};
      flushed <= 1'b0;
    end else begin
      for (o = 0; o < BUCKET_COUNT; o = o + 1) begin
        if ((handoff0_valid && handoff0_count != 3'd0 && handoff0_slot == o) || (handoff1_valid && handoff1_slot == o))
          chunk_occupied[o] <= 1'b1;
        else if (last_chunk_read && walk_slot == o)
          chunk_occupied[o] <= 1'b0;
      end
      flushed <= handoff_pop & head_flush;
    end
  end

  assign busy = head_valid;

endmodule
