module partial_chunk_array #(
  parameter BUCKET_COUNT = 32
) (
  input  wire                    clk,
  input  wire                    reset,
  input  wire                    scan_en,

  input  wire [1:0]              lane_valid,
  input  wire [25:0]             lane_entry,
  input  wire [11:0]             lane_slot,
  input  wire                    flush_now,
  input  wire [5:0]              walk_slot,

  output wire [BUCKET_COUNT-1:0] partial_occupied,

  // hand-off, lane 0 side (append or flush) and lane 1 side (append)
  output wire                    handoff0_valid,
  output wire                    handoff0_flush,
  output wire [5:0]              handoff0_slot,
  output wire [2:0]              handoff0_count,
  output wire [77:0]             handoff0_entries,
  output wire                    handoff1_valid,
  output wire [5:0]              handoff1_slot,
  output wire [77:0]             handoff1_entries
);

  // a slot stores at most five entries: the sixth completes the chunk and
  // goes straight into the hand-off
  localparam STORED = 5;
  localparam WIDTH = 13;

  wire [WIDTH-1:0] entry0 = lane_entry[12:0];
  wire [WIDTH-1:0] entry1 = lane_entry[25:13];
  wire [5:0]  slot0 = lane_slot[5:0];
  wire [5:0]  slot1 = lane_slot[11:6];
  wire        same_slot = lane_valid[0] && lane_valid[1] && slot0 == slot1;

  wire [BUCKET_COUNT-1:0]        hit0;
  wire [BUCKET_COUNT-1:0]        hit1;
  wire [BUCKET_COUNT-1:0]        flush_hit;
  wire [BUCKET_COUNT*3-1:0]      counts;
  wire [BUCKET_COUNT*STORED*WIDTH-1:0] entries;

  // the walk never turns while a flush is requested, so the walked slot
  // registered a cycle earlier serves the flush
  reg [5:0] walk_before;

  always @(posedge clk)
    walk_before <= walk_slot;

  genvar s;

  generate
    for (s = 0; s < BUCKET_COUNT; s = s + 1) begin : slot
      wire                  gated_clk;
      reg  [2:0]            count;
      reg  [STORED*WIDTH-1:0] stored;

      assign hit0[s] = lane_valid[0] && slot0 == s;
      assign hit1[s] = lane_valid[1] && slot1 == s;
      assign flush_hit[s] = flush_now && walk_before == s;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (hit0[s] | hit1[s] | flush_hit[s] | reset),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      wire both_lanes = hit0[s] & hit1[s];

      reg [2:0] count_next;

      always @(*) begin
        if (flush_hit[s])
          count_next = 3'd0;
        else if (both_lanes)
          count_next = count == 3'd4 ? 3'd0 : count == 3'd5 ? 3'd1 : count + 3'd2;
        else
          count_next = count == 3'd5 ? 3'd0 : count + 3'd1;
      end

      always @(posedge gated_clk) begin
        if (reset)
          count <= 3'd0;
        else
          count <= count_next;
      end

      // entries move up a place for each write, so that no position needs a
      // hold path; the newest entry is at position 0
      always @(posedge gated_clk) begin
        stored[WIDTH-1:0] <= hit1[s] ? entry1 : entry0;
        stored[2*WIDTH-1:WIDTH] <= both_lanes ? entry0 : stored[WIDTH-1:0];
        stored[STORED*WIDTH-1:2*WIDTH] <= both_lanes ? stored[(STORED-2)*WIDTH-1:0] : stored[(STORED-1)*WIDTH-1:WIDTH];
      end

      assign counts[s*3 +: 3] = count;
      assign entries[s*STORED*WIDTH +: STORED*WIDTH] = stored;
      assign partial_occupied[s] = count != 3'd0;
    end
  endgenerate

  // read ports: lane 0's slot, or the walked slot during a flush, and lane 1's slot
  wire [BUCKET_COUNT-1:0] select0 = flush_now ? flush_hit : hit0;
  wire [BUCKET_COUNT-1:0] select1 = hit1;

  reg [2:0]          count0;
  reg [2:0]          count1;
  reg [STORED*WIDTH-1:0] read0;
  reg [STORED*WIDTH-1:0] read1;
  integer i;

  always @(*) begin
    count0 = 3'd0;
    count1 = 3'd0;
    read0 = {STORED*WIDTH{1'b0}};
    read1 = {STORED*WIDTH{1'b0}};
    for (i = 0; i < BUCKET_COUNT; i = i + 1) begin
      count0 = count0 | ({3{select0[i]}} & counts[i*3 +: 3]);
      count1 = count1 | ({3{select1[i]}} & counts[i*3 +: 3]);
      read0 = read0 | ({STORED*WIDTH{select0[i]}} & entries[i*STORED*WIDTH +: STORED*WIDTH]);
      read1 = read1 | ({STORED*WIDTH{select1[i]}} & entries[i*STORED*WIDTH +: STORED*WIDTH]);
    end
  end

  // lane 0 completes its slot's chunk alone from five, or with lane 1 from four
  wire full0 = count0 == 3'd5;
  wire complete0 = lane_valid[0] && (full0 || (same_slot && count0 == 3'd4));
  wire complete1 = lane_valid[1] && !same_slot && count1 == 3'd5;

  assign handoff0_valid = complete0 | flush_now;
  assign handoff0_flush = flush_now;
  assign handoff0_slot = flush_now ? walk_slot : slot0;
  assign handoff0_count = flush_now ? count0 : 3'd6;
  assign handoff0_entries = {full0 ? entry0 : entry1,
                             (full0 || flush_now) ? read0[5*WIDTH-1:4*WIDTH] : entry0,
                             read0[4*WIDTH-1:0]};

  assign handoff1_valid = complete1;
  assign handoff1_slot = slot1;
  assign handoff1_entries = {entry1, read1};

endmodule
