module enqueue_unit #(
  parameter BUCKET_COUNT = 32
) (
  input  wire        clk,
  input  wire        reset,

  // survivor streams of the eight filters
  input  wire [7:0]  survivor_valid,
  output wire [7:0]  survivor_ready,
  input  wire [87:0] survivor_vertex,
  input  wire [47:0] survivor_slot,
  input  wire [15:0] survivor_relation,

  // hand-off room and flush request
  input  wire [3:0]  handoff_count,
  input  wire        flush_request,
  output reg         flush_now,

  // lanes into the partial chunk array
  output reg  [1:0]  lane_valid,
  output reg  [25:0] lane_entry,
  output reg  [11:0] lane_slot,

  // survivors on the lanes: any, between the base and the proposed next
  // base, and for the base
  input  wire [5:0]  base_slot,
  input  wire [5:0]  proposal_slot,
  input  wire        proposal_valid,
  output wire        held,
  output wire        held_low,
  output wire        held_base,
  output wire [1:0]  filed
);

  localparam HANDOFF_DEPTH = 8;

  // every survivor taken may complete a chunk, so the room counts the lanes too
  wire [4:0] handoff_used = handoff_count + lane_valid[0] + lane_valid[1];
  wire       room_one = handoff_used < HANDOFF_DEPTH;
  wire       room_two = handoff_used < HANDOFF_DEPTH - 1;

  // a flush takes one cycle with empty lanes
  wire flush_start = flush_request & ~flush_now & room_one;

  // round robin over the filters, two at a time: the filters at and after
  // the pointer come first, then those before it
  reg  [7:0] pointer_mask;
  wire [7:0] upper = survivor_valid & pointer_mask;
  wire [7:0] lower = survivor_valid & ~pointer_mask;

  reg [7:0] upper_one;
  reg [7:0] upper_two;
  reg [7:0] lower_one;
  reg [7:0] lower_two;
  integer   j;
  integer   k;

  // at least one and at least two requests below each filter
  always @(*) begin
    for (j = 0; j < 8; j = j + 1) begin
      upper_one[j] = 1'b0;
      upper_two[j] = 1'b0;
      lower_one[j] = 1'b0;
      lower_two[j] = 1'b0;
      for (k = 0; k < j; k = k + 1) begin
        upper_two[j] = upper_two[j] | (upper_one[j] & upper[k]);
        upper_one[j] = upper_one[j] | upper[k];
        lower_two[j] = lower_two[j] | (lower_one[j] & lower[k]);
        lower_one[j] = lower_one[j] | lower[k];
      end
    end
  end

  wire [7:0] upper_first = upper & ~upper_one;
  wire [7:0] upper_second = upper & upper_one & ~upper_two;
  wire [7:0] lower_first = lower & ~lower_one;
  wire [7:0] lower_second = lower & lower_one & ~lower_two;
  wire       upper_any = |upper;
  wire       upper_many = |upper_second;
  wire       lower_any = |lower;
  wire       lower_many = |lower_second;

  wire [7:0] first_filter = upper_any ? upper_first : lower_first;
  wire [7:0] second_filter = upper_many ? upper_second : upper_any ? lower_first : lower_second;
  wire       first_found = upper_any | lower_any;
  wire       second_found = upper_many | (upper_any & lower_any) | lower_many;

  wire        take_first = first_found & room_one & ~flush_start;
  wire        take_second = take_first & second_found & room_two;
  wire [7:0]  grant_first = take_first ? first_filter : 8'd0;
  wire [7:0]  grant_second = take_second ? second_filter : 8'd0;

  assign survivor_ready = grant_first | grant_second;
  assign filed = {1'b0, take_first} + {1'b0, take_second};

  wire [7:0] last_filter = take_second ? second_filter : first_filter;
  wire [7:0] last_shifted = {last_filter[6:0], 1'b0};

  always @(posedge clk) begin
    if (reset)
      pointer_mask <= 8'hFF;
    else if (take_first)
      pointer_mask <= ~(last_shifted - 8'd1);
  end


  // lane data
  reg [10:0] first_vertex;
  reg [5:0]  first_slot;
  reg [1:0]  first_relation;
  reg [10:0] second_vertex;
  reg [5:0]  second_slot;
  reg [1:0]  second_relation;
  integer i;

  always @(*) begin
    first_vertex = 11'd0;
    first_slot = 6'd0;
    first_relation = 2'd0;
    second_vertex = 11'd0;
    second_slot = 6'd0;
    second_relation = 2'd0;
    for (i = 0; i < 8; i = i + 1) begin
      first_vertex = first_vertex | ({11{first_filter[i]}} & survivor_vertex[i*11 +: 11]);
      first_slot = first_slot | ({6{first_filter[i]}} & survivor_slot[i*6 +: 6]);
      first_relation = first_relation | ({2{first_filter[i]}} & survivor_relation[i*2 +: 2]);
      second_vertex = second_vertex | ({11{second_filter[i]}} & survivor_vertex[i*11 +: 11]);
      second_slot = second_slot | ({6{second_filter[i]}} & survivor_slot[i*6 +: 6]);
      second_relation = second_relation | ({2{second_filter[i]}} & survivor_relation[i*2 +: 2]);
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      lane_valid <= 2'b00;
      flush_now <= 1'b0;
    end else begin
      lane_valid <= {take_second, take_first};
      flush_now <= flush_start;
    end
  end

  always @(posedge clk) begin
    lane_entry <= {second_relation, second_vertex, first_relation, first_vertex};
    lane_slot <= {second_slot, first_slot};
  end

  // a slot strictly between the base's and the proposal's, on the ring of slots
  function below_proposal;
    input [5:0] slot_in;
    begin
      if (base_slot < proposal_slot)
        below_proposal = proposal_valid && slot_in > base_slot && slot_in < proposal_slot;
      else
        below_proposal = proposal_valid && (slot_in > base_slot || slot_in < proposal_slot);
    end
  endfunction

  assign held = |lane_valid;
  assign held_low = (lane_valid[0] & below_proposal(lane_slot[5:0])) | (lane_valid[1] & below_proposal(lane_slot[11:6]));
  assign held_base = (lane_valid[0] & (lane_slot[5:0] == base_slot)) | (lane_valid[1] & (lane_slot[11:6] == base_slot));

endmodule
