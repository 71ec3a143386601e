module drain_unit #(
  parameter BUCKET_COUNT = 32
) (
  input  wire                    clk,
  input  wire                    reset,
  input  wire [4:0]              log2_width,

  // occupancy
  input  wire [BUCKET_COUNT-1:0] partial_occupied,
  input  wire [BUCKET_COUNT-1:0] chunk_occupied,

  // enqueue unit
  input  wire [1:0]              lane_valid,
  input  wire [11:0]             lane_slot,
  input  wire                    flush_now,
  output reg                     flush_request,
  input  wire [1:0]              enqueue_epoch_held,
  input  wire [15:0]             filter_epoch_held,

  // chunk manager
  input  wire                    base_has_chunk,
  input  wire                    chunk_valid,
  input  wire [65:0]             chunk_entries,
  input  wire [2:0]              chunk_count,
  input  wire                    flushed,
  output wire                    read_request,

  // stale checks
  output wire [7:0]              check_valid,
  output wire [63:0]             check_row,
  input  wire [7:0]              check_ready,
  input  wire [7:0]              replace_busy,

  // egress
  input  wire [15:0]             egress_released,
  input  wire [3:0]              egress_empty,

  // window
  output reg  [30:0]             base_bucket,
  output reg  [30:0]             place_bucket,
  output reg  [5:0]              base_slot,
  output reg                     place_epoch,
  output reg  [31:0]             window_top,
  output reg  [5:0]              top_slot,
  output reg  [5:0]              place_slot,
  output reg  [32:0]             base_limit,

  // sideband
  output reg                     bucket_empty_valid,
  output reg  [30:0]             bucket_empty_index,

  output wire                    busy,
  output wire                    advancing
);

  // the filters may see the window registers two cycles late
  localparam WAIT_CYCLES = 5;
  localparam SETTLE_CYCLES = 4;
  localparam QUEUE_DEPTH = 4;

  localparam [31:0] TOP_OFFSET = BUCKET_COUNT - 1;
  localparam [5:0]  LAST_SLOT = BUCKET_COUNT - 1;

  localparam DRAIN = 2'd0;
  localparam WAIT = 2'd1;
  localparam SETTLE = 2'd2;

  reg [1:0] phase;
  reg [2:0] phase_count;
  reg       reported;
  reg       flush_pending;

  // chunk buffers, A ahead of B
  reg [65:0] chunk_a;
  reg [65:0] chunk_b;
  reg [5:0]  pending_a;
  reg [5:0]  pending_b;

  reg [15:0] room;
  wire [7:0] queue_head_valid;
  wire [7:0] queue_full;

  wire draining = phase == DRAIN;

  // survivors in flight, by epoch
  wire [1:0] filter_held = filter_epoch_held[1:0] | filter_epoch_held[3:2] | filter_epoch_held[5:4]
                         | filter_epoch_held[7:6] | filter_epoch_held[9:8] | filter_epoch_held[11:10]
                         | filter_epoch_held[13:12] | filter_epoch_held[15:14];
  wire [1:0] held = filter_held | enqueue_epoch_held;
  wire       old_epoch_held = place_epoch ? held[0] : held[1];

  // base state
  wire [BUCKET_COUNT-1:0] occupied = partial_occupied | chunk_occupied;
  wire base_occupied = occupied[base_slot];
  wire base_partial = partial_occupied[base_slot];
  wire landed_in_base = (lane_valid[0] && lane_slot[5:0] == base_slot) || (lane_valid[1] && lane_slot[11:6] == base_slot);

  wire walk_empty = pending_a == 6'd0 && pending_b == 6'd0 && queue_head_valid == 8'd0
                    && room == {4{4'd8}} && !chunk_valid;
  wire finished = draining && !base_occupied && !flush_request && !flush_pending && walk_empty && (&egress_empty)
                  && replace_busy == 8'd0;

  wire       select_found;
  wire [5:0] select_slot;
  wire [5:0] select_offset;

  bucket_select #(
    .BUCKET_COUNT (BUCKET_COUNT)
  ) u_select (
    .occupied  (occupied),
    .base_slot (base_slot),
    .skip_base (draining),
    .found     (select_found),
    .slot      (select_slot),
    .offset    (select_offset)
  );

  // each step of the advance acts one cycle after the state it was decided
  // on; a survivor landing in that cycle was still counted in flight then
  reg       decide_finished;
  reg       decide_found;
  reg [5:0] decide_slot;
  reg [5:0] decide_offset;
  reg       decide_idle;
  reg       decide_old_idle;

  always @(posedge clk) begin
    if (reset) begin
      decide_finished <= 1'b0;
      decide_found <= 1'b0;
      decide_slot <= 6'd0;
      decide_offset <= 6'd0;
      decide_idle <= 1'b0;
      decide_old_idle <= 1'b0;
    end else begin
      decide_finished <= finished;
      decide_found <= select_found;
      decide_slot <= select_slot;
      decide_offset <= select_offset;
      decide_idle <= held == 2'b00;
      decide_old_idle <= !old_epoch_held;
    end
  end

  // the upper bits of the base plus one are kept ready, since the base never
  // moves within SETTLE_CYCLES of a decision
  reg  [24:0] base_upper_next;
  wire [6:0]  lower_sum = {1'b0, base_bucket[5:0]} + {1'b0, decide_offset};
  wire [30:0] select_bucket = {lower_sum[6] ? base_upper_next : base_bucket[30:6], lower_sum[5:0]};

  always @(posedge clk) begin
    base_upper_next <= base_bucket[30:6] + 25'd1;
  end

  // the top of the window, in 32 bits so that it cannot wrap, and the slots
  // of the top and of F, kept with the base for the filters; the top moves
  // by the same offset as the base
  wire [5:0] select_top_slot = decide_slot == 6'd0 ? LAST_SLOT : decide_slot - 6'd1;

  // first distance above the base bucket; bit 32 is set when the base is the
  // last bucket of the distance range
  wire [31:0] last_bucket = 32'hFFFFFFFF >> log2_width;
  wire [31:0] limit_bucket = {1'b0, base_bucket} + 32'd1;

  always @(posedge clk) begin
    base_limit <= {base_bucket == last_bucket[30:0], limit_bucket << log2_width};
  end

  // base advance and sideband
  always @(posedge clk) begin
    if (reset) begin
      phase <= DRAIN;
      phase_count <= 3'd0;
      reported <= 1'b1;
      base_bucket <= 31'd0;
      place_bucket <= 31'd0;
      base_slot <= 6'd0;
      place_epoch <= 1'b0;
      window_top <= TOP_OFFSET;
      top_slot <= LAST_SLOT;
      place_slot <= 6'd0;
      bucket_empty_valid <= 1'b0;
      bucket_empty_index <= 31'd0;
    end else begin
      bucket_empty_valid <= 1'b0;
      if (landed_in_base)
        reported <= 1'b0;

      case (phase)
        WAIT: begin
          if (phase_count != 3'd0) begin
            phase_count <= phase_count - 3'd1;
          end else if (decide_old_idle) begin
            if (!decide_found || decide_offset == 6'd0) begin
              place_bucket <= base_bucket;
              place_slot <= base_slot;
              phase <= DRAIN;
            end else begin
              base_bucket <= select_bucket;
              place_bucket <= select_bucket;
              base_slot <= decide_slot;
              window_top <= window_top + {26'd0, decide_offset};
              top_slot <= select_top_slot;
              place_slot <= decide_slot;
              if (!reported) begin
                bucket_empty_valid <= 1'b1;
                bucket_empty_index <= base_bucket;
              end
              reported <= 1'b0;
              phase <= SETTLE;
              phase_count <= SETTLE_CYCLES - 1;
            end
          end
        end

        SETTLE: begin
          if (phase_count != 3'd0)
            phase_count <= phase_count - 3'd1;
          else
            phase <= DRAIN;
        end

        default: begin
          if (decide_finished) begin
            if (decide_found) begin
              place_bucket <= select_bucket;
              place_slot <= decide_slot;
              place_epoch <= ~place_epoch;
              phase <= WAIT;
              phase_count <= WAIT_CYCLES - 1;
            end else if (!reported && decide_idle) begin
              bucket_empty_valid <= 1'b1;
              bucket_empty_index <= base_bucket;
              reported <= 1'b1;
            end
          end
        end
      endcase
    end
  end

  // flush of the base's partial chunk
  always @(posedge clk) begin
    if (reset) begin
      flush_request <= 1'b0;
      flush_pending <= 1'b0;
    end else begin
      if (flush_now) begin
        flush_request <= 1'b0;
        flush_pending <= 1'b1;
      end else if (draining && !flush_request && !flush_pending && !base_has_chunk && !chunk_valid && base_partial) begin
        flush_request <= 1'b1;
      end
      if (flushed)
        flush_pending <= 1'b0;
    end
  end

  // chunk walk, one chunk in use and one of prefetch
  wire a_empty = pending_a == 6'd0;
  wire b_empty = pending_b == 6'd0;

  assign read_request = draining && !flush_request && (!flush_pending || flushed) && !chunk_valid && (a_empty || b_empty);

  wire [5:0] chunk_pending = (6'b111111 >> (3'd6 - chunk_count));
  wire       load_a = chunk_valid && a_empty;
  wire       load_b = chunk_valid && !a_empty;

  // per bank, the first entry of A, else of B
  reg  [5:0]  pick_a [0:7];
  reg  [5:0]  pick_b [0:7];
  reg  [7:0]  pick_row [0:7];
  reg  [7:0]  has_entry;
  reg  [5:0]  match_a;
  reg  [5:0]  match_b;
  integer b;
  integer k;

  always @(*) begin
    for (b = 0; b < 8; b = b + 1) begin
      for (k = 0; k < 6; k = k + 1) begin
        match_a[k] = pending_a[k] && chunk_a[k*11 +: 3] == b;
        match_b[k] = pending_b[k] && chunk_b[k*11 +: 3] == b;
      end
      pick_a[b] = match_a & ~(match_a - 6'd1);
      pick_b[b] = (match_a == 6'd0) ? (match_b & ~(match_b - 6'd1)) : 6'd0;
      pick_row[b] = 8'd0;
      for (k = 0; k < 6; k = k + 1) begin
        pick_row[b] = pick_row[b] | ({8{pick_a[b][k]}} & chunk_a[k*11+3 +: 8])
                                  | ({8{pick_b[b][k]}} & chunk_b[k*11+3 +: 8]);
      end
      has_entry[b] = (match_a != 6'd0) || (match_b != 6'd0);
    end
  end

  // a check queue per bank; a check is offered only when its result has a
  // place reserved in the egress FIFO of its port
  reg [7:0] offer;
  integer   port;

  always @(*) begin
    for (port = 0; port < 4; port = port + 1) begin
      offer[2*port] = queue_head_valid[2*port] && room[port*4 +: 4] != 4'd0;
      offer[2*port+1] = queue_head_valid[2*port+1]
                        && (room[port*4 +: 4] > 4'd1 || (room[port*4 +: 4] == 4'd1 && !queue_head_valid[2*port]));
    end
  end

  assign check_valid = offer;

  wire [7:0] taken = offer & check_ready;
  wire [7:0] load = {8{draining}} & has_entry & (~queue_full | taken);

  genvar g;

  generate
    for (g = 0; g < 8; g = g + 1) begin : check_queue
      reg [QUEUE_DEPTH-1:0] valid;
      reg [7:0]             row [0:QUEUE_DEPTH-1];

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
            row[i] <= pick_row[g];
          else if (taken[g])
            row[i] <= row[i+1];
        end
        if (place[QUEUE_DEPTH-1])
          row[QUEUE_DEPTH-1] <= pick_row[g];
      end

      assign queue_head_valid[g] = valid[0];
      assign queue_full[g] = valid[QUEUE_DEPTH-1];
      assign check_row[g*8 +: 8] = row[0];
    end
  endgenerate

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
    if (load_a)
      chunk_a <= chunk_entries;
    if (load_b)
      chunk_b <= chunk_entries;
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

  assign busy = !walk_empty || flush_request || flush_pending || replace_busy != 8'd0 || held != 2'b00;
  assign advancing = !draining;

endmodule
