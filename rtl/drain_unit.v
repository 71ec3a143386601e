module drain_unit #(
  parameter BUCKET_COUNT = 32
) (
  input  wire                    clk,
  input  wire                    reset,
  input  wire [4:0]              log2_width,

  // occupancy
  input  wire [BUCKET_COUNT-1:0] partial_occupied,
  input  wire [BUCKET_COUNT-1:0] chunk_occupied,

  // enqueue unit and survivors in flight
  input  wire [1:0]              lane_valid,
  input  wire [11:0]             lane_slot,
  input  wire                    flush_now,
  output reg                     flush_request,
  input  wire                    held,
  input  wire                    held_low,
  input  wire                    held_base,

  // chunk manager
  output wire [5:0]              walk_slot,
  output wire                    turn,
  input  wire                    walk_has_chunk,
  input  wire                    walk_last,
  input  wire                    chunk_valid,
  input  wire [77:0]             chunk_entries,
  input  wire [2:0]              chunk_count,
  input  wire                    flushed,
  output wire                    read_request,

  // stale checks
  output wire [7:0]              check_valid,
  output wire [63:0]             check_row,
  output wire [15:0]             check_relation,
  output wire [7:0]              check_parity,
  output wire [7:0]              check_urgent,
  input  wire [7:0]              check_ready,
  input  wire [7:0]              replace_busy,

  // egress
  input  wire [15:0]             egress_released,
  input  wire [3:0]              egress_empty,
  input  wire [3:0]              egress_parity_held,
  input  wire [3:0]              egress_ready,
  output reg                     offer_parity,

  // window
  output reg  [30:0]             base_bucket,
  output reg  [30:0]             place_bucket,
  output reg  [5:0]              base_slot,
  output reg                     place_parity,
  output reg  [31:0]             window_top,
  output reg  [5:0]              top_slot,
  output reg  [31:0]             place_top,
  output reg  [5:0]              place_top_slot,
  output reg                     committing,
  output reg  [5:0]              place_slot,
  output reg  [31:0]             base_lower,
  output reg  [32:0]             base_upper,
  output reg  [31:0]             place_lower,
  output reg  [32:0]             place_upper,
  output reg  [30:0]             proposal_bucket,
  output reg  [5:0]              proposal_slot,
  output wire                    proposal_valid,

  // sideband
  output reg                     bucket_empty_valid,
  output reg  [30:0]             bucket_empty_index,

  output wire                    busy,
  output wire                    advancing
);

  localparam QUEUE_DEPTH = 4;
  localparam URGENT_DEPTH = 2;
  localparam WIDTH = 13;

  localparam [31:0] TOP_OFFSET = BUCKET_COUNT - 1;
  localparam [5:0]  LAST_SLOT = BUCKET_COUNT - 1;

  reg        base_parity;
  reg        reported;
  reg        report_pending;
  reg [30:0] report_index;
  reg        flush_pending;
  reg        walk_turned;
  reg        held_base_before;
  reg        held_low_before;
  reg [2:0]  old_checks;
  reg [1:0]  since_move;
  reg [3:0]  ready_before;
  reg [11:0] port_checks;
  wire [3:0] port_work;

  // an entry of the base with the relation above is filed again at its own
  // bucket, which may lie below the proposal, so no commit while one is in
  // the walk, in its check or in a re-placement
  wire       above_held;

  // the next base is committed while the floor's parity differs from the base's
  wire committed = place_parity != base_parity;

  // chunk buffers, A ahead of B, each with the parity of its bucket
  reg [77:0] chunk_a;
  reg [77:0] chunk_b;
  reg [5:0]  pending_a;
  reg [5:0]  pending_b;
  reg        parity_a;
  reg        parity_b;

  reg [15:0] room;
  wire [7:0] queue_head_valid;
  wire [7:0] queue_full;
  wire [7:0] queue_old;
  wire [7:0] queue_above;

  // base state
  wire [BUCKET_COUNT-1:0] occupied = partial_occupied | chunk_occupied;
  wire base_occupied = occupied[base_slot];
  // once the walk has turned the base's slot can take the bucket N above it
  wire landed_in_base = !walk_turned
                        && ((lane_valid[0] && lane_slot[5:0] == base_slot) || (lane_valid[1] && lane_slot[11:6] == base_slot));


  wire walk_empty = pending_a == 6'd0 && pending_b == 6'd0 && queue_head_valid == 8'd0
                    && room == {4{4'd8}} && !chunk_valid;
  wire read_out = !base_occupied && !flush_request && !flush_pending && !chunk_valid;

  // proposal: the lowest occupied bucket above the base
  wire       select_found;
  wire [5:0] select_slot;
  wire [5:0] select_offset;

  bucket_select #(
    .BUCKET_COUNT (BUCKET_COUNT)
  ) u_select (
    .occupied  (occupied),
    .base_slot (base_slot),
    .skip_base (1'b1),
    .found     (select_found),
    .slot      (select_slot),
    .offset    (select_offset)
  );

  reg        proposal_found;
  reg        proposal_same;
  reg [5:0]  proposal_step;

  // the proposal's bucket number follows its offset by a cycle, off the path
  // through the select; the upper bits of the base plus one are kept ready
  reg  [24:0] base_upper_next;
  wire [6:0]  lower_sum = {1'b0, base_bucket[5:0]} + {1'b0, proposal_step};
  wire [30:0] step_bucket = {lower_sum[6] ? base_upper_next : base_bucket[30:6], lower_sum[5:0]};

  always @(posedge clk) begin
    if (reset) begin
      proposal_found <= 1'b0;
      proposal_same <= 1'b0;
      proposal_slot <= 6'd0;
      proposal_step <= 6'd0;
      proposal_bucket <= 31'd0;
      held_low_before <= 1'b0;
      ready_before <= 4'd0;
    end else begin
      proposal_found <= select_found;
      proposal_same <= select_found && proposal_found && select_slot == proposal_slot;
      proposal_slot <= select_slot;
      proposal_step <= select_offset;
      proposal_bucket <= step_bucket;
      held_low_before <= held_low;
      ready_before <= egress_ready;
    end
  end

  assign proposal_valid = proposal_found && !committed;

  // every entry of the base has had its check, its result is in a port and
  // no re-placement is left
  wire old_a = pending_a != 6'd0 && parity_a != place_parity;
  wire old_b = pending_b != 6'd0 && parity_b != place_parity;
  wire base_checked = !old_a && !old_b && queue_old == 8'd0 && old_checks == 3'd0 && replace_busy == 8'd0;

  // the commit waits until the base is read out, partial chunk included; a
  // survivor that landed in the last cycle was in flight, and counted
  // against the same proposal, in the cycle before; for two cycles after a
  // move the proposal and the counts are still relative to the old base; a
  // port that holds entries of the base and was not ready keeps the base
  wire commit = !committed && !committing && since_move == 2'd0 && read_out && proposal_same && !held_low
                && !held_low_before && offer_parity == base_parity && (port_work & ~ready_before) == 4'd0
                && !above_held;

  // the walk turns to the next base once nothing more can join the base;
  // after the commit no survivor is decided for the base, so the count of
  // the cycle before covers every one still in flight
  assign turn = committed && !walk_turned && read_out && !held_base_before;
  wire move = walk_turned && base_checked;

  assign walk_slot = walk_turned ? place_slot : base_slot;
  wire walk_partial = partial_occupied[walk_slot];

  // a base with nothing above it is reported once nothing is in flight
  wire finished = read_out && walk_empty && (&egress_empty) && replace_busy == 8'd0 && offer_parity == base_parity;
  reg  decide_report;

  always @(posedge clk) begin
    if (reset)
      decide_report <= 1'b0;
    else
      decide_report <= finished && !committed && !select_found && !held && !reported;
  end

  always @(posedge clk) begin
    base_upper_next <= (move ? place_bucket[30:6] : base_bucket[30:6]) + 25'd1;
  end

  // first distance of each bucket and first distance above it; the upper
  // limit has bit 32 set above the last bucket of the distance range, and
  // comes from the same shift with the bits below the width set, plus one
  wire [32:0] below_width = ~(33'h1FFFFFFFF << log2_width);
  wire [32:0] place_shifted = {2'b0, place_bucket} << log2_width;
  wire [32:0] place_above = (place_shifted | below_width) + 33'd1;

  // the base takes the place bucket at the move and the width is fixed from
  // the first update on, so the base limits copy the place limits while
  // nothing is committed and hold until the move
  always @(posedge clk) begin
    if (!committed) begin
      base_lower <= place_shifted[31:0];
      base_upper <= place_above;
    end
    place_lower <= place_shifted[31:0];
    place_upper <= place_above;
  end

  // commit, move and sideband
  always @(posedge clk) begin
    if (reset) begin
      base_bucket <= 31'd0;
      base_slot <= 6'd0;
      base_parity <= 1'b0;
      place_bucket <= 31'd0;
      place_slot <= 6'd0;
      place_parity <= 1'b0;
      window_top <= TOP_OFFSET;
      top_slot <= LAST_SLOT;
      place_top <= TOP_OFFSET;
      place_top_slot <= LAST_SLOT;
      committing <= 1'b0;
      walk_turned <= 1'b0;
      held_base_before <= 1'b0;
      since_move <= 2'd0;
      offer_parity <= 1'b0;
      reported <= 1'b1;
      report_pending <= 1'b0;
      report_index <= 31'd0;
      bucket_empty_valid <= 1'b0;
      bucket_empty_index <= 31'd0;
    end else begin
      bucket_empty_valid <= 1'b0;
      committing <= commit;
      held_base_before <= held_base;
      since_move <= {since_move[0], move};
      if (turn)
        walk_turned <= 1'b1;
      if (move)
        walk_turned <= 1'b0;
      if (landed_in_base)
        reported <= 1'b0;

      // the next base's top serves the re-placements of its own entries
      if (commit) begin
        place_bucket <= proposal_bucket;
        place_slot <= proposal_slot;
        place_parity <= ~base_parity;
        place_top <= window_top + {26'd0, proposal_step};
        place_top_slot <= proposal_slot == 6'd0 ? LAST_SLOT : proposal_slot - 6'd1;
      end

      if (move) begin
        base_bucket <= place_bucket;
        base_slot <= place_slot;
        base_parity <= place_parity;
        window_top <= place_top;
        top_slot <= place_top_slot;
        report_pending <= !reported;
        report_index <= base_bucket;
        reported <= 1'b0;
      end

      // the old base is reported once its last entry has left the ports
      if (offer_parity != base_parity && egress_parity_held == 4'd0) begin
        offer_parity <= base_parity;
        if (report_pending) begin
          bucket_empty_valid <= 1'b1;
          bucket_empty_index <= report_index;
          report_pending <= 1'b0;
        end
      end

      if (decide_report && !reported && !committed) begin
        bucket_empty_valid <= 1'b1;
        bucket_empty_index <= base_bucket;
        reported <= 1'b1;
      end
    end
  end

  // flush of the walked bucket's partial chunk, from the cycle in which the
  // last chunk of its list arrives
  always @(posedge clk) begin
    if (reset) begin
      flush_request <= 1'b0;
      flush_pending <= 1'b0;
    end else begin
      if (flush_now) begin
        flush_request <= 1'b0;
        flush_pending <= 1'b1;
      end else if (!flush_request && !flush_pending && walk_partial
                   && ((!walk_has_chunk && !chunk_valid) || walk_last)) begin
        flush_request <= 1'b1;
      end
      if (flushed)
        flush_pending <= 1'b0;
    end
  end

  // chunk walk, one chunk in use and one of prefetch
  wire a_empty = pending_a == 6'd0;
  wire b_empty = pending_b == 6'd0;

  // a chunk of the next base loads only once every entry of the base has
  // left the buffers for the check queues
  assign read_request = !chunk_valid && (a_empty || b_empty)
                        && !(walk_turned && (old_a || old_b));

  wire [5:0] chunk_pending = (6'b111111 >> (3'd6 - chunk_count));
  wire       load_a = chunk_valid && a_empty;
  wire       load_b = chunk_valid && !a_empty;
  wire       walk_parity = walk_turned ? place_parity : base_parity;

  // per bank, the first entry of A, else of B
  reg  [5:0]  pick_a [0:7];
  reg  [5:0]  pick_b [0:7];
  reg  [10:0] pick_word [0:7];
  reg  [7:0]  has_entry;
  reg  [5:0]  match_a;
  reg  [5:0]  match_b;
  integer b;
  integer k;

  always @(*) begin
    for (b = 0; b < 8; b = b + 1) begin
      for (k = 0; k < 6; k = k + 1) begin
        match_a[k] = pending_a[k] && chunk_a[k*WIDTH +: 3] == b;
        match_b[k] = pending_b[k] && chunk_b[k*WIDTH +: 3] == b;
      end
      pick_a[b] = match_a & ~(match_a - 6'd1);
      pick_b[b] = (match_a == 6'd0) ? (match_b & ~(match_b - 6'd1)) : 6'd0;
      pick_word[b] = (match_a != 6'd0) ? {parity_a, 10'd0} : {parity_b, 10'd0};
      for (k = 0; k < 6; k = k + 1) begin
        pick_word[b] = pick_word[b] | ({11{pick_a[b][k]}} & {1'b0, chunk_a[k*WIDTH+3 +: 10]})
                                    | ({11{pick_b[b][k]}} & {1'b0, chunk_b[k*WIDTH+3 +: 10]});
      end
      has_entry[b] = (match_a != 6'd0) || (match_b != 6'd0);
    end
  end

  // a check queue per bank; a check is offered only when its result has a
  // place reserved in the egress FIFO of its port, and a check of the next
  // base waits while its port's banks hold checks of the base, whose results
  // would otherwise find every place taken by entries that cannot be offered
  reg [7:0] offer;
  reg [7:0] ready_head;
  integer   port;

  always @(*) begin
    for (port = 0; port < 4; port = port + 1) begin
      ready_head[2*port] = queue_head_valid[2*port]
                           && !(check_parity[2*port] == place_parity && (queue_old[2*port] || queue_old[2*port+1]));
      ready_head[2*port+1] = queue_head_valid[2*port+1]
                             && !(check_parity[2*port+1] == place_parity && (queue_old[2*port] || queue_old[2*port+1]));
      offer[2*port] = ready_head[2*port] && room[port*4 +: 4] != 4'd0;
      offer[2*port+1] = ready_head[2*port+1]
                        && (room[port*4 +: 4] > 4'd1 || (room[port*4 +: 4] == 4'd1 && !ready_head[2*port]));
    end
  end

  assign check_valid = offer;

  reg [5:0] above_a;
  reg [5:0] above_b;
  reg [2:0] above_checks;
  integer   r;

  always @(*) begin
    for (r = 0; r < 6; r = r + 1) begin
      above_a[r] = pending_a[r] && chunk_a[r*WIDTH+11 +: 2] == 2'd2;
      above_b[r] = pending_b[r] && chunk_b[r*WIDTH+11 +: 2] == 2'd2;
    end
  end

  wire [7:0] taken = offer & check_ready;
  wire [7:0] load = has_entry & (~queue_full | taken);

  genvar g;

  generate
    for (g = 0; g < 8; g = g + 1) begin : check_queue
      reg [QUEUE_DEPTH-1:0] valid;
      reg [10:0]            word [0:QUEUE_DEPTH-1];

      // after a pop the push takes the first free place
      wire [QUEUE_DEPTH-1:0] kept = taken[g] ? valid >> 1 : valid;
      wire [QUEUE_DEPTH-1:0] place = load[g] ? ~kept & {kept[QUEUE_DEPTH-2:0], 1'b1} : {QUEUE_DEPTH{1'b0}};

      always @(posedge clk) begin
        if (reset)
          valid <= {QUEUE_DEPTH{1'b0}};
        else
          valid <= kept | place;
      end

      integer i;

      always @(posedge clk) begin
        for (i = 0; i < QUEUE_DEPTH - 1; i = i + 1) begin
          if (place[i])
            word[i] <= pick_word[g];
          else if (taken[g])
            word[i] <= word[i+1];
        end
        if (place[QUEUE_DEPTH-1])
          word[QUEUE_DEPTH-1] <= pick_word[g];
      end

      reg [QUEUE_DEPTH-1:0] old;
      integer j;

      always @(*) begin
        for (j = 0; j < QUEUE_DEPTH; j = j + 1)
          old[j] = valid[j] && word[j][10] != place_parity;
      end

      assign queue_head_valid[g] = valid[0];
      assign queue_full[g] = valid[QUEUE_DEPTH-1];
      assign check_urgent[g] = valid[URGENT_DEPTH-1];
      assign queue_old[g] = |old;

      reg [QUEUE_DEPTH-1:0] above;
      integer a;

      always @(*) begin
        for (a = 0; a < QUEUE_DEPTH; a = a + 1)
          above[a] = valid[a] && word[a][9:8] == 2'd2;
      end

      assign queue_above[g] = |above;
      assign check_row[g*8 +: 8] = word[0][7:0];
      assign check_relation[g*2 +: 2] = word[0][9:8];
      assign check_parity[g] = word[0][10];
    end
  endgenerate

  // a port has work of the base while its banks have entries in the walk,
  // checks in flight or results waiting to be issued
  genvar w;

  generate
    for (w = 0; w < 4; w = w + 1) begin : port_state
      assign port_work[w] = egress_parity_held[w] | has_entry[2*w] | has_entry[2*w+1]
                            | queue_head_valid[2*w] | queue_head_valid[2*w+1]
                            | port_checks[w] | port_checks[4+w] | port_checks[8+w];
    end
  endgenerate

  always @(posedge clk) begin
    if (reset)
      port_checks <= 12'd0;
    else
      port_checks <= {port_checks[7:0], taken[7] | taken[6], taken[5] | taken[4], taken[3] | taken[2], taken[1] | taken[0]};
  end

  // checks of the base still between their read and their result, counted
  // also when they were read before the commit
  wire old_taken = |(taken & ~(check_parity ^ {8{base_parity}}));

  always @(posedge clk) begin
    if (reset)
      old_checks <= 3'd0;
    else
      old_checks <= {old_checks[1:0], old_taken};
  end

  // checks of entries with the relation above, from their read to their result
  reg [7:0] above_head;
  integer   h;

  always @(*) begin
    for (h = 0; h < 8; h = h + 1)
      above_head[h] = check_relation[h*2 +: 2] == 2'd2;
  end

  wire above_taken = |(taken & above_head);

  always @(posedge clk) begin
    if (reset)
      above_checks <= 3'd0;
    else
      above_checks <= {above_checks[1:0], above_taken};
  end

  assign above_held = (|above_a) || (|above_b) || queue_above != 8'd0 || above_checks != 3'd0 || replace_busy != 8'd0;

  reg [5:0] taken_a;
  reg [5:0] taken_b;
  integer   t;

  always @(*) begin
    taken_a = 6'd0;
    taken_b = 6'd0;
    for (t = 0; t < 8; t = t + 1) begin
      if (load[t]) begin
        taken_a = taken_a | pick_a[t];
        taken_b = taken_b | pick_b[t];
      end
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      pending_a <= 6'd0;
      pending_b <= 6'd0;
    end else begin
      pending_a <= load_a ? chunk_pending : pending_a & ~taken_a;
      pending_b <= load_b ? chunk_pending : pending_b & ~taken_b;
    end
  end

  always @(posedge clk) begin
    if (load_a) begin
      chunk_a <= chunk_entries;
      parity_a <= walk_parity;
    end
    if (load_b) begin
      chunk_b <= chunk_entries;
      parity_b <= walk_parity;
    end
  end

  // places reserved in each egress FIFO, from the check to the offer
  integer q;

  always @(posedge clk) begin
    if (reset) begin
      room <= {4{4'd8}};
    end else begin
      for (q = 0; q < 4; q = q + 1)
        room[q*4 +: 4] <= room[q*4 +: 4] - taken[2*q] - taken[2*q+1] + egress_released[q*4 +: 4];
    end
  end

  assign busy = !walk_empty || flush_request || flush_pending || replace_busy != 8'd0 || held
                || committed || offer_parity != base_parity;
  assign advancing = committed;

endmodule
